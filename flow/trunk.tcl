# Clock trunk of the hardened blocks, from the clock's pin along a channel and up the spine, with a
# tap at each row; the registers of the level keep the tree that the tree builder gave them.
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set port [$block findBTerm $trunk_clock]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 / $microns}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2 / $microns}]
set db [ord::get_db]

proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::microns)}] [expr {round($y * $::microns)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $name
  return $output
}

# taps: the blocks' clock pins, in rows
set rows {}
foreach {pin_net} $block_clock_nets {
  lassign $pin_net iterm net
  set box [$iterm getBBox]
  set y [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $microns * 10) / 10.0}]
  dict lappend rows $y $iterm
}
set spine_x 0.0
set count 0
dict for {y pins} $rows {
  foreach iterm $pins {
    set box [$iterm getBBox]
    set spine_x [expr {$spine_x + ([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    incr count
  }
}
set spine_x [expr {$spine_x / $count}]
set tap_rows [lsort -real [dict keys $rows]]

# trunk buffers: east from the pin, then north through every tap
set points [list [list [expr {$port_x + 1.0}] $port_y]]
set length [expr {$spine_x - $port_x}]
set steps [expr {int(ceil($length / $trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend points [list [expr {$port_x + $length * $step / $steps}] $port_y]
}
set y $port_y
foreach tap_y $tap_rows {
  set steps [expr {int(ceil(($tap_y - $y) / $trunk_step))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list $spine_x [expr {$y + ($tap_y - $y) * $step / $steps}]]
  }
  set y $tap_y
}

set trunk_cells {}
set trunk_nets {}
set net $port_net
set index 0
set tap_nets {}
foreach point $points {
  lassign $point x y
  set net [add_buffer clock_trunk_$index $trunk_buffer $x $y $net]
  lappend trunk_nets [$net getName]
  if {[dict exists $rows $y]} {
    dict set tap_nets $y $net
  }
  incr index
}

# each row's tap drives its blocks' clock pins
set taps {}
foreach tap_y $tap_rows {
  set row [lsearch $tap_rows $tap_y]
  set tap_net [add_buffer clock_tap_$row $tap_buffer $spine_x $tap_y [dict get $tap_nets $tap_y]]
  foreach iterm [dict get $rows $tap_y] {
    $iterm connect $tap_net
  }
  lappend taps $row clock_tap_$row [lindex [dict get $rows $tap_y] 0]
}

create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "clock trunk: [llength $points] buffers, taps at x $spine_x um, y $tap_rows um"

# balance
# Each row's blocks are delayed until their registers, the block's own latency behind the tap,
# meet the latest row, and the level's own registers are delayed to the same arrival. Arrivals
# are at the slow corner, midway between early and late. The first pass sets the target, and the
# second corrects the estimate of a delay buffer.
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

proc register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set total [expr {$total + [clock_arrival $pin]}]
    incr count
  }
  expr {$total / $count}
}

proc add_delay {name count input_pins} {
  set iterm [lindex $input_pins 0]
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  set x [expr {[$box xMin] / $::microns}]
  set y [expr {[$box yMin] / $::microns}]
  foreach iterm $input_pins {
    $iterm disconnect
  }
  set start [llength [lsearch -all -glob $::trunk_cells ${name}_*]]
  for {set index $start} {$index < $start + $count} {incr index} {
    set net [add_buffer ${name}_$index $::delay_buffer $x $y $net]
  }
  foreach iterm $input_pins {
    $iterm connect $net
  }
}

set_propagated_clock [all_clocks]
set delay_step 20.0
set root_pins {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne "clock_trunk_0"} {
    lappend root_pins $iterm
  }
}
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set arrivals {}
  foreach {row tap pin} $taps {
    dict set arrivals $row [expr {[clock_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]] + $block_clock_latency}]
  }
  set registers [expr {[register_arrival $trunk_clock] - $register_clock_offset}]
  if {$pass == 0} {
    set target [tcl::mathfunc::max $registers {*}[dict values $arrivals]]
  }
  puts [format "clock balance pass %d: registers %.1f ps, block rows %s, target %.1f ps" $pass $registers \
    [join [lmap {row time} $arrivals { format %.1f $time }] " "] $target]
  foreach {row tap pin} $taps {
    set count [expr {round(($target - [dict get $arrivals $row]) / $delay_step)}]
    if {$count > 0} {
      add_delay clock_delay_$row $count [list [[$block findInst $tap] findITerm A]]
    }
  }
  set count [expr {round(($target - $registers) / $delay_step)}]
  if {$count > 0} {
    add_delay clock_delay_registers $count $root_pins
  }
}
estimate_parasitics -placement
set arrivals {}
foreach {row tap pin} $taps {
  lappend arrivals [format %.1f [expr {[clock_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]] + $block_clock_latency}]]
}
puts [format "clock balance: registers %.1f ps, block rows %s" \
  [expr {[register_arrival $trunk_clock] - $register_clock_offset}] [join $arrivals " "]]

foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets ${name}_net]
}
global_connect

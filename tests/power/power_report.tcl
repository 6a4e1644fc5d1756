foreach file $::env(POWER_LIBERTY) {
  read_liberty $file
}
foreach file $::env(POWER_NETLISTS) {
  read_verilog $file
}
# Linked flat, so that a net that crosses a block's edge is one net and its parasitics from both
# extractions join. The blocks stay instances, so the activity file's scopes still match.
link_design $::env(POWER_TOP)

set SIGNOFF_MODE func
read_sdc $::env(POWER_SDC)

# parasitics, every block instance from the block's own extraction
read_spef $::env(POWER_TOP_SPEF)
foreach block $::env(POWER_BLOCKS) {
  read_spef -path $block $::env(POWER_BLOCK_SPEF)
}
puts "FIGURE nets [llength [get_nets -hierarchical *]]"

# drivers without parasitics
# An output left open, or whose net reaches no other pin, has no wire to extract, so it is
# counted apart.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set counts [dict create]
set listed [dict create]
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} [string trim $line] -> count section]} {
    dict set counts $section $count
    dict set listed $section {}
  } elseif {$section ne "" && [regexp {^ (\S+)$} [string trimright $line] -> name]} {
    dict lappend listed $section $name
  } elseif {$section eq "partially unannotated" && [regexp {^  (\S+)$} [string trimright $line]]} {
    continue
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation gave a line that is not read here: $line"
  }
}
foreach section {unannotated {partially unannotated}} {
  if {![dict exists $counts $section]} {
    error "report_parasitic_annotation gave no count of $section drivers"
  }
  if {[llength [dict get $listed $section]] != [dict get $counts $section]} {
    error "report_parasitic_annotation counts [dict get $counts $section] $section drivers but lists\
      [llength [dict get $listed $section]]"
  }
}
set loadless {}
set unannotated {}
foreach name [dict get $listed unannotated] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || ([llength [get_ports -quiet -of_objects $net]] == 0
                     && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
    lappend loadless $name
  } else {
    lappend unannotated $name
  }
}
set partial [dict get $listed {partially unannotated}]
puts "FIGURE parasitic_loadless_drivers [llength $loadless]"
puts "FIGURE parasitic_unannotated_drivers [llength $unannotated]"
puts "FIGURE parasitic_partial_drivers [llength $partial]"
foreach name $loadless {
  puts "LOADLESS $name"
}
foreach name [lrange $unannotated 0 9] {
  puts "UNANNOTATED $name"
}
foreach name [lrange $partial 0 9] {
  puts "PARTIAL $name"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_power -digits 6
report_activity_annotation

# activity in use
# The file's value reaches a pin only where the tool's propagation visits it. Clock pins take
# theirs from the constraints instead, and are held to the ungated tree below.
set origins [dict create]
set clock_pins [dict create]
set missing {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin eq "clock"} {
    dict set clock_pins [get_full_name $pin] 1
  } elseif {$origin ne "saif"} {
    lappend missing "[get_full_name $pin] $origin"
  }
}
dict for {origin count} $origins {
  puts "FIGURE activity_${origin}_pins $count"
}
puts "FIGURE pins_without_file_activity [llength $missing]"
foreach entry [lrange $missing 0 19] {
  puts "NO_ACTIVITY $entry"
}

# clock periods
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts [format "CLOCK %s %s %.6e" [get_name $clock] [get_full_name $source] \
      [sta::time_ui_sta [get_property $clock period]]]
  }
}

# ungated clock tree
# The tree is followed from each clock port through buffers and inverters to its first sinks. A
# port's own net has no driving cell, so its switching is in no group of the report and is left out.
set scene [sta::cmd_scene]
set seen [dict create]
set parts [dict create tree {} gate {} flop {} other {}]
set tree_pins [dict create]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set tree_pins [get_full_name $source] 1
    lappend pending [get_nets [get_full_name $source]]
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach pin [sta::net_load_pins $net] {
    dict set tree_pins [get_full_name $pin] 1
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set part tree
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        dict set tree_pins [get_full_name $output] 1
        lappend pending [get_nets -of_objects $output]
      }
    } elseif {[regexp {^ICG} $master]} {
      set part gate
    } elseif {[regexp {^(SDF|DFF|ASYNC)} $master]} {
      set part flop
    } else {
      set part other
    }
    dict set parts $part [get_full_name $cell] $cell
  }
}
set off_tree {}
foreach name [dict keys $clock_pins] {
  if {![dict exists $tree_pins $name]} {
    lappend off_tree $name
  }
}
puts "FIGURE clock_pins_off_tree [llength $off_tree]"
foreach name [lrange $off_tree 0 9] {
  puts "OFF_TREE $name"
}

foreach part {tree gate flop other} {
  set internal 0.0
  set switching 0.0
  set leakage 0.0
  dict for {name cell} [dict get $parts $part] {
    lassign [sta::instance_power $cell $scene] cell_internal cell_switching cell_leakage
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage [expr {$leakage + $cell_leakage}]
  }
  puts "FIGURE ungated_${part}_cells [dict size [dict get $parts $part]]"
  puts [format "FIGURE ungated_${part}_internal_w %.6e" $internal]
  puts [format "FIGURE ungated_${part}_switching_w %.6e" $switching]
  puts [format "FIGURE ungated_${part}_leakage_w %.6e" $leakage]
}

# power of each block instance and of the top's own cells
# A cell is in the clock tree when every output of it is on a clock network, as in the report's
# Clock group. Cells without a Liberty view (fill and taps) draw nothing.
set blocks $::env(POWER_BLOCKS)
set macros $::env(POWER_MACROS)
set sums [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    continue
  }
  set owner [lindex [split [get_full_name $cell] /] 0]
  if {$owner ni $blocks} {
    set owner top
  }
  set master [get_property $cell ref_name]
  if {$master in $macros} {
    set kind sram
  } else {
    set kind clock
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {![sta::is_clock $output]} {
        set kind logic
        break
      }
    }
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage
  dict incr sums "$owner $kind cells"
  foreach {name value} [list dynamic [expr {$internal + $switching}] leakage $leakage] {
    set key "$owner $kind $name"
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
  }
}
foreach owner [concat top $blocks] {
  foreach kind {logic clock sram} {
    set cells [expr {[dict exists $sums "$owner $kind cells"] ? [dict get $sums "$owner $kind cells"] : 0}]
    set dynamic [expr {$cells ? [dict get $sums "$owner $kind dynamic"] : 0.0}]
    set leakage [expr {$cells ? [dict get $sums "$owner $kind leakage"] : 0.0}]
    puts [format "PART %s %s %d %.6e %.6e" $owner $kind $cells $dynamic $leakage]
  }
}

# SRAM accesses
# An SRAM is accessed in the window when its chip enable is high for some of the window while its
# clock pin toggles.
foreach macro $macros {
  foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
    set name [get_full_name $cell]
    lassign [get_property [get_pins $name/ce_in] activity] enable_density enable_duty enable_origin
    lassign [get_property [get_pins $name/clk] activity] clock_density clock_duty clock_origin
    puts [format "SRAM %s %s %.6e %.6e %.6e" $name $macro $enable_duty $enable_density $clock_density]
  }
}

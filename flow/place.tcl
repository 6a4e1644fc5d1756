source flow/setup.tcl
read_db $results/4_pdn.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

source flow/$level/place.tcl
set_routing_layers -signal $signal_layers

global_placement -density $place_density

# scan chains
# Flops are grouped by the clock port that their CLK traces back to. Each domain's flops are cut
# into bands along the scan ports' edge, one band per chain, and each band into two lanes: the chain
# runs away from the edge in one lane and back in the other, so it starts and ends by its ports.
set block [ord::get_db_block]
set die [$block getDieArea]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set net NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return ""
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output is tied low in the text. Its tie cell, and any buffers after it, go once they
# drive nothing.
proc free_port {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$net eq "NULL"} {
      return
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# position across and along the scan ports' edge
proc edge_coordinates {inst} {
  lassign [center $inst] x y
  switch $::scan_port_side {
    east { list $y [expr {[$::die xMax] - $x}] }
    west { list $y $x }
    south { list $x $y }
    north { list $x [expr {[$::die yMax] - $y}] }
  }
}

set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}

foreach {clock bits} $scan_chains {
  set flops [lmap inst [dict get $domains $clock] { list {*}[edge_coordinates $inst] $inst }]
  set flops [lsort -real -index 0 $flops]
  set count [llength $flops]
  set chains [llength $bits]
  set index 0
  foreach bit $bits {
    set band [lrange $flops [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -real -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 1 [lrange $band $half end]]]
    set order [lmap entry $order { lindex $entry 2 }]

    # A falling-edge flop behind a rising-edge one takes its bit in the same cycle, so that the
    # chain would shift one bit short. Falling-edge flops go to the head of their chain.
    set falling {}
    set rising {}
    foreach flop $order {
      if {[string match SDFL* [[$flop getMaster] getName]]} {
        lappend falling $flop
      } else {
        lappend rising $flop
      }
    }
    set order [concat $falling $rising]

    # no chain may end on a synchronizer, whose first stage then would drive a port
    while {[string match $sync_pattern [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] [llength $falling] [lindex $order end]]
    }

    set source [port_net "scan_in\[$bit\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $source
      set source [output_net [$flop findITerm QN] "scan_[$flop getId]"]
    }
    free_port "scan_out\[$bit\]"
    [$block findBTerm "scan_out\[$bit\]"] connect $source
    puts "scan chain $bit: $clock, [llength $order] flops"
    incr index
  }
  dict unset domains $clock
}
dict for {clock flops} $domains {
  error "[llength $flops] scan flops on clock '$clock' belong to no chain"
}

# Each hardened block brings its own chains out on scan_in and scan_out. Its number, read from the
# tie cells on its number pins, gives the top's port bits.
proc tied_value {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set master [[$driver getInst] getMaster]
    if {[string match TIEHI* [$master getName]]} {
      return 1
    }
    if {[string match TIELO* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "block number pin is not tied"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm "scan_in\[0\]"] eq "NULL"} {
    continue
  }
  set number 0
  for {set bit 0} {[set pin [$inst findITerm "$block_number_pins\[$bit\]"]] ne "NULL"} {incr bit} {
    incr number [expr {[tied_value [$pin getNet]] << $bit}]
  }
  for {set chain 0} {$chain < $block_chains} {incr chain} {
    set bit [expr {$number * $block_chains + $chain}]
    set scan_in [$inst findITerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect [port_net "scan_in\[$bit\]"]
    free_port "scan_out\[$bit\]"
    [$block findBTerm "scan_out\[$bit\]"] connect [output_net [$inst findITerm "scan_out\[$chain\]"] "scan_block_$bit"]
  }
  puts "block [$inst getName]: number $number, scan bits [expr {$number * $block_chains}] to [expr {$number * $block_chains + $block_chains - 1}]"
}

# port buffers and electrical repair, with the scan enable tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_fanout $scan_enable_fanout [current_design]
repair_design

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# setup repair on placement wires, before the cells are legalized
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# An unconstrained endpoint, a missing port delay or a clock problem stops the flow.
with_output_to_variable setup_problems { check_setup -verbose }
if {[string trim $setup_problems] ne ""} {
  puts $setup_problems
  error "check_setup found problems"
}

# figures
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / 1e6}]
set counts {logic 0 flops 0 clock_gates 0 buffers 0 taps 0 macros 0}
set areas {logic 0.0 flops 0.0 clock_gates 0.0 buffers 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set kind logic
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set kind flops
  } elseif {[string match ICG* $name]} {
    set kind clock_gates
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffers
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
}
set used [tcl::mathop::+ {*}[dict values $areas]]
puts [format "cells: %s" $counts]
puts [format "area um2: %s" [dict map {kind area} $areas { format %.1f $area }]]
puts [format "core %.1f um2, utilization %.1f%%" $core_um2 [expr {100 * $used / $core_um2}]]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v

source flow/corners.tcl
read_db $::env(RELEASED)/8_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

source flow/tpe_top/route.tcl
source flow/tpe_top/eco.tcl
source flow/tpe_top/finish.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# released figures
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The fill cells are taken out with their places and put back after routing, except where an ECO
# cell now stands, so that every other released cell keeps its name and place.
set block [ord::get_db_block]
set released_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend released_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
puts "released fill cells: [llength $released_fill]"
remove_fillers

set released_cells {}
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# the patch: copied cones, new registers, their scan links, and the dead gates removed
source $results/7_patch.tcl

# new cells are legalized around the released ones, which stay where they are
foreach inst [$block getInsts] {
  if {[dict exists $released_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_cells $name]} {
    $inst setPlacementStatus [dict get $released_cells $name]
  }
}
check_placement -verbose
estimate_parasitics -placement

# repairs touch only the new cells and the nets whose pins the patch changed
foreach inst [$block getInsts] {
  if {[dict exists $released_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set patched_nets {}
foreach name $eco_nets {
  dict set patched_nets $name 1
}
foreach net [$block getNets] {
  if {![dict exists $patched_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_nets -quiet eco1_net_*]] -format end -group_path_count 10
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $released_cells [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_cells $name]} {
    $inst setPlacementStatus [dict get $released_cells $name]
  }
}
check_placement -verbose
global_connect

# the routes of every net whose pins changed or moved are made again
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $released_cells [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend eco_nets [$net getName]
      }
    }
  }
}
set rerouted 0
foreach name [lsort -unique $eco_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO cells added: [llength $added], wires taken up: $rerouted"
global_route -end_incremental
detailed_route -output_drc $results/8_final.drc.rpt -verbose 1

# released fill back in its places, except where an ECO cell stands
set db [ord::get_db]
set taken {}
foreach inst $added {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed_fill {}
set width {}
foreach fill $released_fill {
  lassign $fill name master x y orient
  if {![dict exists $width $master]} {
    dict set width $master [[$db findMaster $master] getWidth]
  }
  set right [expr {$x + [dict get $width $master]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend removed_fill $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "released fill cells removed: [llength $removed_fill]"
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement -verbose

set listing [open $results/8_final.changes.txt w]
foreach inst $added {
  puts $listing "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach name $removed_fill {
  puts $listing "removed_fill\t$name"
}
close $listing

write_db $results/8_final.odb
write_def $results/8_final.def
write_verilog $results/8_final.v

# figures on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

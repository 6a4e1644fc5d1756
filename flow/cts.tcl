source flow/corners.tcl
read_db $results/5_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

source flow/$level/cts.tcl
set block [ord::get_db_block]

set_wire_rc -clock -layer $clock_layer

# macro clock pins off the tree
set detached {}
foreach pattern $detached_clock_pins {
  lassign [split $pattern /] masters pin
  foreach inst [$block getInsts] {
    if {![string match $masters [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend detached $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "detached [expr {[llength $detached] / 2}] macro clock pins"

# hardened blocks' clock pins off the tree, for the trunk
set block_clock_nets {}
if {[info exists trunk_clock]} {
  lassign [split $trunk_blocks /] master pin
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set iterm [$inst findITerm $pin]
      lappend block_clock_nets [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# The SRAM's gate is sized for the pin's 25 fF and set down beside it, and it takes the clock one
# level above the leaves, where its own delay stands in for that of a leaf buffer.
foreach {iterm net} $detached {
  $iterm connect $net
  foreach gate_pin [$net getITerms] {
    if {[$gate_pin isOutputSignal]} {
      set gate [$gate_pin getInst]
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
  set gate_clock [$gate findITerm CLK]
  set leaf [[$gate_clock getNet] getFirstOutput]
  set upper [[[$leaf getInst] findITerm A] getNet]
  $gate_clock disconnect
  $gate_clock connect $upper
  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - [[$gate getMaster] getWidth] - $gate_offset}]
  } else {
    set x [expr {[$macro_box xMax] + $gate_offset}]
  }
  $gate setLocation $x $y
}

if {[info exists trunk_clock]} {
  source flow/trunk.tcl
}

# Port budgets count from the mean clock arrival, so the constraints are read again on the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -digits 1

# Latency and skew count the tree inside each hardened block, as its view gives it, so that the
# report stands for the registers of both levels.
report_units > $results/clock_latency.rpt
report_clock_latency -corner slow -include_internal_latency >> $results/clock_latency.rpt
report_clock_skew -corner slow -include_internal_latency >> $results/clock_latency.rpt
report_clock_skew -hold -corner slow -include_internal_latency >> $results/clock_latency.rpt
report_clock_latency -corner fast -include_internal_latency
report_clock_skew -hold -corner fast -include_internal_latency

write_db $results/6_cts.odb

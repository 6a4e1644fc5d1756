source flow/corners.tcl
source flow/$level/eco.tcl
read_db $results/7_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# SLVT only where the routed design still misses setup
# The cells keep their footprint, so no cell moves and no wire changes. Hold is read again in the
# main and the shift mode afterwards, since a faster cell can take hold slack too.
set_dont_use $::env(VT_DONT_USE)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[sta::worst_slack -max] < $vt_setup_margin} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $vt_setup_margin
}

set block [ord::get_db_block]
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "threshold swaps: %d SLVT cells of %d" $slvt $cells]

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
foreach mode {shift func} {
  set SIGNOFF_MODE $mode
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  puts "hold in mode $mode"
  report_worst_slack -min -digits 1
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  if {[sta::worst_slack -min] < 0} {
    error "the threshold swaps broke hold in mode $mode"
  }
}

write_db $results/7_eco.odb

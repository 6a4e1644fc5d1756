source flow/corners.tcl
read_db $results/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

source flow/$level/route.tcl
source flow/$level/eco.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# timing on the extracted routes
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# repairs, and the routes of what they touched
global_route -start_incremental

# buffer_ports passes by inputs under case analysis
set block [ord::get_db_block]
foreach port $case_ports {
  insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name ${port}_port -net_name ${port}_port
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin

# Shift mode frees scan_en, whose tree and paths to the scan muxes get a slew and hold repair of
# their own.
unset_case_analysis [get_ports scan_en]
set SIGNOFF_MODE shift
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# test_mode is a constant in every mode, so its tree gets a slew repair with the case taken off.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin
set SIGNOFF_MODE func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/7_eco.drc.rpt -verbose 1
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

write_db $results/7_eco.odb

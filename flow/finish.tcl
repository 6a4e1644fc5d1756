source flow/corners.tcl
read_db $results/7_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# every gap in the rows is filled
source flow/$level/finish.tcl
filler_placement $fill_cells
check_placement -verbose

write_db $results/8_final.odb
write_def $results/8_final.def
write_verilog $results/8_final.v

# figures on extracted wires, after the DEF is written
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_clock_latency -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

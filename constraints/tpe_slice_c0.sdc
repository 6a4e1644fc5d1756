if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}

# clk_core
if {$SIGNOFF_MODE eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# modes
# test_mode is 1 only in shift mode, where it passes the reset pins straight through.
set_case_analysis [expr {$SIGNOFF_MODE eq "shift"}] [get_ports test_mode]
if {$SIGNOFF_MODE ne "shift"} {
  # scan_en is low outside shift mode, which holds every scan mux on its data input.
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macros have a single timing view for every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# station interface
# Every port meets a register at its station. Of the period less the spine wire, each side gets half.
source /opt/signoff/sdc.tcl
set spine_wire 100
set station [expr {$period - ($period - $spine_wire) / 2}]
set outside [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $station $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $station [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

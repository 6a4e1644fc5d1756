if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}

# clocks
if {$SIGNOFF_MODE eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 1000
  set fabric_period 1666
}
set tck_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# clock crossings
# Every crossing is bounded by the faster period of its two clocks: the fill FIFOs pass Gray
# pointers, and the free counts, the BIST start and the BIST status pass as data held under a
# synchronized toggle or done.
set crossing [expr {min($core_period, $fabric_period)}]
# fill FIFO pointers, free counts and the core reset into the fabric side
set_max_delay -ignore_clock_latency $crossing -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# fill FIFO pointers and data, and the fabric reset into the core side
set_max_delay -ignore_clock_latency $crossing -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# BIST start level, and the done bits that the test clock has shown, into their core synchronizers
set_max_delay -ignore_clock_latency $crossing -from [get_clocks tck] -to [get_clocks clk_core]
# BIST done and status, held until the test clock has taken them
set_max_delay -ignore_clock_latency $crossing -from [get_clocks clk_core] -to [get_clocks tck]
# the fabric side reads core bits only through a synchronizer or behind a synchronized pointer or toggle
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# the core side reads fabric bits only through a synchronizer or behind a synchronized pointer
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# the BIST start level and the shown done bits enter the core through their synchronizers
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# BIST done enters the test clock through its synchronizer, and the status is held behind it
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Test pins get 30% of the 10 ns test clock on either side. In shift mode the host and fill ports
# are driven by the tester too and get the same.
set tester [expr {0.3 * $tck_period}]
if {$SIGNOFF_MODE eq "shift"} {
  set host_budget $tester
  set fill_budget $tester
} else {
  set host_budget 500
  set fill_budget 870
}

# resets
# Each reset pin is referred to its own clock. Outside shift mode it is asynchronous and meets a
# two-flop synchronizer in every domain that it clears; in shift mode test_mode passes it straight
# through and it is timed like any tester input.
foreach {port clock} {rst_core_n clk_core rst_fabric_n clk_fabric} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $tester [get_ports $port]
  set_input_delay {*}$outside -min 0 [get_ports $port]
}
if {$SIGNOFF_MODE eq "shift"} {
  # The test_mode bypass takes each reset pin into the other domain's registers too. The clock
  # pairs' hold false paths would leave those paths unchecked, so each pin is also referred to
  # the other clock.
  foreach {port clock} {rst_core_n clk_fabric rst_fabric_n clk_core} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $tester -add_delay [get_ports $port]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports $port]
  }
} else {
  # the reset pins switch at any time, so only their way to the synchronizers is bounded
  set_max_delay -ignore_clock_latency [expr {$tester + $crossing}] -from [get_ports {rst_core_n rst_fabric_n}]
}

# host interface
set outside [at_mean_arrival clk_core]
set host_inputs [get_ports {host_req_valid host_req_data[*] host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data[*]}]
set_input_delay {*}$outside -max $host_budget $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max $host_budget $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# fill port
set outside [at_mean_arrival clk_fabric]
set fill_inputs [get_ports {fill_awready fill_wready fill_bvalid fill_bid[*] fill_bresp[*] fill_arready fill_rvalid fill_rid[*] fill_rdata[*] fill_rresp[*] fill_rlast}]
set fill_outputs [get_ports {fill_awvalid fill_awid[*] fill_awaddr[*] fill_awlen[*] fill_awsize[*] fill_awburst[*] fill_wvalid fill_wdata[*] fill_wstrb[*] fill_wlast fill_bready fill_arvalid fill_arid[*] fill_araddr[*] fill_arlen[*] fill_arsize[*] fill_arburst[*] fill_rready}]
set_input_delay {*}$outside -max $fill_budget $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max $fill_budget $fill_outputs
set_output_delay {*}$outside -min 0 $fill_outputs

# test access port and scan
# Scan bits 0 to 33 shift on the core clock, bit 34 on the fabric clock and bit 35 on the test clock.
set core_bits {}
for {set bit 0} {$bit < 34} {incr bit} {
  lappend core_bits $bit
}
foreach {clock bits tap_inputs tap_outputs} [list \
    clk_core $core_bits {} {} \
    clk_fabric 34 {} {} \
    tck 35 {tms tdi} {tdo}] {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports [concat $tap_inputs [lmap bit $bits { string cat scan_in \[ $bit \] }]]]
  set outputs [get_ports [concat $tap_outputs [lmap bit $bits { string cat scan_out \[ $bit \] }]]]
  set_input_delay {*}$outside -max $tester $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $tester $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
if {$SIGNOFF_MODE eq "shift"} {
  # scan_en drives the scan muxes and clock-gate test enables of all three domains, so it is
  # referred to each clock, which gives every path from it a hold check against its own clock
  foreach clock {clk_core clk_fabric tck} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $tester -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
  }
} else {
  # scan_en is held low, so no register takes a scan input in this mode
  set_false_path -setup -from [get_ports scan_in*]
  # scan_en is held low, so each scan output only mirrors a functional register that nobody reads
  set_false_path -setup -to [get_ports scan_out*]
}

set flat $::env(FLAT)
set report $::env(REPORT)
set required $::env(REQUIRE_CHECKED)
set_thread_count $::env(THREADS)

# both netlists flat at the fast corner, with parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $flat/tpe_slice.v
read_verilog $flat/tpe_top.v
link_design tpe_top
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == tpe_slice" *] { get_full_name $cell }]]
read_spef $flat/tpe_top.spef
foreach slice $slices {
  read_spef -path $slice $flat/tpe_slice.spef
}

# shift mode, port budgets against the top's registers as in the flat timing
set SIGNOFF_MODE shift
set slice_clock_entries [get_pins -of_objects [get_nets [lmap slice $slices { string cat $slice /clk_core }]] \
  -filter "direction == input"]
set_disable_timing $slice_clock_entries
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_disable_timing $slice_clock_entries
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Each test input into each domain that it reaches: the hold paths that a clock pair's false path
# would leave unchecked. A group with paths but no hold check is listed as unchecked.
set failed 0
set stream [open $report w]
puts $stream "sdc $::env(SDC)"
foreach {port clock} {scan_en clk_core scan_en clk_fabric scan_en tck rst_core_n clk_fabric rst_fabric_n clk_core} {
  set checked [find_timing_paths -path_delay min -from [get_ports $port] -to [get_clocks $clock] \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set all [find_timing_paths -unconstrained -path_delay min -from [get_ports $port] -to [get_clocks $clock] \
    -group_path_count 100000 -endpoint_path_count 1]
  set constrained [lmap path $checked { expr {[get_property $path slack] < 1e20 ? $path : [continue]} }]
  if {[llength $constrained]} {
    set worst [lindex $constrained 0]
    set slack [get_property $worst slack]
    if {$slack < 0} {
      set failed 1
    }
    puts $stream [format "%-12s %-10s checked %5d worst hold slack %8.1f ps  %s -> %s" $port $clock \
      [llength $constrained] $slack [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
  } else {
    if {$required} {
      set failed 1
    }
    puts $stream [format "%-12s %-10s checked %5d of %5d endpoints, no hold check" $port $clock 0 [llength $all]]
  }
}
close $stream
puts [read [open $report]]
if {$failed} {
  error "shift-mode hold: a group has a negative slack or no hold check"
}

foreach file $::env(POWER_LEF) {
  read_lef $file
}
foreach file $::env(POWER_LIBERTY) {
  read_liberty $file
}
foreach file $::env(POWER_NETLISTS) {
  read_verilog $file
}
# Each slice stays an instance, so that the activity of its cells is found under its own scope.
link_design -hier tpe_top

set SIGNOFF_MODE func
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_power -digits 6

# ungated clock tree
# Each clock's nets are followed from its port through buffers and inverters, and stop at the
# clock gates, flops and macros. Their switching is taken from the net capacitance at the clock's
# own rate, because a net driven by a port has no driving instance to carry it.
set library [lindex [get_libs asap7sc7p5t_SEQ_*] 0]
set voltage [[$library default_operating_conditions] voltage]
set scene [sta::cmd_scene]
set tree_nets 0
set tree_switching 0.0
set tree_buffers {}
foreach clock [all_clocks] {
  set period [expr {[get_property $clock period] * 1e-12}]
  set pending {}
  foreach source [get_property $clock sources] {
    lappend pending [get_nets [get_full_name $source]]
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    incr tree_nets
    set capacitance [$net capacitance $scene max]
    set tree_switching [expr {$tree_switching + $capacitance * $voltage * $voltage / $period}]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
        lappend tree_buffers $cell
        lappend pending {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
}
set tree_internal 0.0
foreach cell $tree_buffers {
  set tree_internal [expr {$tree_internal + [lindex [sta::instance_power $cell $scene] 0]}]
}
puts "FIGURE ungated_clock_nets $tree_nets"
puts "FIGURE ungated_clock_buffers [llength $tree_buffers]"
puts [format "FIGURE ungated_clock_switching_w %.6e" $tree_switching]
puts [format "FIGURE ungated_clock_internal_w %.6e" $tree_internal]

# the whole report first, then the spare cells' part of it
source [file join [file dirname [info script]] power_report.tcl]

set scene [sta::cmd_scene]
foreach part {spare_flops spare_gates} {
  dict set spare_sums $part {0.0 0.0 0.0 0}
}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {![regexp {(^|/)spare_\d+_(\w+?)_\d+$} $name -> prefix kind]} {
    continue
  }
  set part [expr {[string match ff_* $kind] ? "spare_flops" : "spare_gates"}]
  lassign [sta::instance_power $cell $scene] internal switching leakage
  lassign [dict get $spare_sums $part] sum_internal sum_switching sum_leakage count
  dict set spare_sums $part [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}] [incr count]]
}
dict for {part sums} $spare_sums {
  lassign $sums internal switching leakage count
  puts "FIGURE ${part}_cells $count"
  puts [format "FIGURE ${part}_internal_w %.6e" $internal]
  puts [format "FIGURE ${part}_switching_w %.6e" $switching]
  puts [format "FIGURE ${part}_leakage_w %.6e" $leakage]
}

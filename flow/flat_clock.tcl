# clock arrival at every register's clock pin
# Arrivals count from the clock's own pin, on the edge that the register takes, early and late.
# SRAMs are listed under a kind of their own, and clock gates are left out.
set stream [open $reports/clock_arrivals.rpt w]
with_output_to_variable units { report_units }
puts $stream [string trimright $units]
puts $stream "slices $slices"
puts $stream "clock kind pin early late"
set slice_arrivals {}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  foreach edge {rise fall} {
    set early_origin [get_property $source arrival_min_$edge]
    set late_origin [get_property $source arrival_max_$edge]
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set register [get_property $pin instance]
      set kind [expr {[get_property $register is_memory] ? "sram" : "flop"}]
      set early [expr {[get_property $pin arrival_min_$edge] - $early_origin}]
      set late [expr {[get_property $pin arrival_max_$edge] - $late_origin}]
      puts $stream [format "%s %s %s %.2f %.2f" [get_name $clock] $kind [get_full_name $pin] $early $late]
      set owner [lindex [split [get_full_name $register] /] 0]
      if {$kind eq "flop" && $owner in $slices} {
        dict lappend slice_arrivals $owner [expr {($early + $late) / 2}]
      }
    }
  }
}
close $stream

# mean arrival at each slice's flops, against which its port budgets count
set slice_means {}
dict for {slice arrivals} $slice_arrivals {
  dict set slice_means $slice [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

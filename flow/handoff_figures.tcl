# worst slack at each corner and the parasitics' coverage, one line each
with_output_to_variable units { report_units }
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp -line {^\s*time\s+(\S+)$} $units -> time_unit]} {
  error "report_units gave no time unit"
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts"
}

set stream [open $::env(FIGURES) w]
puts $stream "mode $::env(SIGNOFF_MODE)"
puts $stream "time_unit $time_unit"
puts $stream [format "setup all %.3f" [worst_slack -max]]
puts $stream [format "hold all %.3f" [worst_slack -min]]
foreach corner {slow fast} {
  puts $stream [format "setup %s %.3f" $corner [worst_slack -max -corner $corner]]
  puts $stream [format "hold %s %.3f" $corner [worst_slack -min -corner $corner]]
}
puts $stream "unannotated $unannotated"
puts $stream "partial $partial"
close $stream

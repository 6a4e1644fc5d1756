set level $::env(LEVEL)
set handoff $::env(HANDOFF)
set_thread_count $::env(THREADS)

# setup at the slow corner, hold at the slow and fast ones, as in the final report
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $handoff/$level.v
link_design $level

# A load set after the parasitics is timed wrongly until they are read again, so the constraints
# come first. The check reads this session's log for constraints that name nothing.
read_sdc $handoff/${level}_$::env(SIGNOFF_MODE).sdc
if {![llength [all_clocks]]} {
  error "the delivered constraints define no clock"
}
foreach corner {slow fast} {
  read_spef -corner $corner $handoff/$level.spef
}

source flow/handoff_figures.tcl

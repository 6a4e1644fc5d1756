# hold repair with a setup margin
# A hold buffer on a stem that a setup path shares costs that path its slack, as on the grade top's
# host inputs. With a setup margin in the hold repair, the buffer goes on the branch that needs it.
set hold_setup_margin 30
if {[info commands repair_timing_unprotected] eq ""} {
  rename repair_timing repair_timing_unprotected
  proc repair_timing {args} {
    if {"-hold" in $args && "-setup_margin" ni $args} {
      lappend args -setup_margin $::hold_setup_margin
    }
    repair_timing_unprotected {*}$args
  }
}

source flow/setup.tcl
read_db $results/8_final.odb

# The views are written without the port drivers, whose delay would else count into every arc.
set views $results/9_views
set constraints [open $::env(SDC)]
set lines [split [read $constraints] \n]
close $constraints
set constraints [open $views/$level.views.sdc w]
puts $constraints [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] \n]
close $constraints

# the routed tree, with port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $views/$level.views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set corner $::env(CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_spef $views/$level.spef
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # The abstract states no symmetry, but the top mirrors its east column.
  set lef [open $views/$level.lef]
  set text [read $lef]
  close $lef
  set lef [open $views/$level.lef w]
  puts -nonewline $lef [string map {"CLASS BLOCK ;" "CLASS BLOCK ;\n  SYMMETRY X Y ;"} $text]
  close $lef
}

source flow/corners.tcl
read_db $results/8_final.odb

# one mode's constraints on the routed tree, read as the final report reads them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/handoff_figures.tcl

# The driving cell is written with the slow corner's library, which a session at another corner
# lacks. The library is taken out, so that the cell is found by its name at every corner.
set written $::env(HANDOFF_SDC).written
write_sdc -digits 4 $written
set stream [open $written]
set text [read $stream]
close $stream
set stream [open $::env(HANDOFF_SDC) w]
puts -nonewline $stream [regsub -all -line {^(set_driving_cell.*?) -library [^ ]+ } $text {\1 }]
close $stream
file delete $written

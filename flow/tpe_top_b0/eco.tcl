source flow/tpe_top_1ghz/eco.tcl
source flow/b0_repair.tcl

# The host inputs' adder paths carry hold buffers on wires that their setup paths share, and lose
# about 60 ps from the routed estimate to the extracted wires. The threshold stage takes them to the
# aim of 20 ps at sign-off, with 5 ps for the difference between the two timers.
set vt_setup_margin 25

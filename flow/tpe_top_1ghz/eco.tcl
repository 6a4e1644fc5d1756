source flow/tpe_top/eco.tcl

# threshold swaps on the routed top, to this setup margin
set vt_setup_margin 5

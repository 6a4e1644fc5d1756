source flow/tpe_top/eco.tcl

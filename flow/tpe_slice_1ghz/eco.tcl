source flow/tpe_slice/eco.tcl

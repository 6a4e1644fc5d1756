source flow/tpe_slice_b0/eco.tcl

source flow/tpe_slice_b0/finish.tcl

source flow/tpe_slice_b0/route.tcl

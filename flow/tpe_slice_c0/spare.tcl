source flow/tpe_slice_b0/spare.tcl

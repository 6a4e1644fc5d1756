source flow/tpe_top_b0/spare.tcl

source flow/tpe_top_b0/finish.tcl

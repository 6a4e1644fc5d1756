source flow/tpe_slice/finish.tcl

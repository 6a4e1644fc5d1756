source flow/tpe_top/finish.tcl

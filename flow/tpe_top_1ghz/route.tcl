source flow/tpe_top/route.tcl

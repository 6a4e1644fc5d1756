source flow/tpe_slice/route.tcl

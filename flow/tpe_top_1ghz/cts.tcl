source flow/tpe_top/cts.tcl

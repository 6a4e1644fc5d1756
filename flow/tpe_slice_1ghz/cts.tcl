source flow/tpe_slice/cts.tcl

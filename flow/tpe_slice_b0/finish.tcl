source flow/tpe_slice_1ghz/finish.tcl

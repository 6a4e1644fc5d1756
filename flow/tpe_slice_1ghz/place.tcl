source flow/tpe_slice/place.tcl

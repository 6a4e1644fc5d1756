source flow/tpe_top/place.tcl

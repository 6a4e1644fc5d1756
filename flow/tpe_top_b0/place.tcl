source flow/tpe_top_1ghz/place.tcl

source flow/tpe_slice_1ghz/place.tcl

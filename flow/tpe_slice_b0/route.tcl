source flow/tpe_slice_1ghz/route.tcl
source flow/b0_repair.tcl

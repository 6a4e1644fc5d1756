source flow/tpe_slice_1ghz/cts.tcl
source flow/b0_repair.tcl

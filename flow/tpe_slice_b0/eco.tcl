source flow/tpe_slice_1ghz/eco.tcl
source flow/b0_repair.tcl

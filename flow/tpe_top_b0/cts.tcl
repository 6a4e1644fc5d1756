source flow/tpe_top_1ghz/cts.tcl
source flow/b0_repair.tcl

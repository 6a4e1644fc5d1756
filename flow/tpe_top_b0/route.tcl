source flow/tpe_top_1ghz/route.tcl
source flow/b0_repair.tcl

source flow/tpe_top_b0/spare.tcl
source flow/c0_port_nets.tcl

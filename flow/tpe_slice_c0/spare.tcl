source flow/tpe_slice_b0/spare.tcl
source flow/c0_port_nets.tcl

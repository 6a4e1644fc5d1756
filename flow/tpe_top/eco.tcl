# Hold is repaired on extracted wires with a few picoseconds for the flat timing of the top.
set eco_setup_margin 0
set eco_hold_margin 12

# ports under case analysis in the main mode
set case_ports {scan_en}
set port_buffer BUFx4f_ASAP7_75t_R

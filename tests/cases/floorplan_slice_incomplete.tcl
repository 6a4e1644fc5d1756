set utilization 0.54
set row_halo_x 1.08
set row_halo_y 1.08
set pin_layers_horizontal M4
set signal_layers M2-M6
set scan_chains {clk_core {0 1 2 3}}

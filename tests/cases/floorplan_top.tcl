set row_halo_x 1.08
set row_halo_y 1.08
set signal_layers M2-M7
set scan_chains {clk_core {32 33} clk_fabric {34} tck {35}}
set block_chains 4

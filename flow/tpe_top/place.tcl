# placement density
# The top's cells fill about 15% of the spine and channels. A target of 0.5 keeps each station's
# logic together and leaves room for the repeaters of the spine's long wires.
set place_density 0.50

# Setup is repaired to a margin that leaves room for the clock tree's skew.
set setup_margin 20

# scan chains
# Two chains of the core clock and one each of the fabric and test clocks, on the south edge.
set scan_chains {clk_core {32 33} clk_fabric {34} tck {35}}
set scan_port_side south
set sync_pattern *sync*

# The slices' chains come out on the top's ports, four per slice, by the number tied on slice_id.
set block_number_pins slice_id
set block_chains 4

# routing layers, for the placer's congestion estimate
set signal_layers M2-M7

# the scan enable reaches every flop and slice, so it gets a buffer tree
set scan_enable_fanout 24

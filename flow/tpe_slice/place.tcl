# placement density
# Cells fill about 38% of the free rows at this stage. A target of 0.6 keeps the logic near its
# macros' pins without letting scan and repair buffers crowd the channels.
set place_density 0.60

# Setup is repaired to a margin that leaves room for the clock tree's skew.
set setup_margin 20

# scan chains
# Four chains of the core clock, brought out on the spine edge next to the other ports.
set scan_chains {clk_core {0 1 2 3}}
set scan_port_side east
set sync_pattern *sync*

# routing layers, for the placer's congestion estimate
set signal_layers M2-M6

# the scan enable reaches every flop, so it gets a buffer tree
set scan_enable_fanout 24

# clock cells
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 35

# The platform rates clock wires at 51 ohm/um; the tree is routed on M5, at 19.
set clock_layer M5

# The top has no SRAMs of its own; the slices' clock pins are taken off the tree below.
set detached_clock_pins {}

# trunk
# The core clock runs from its SW corner pin east along the south channel and north up the middle
# of the spine, with a buffer at most this far (um) apart and a tap at each row of slices.
set trunk_clock clk_core
set trunk_blocks tpe_slice/clk_core
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 160.0
set tap_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_R

# Latency inside a slice, midway between the min and max clock tree paths of its slow view
# (197 and 248 ps), which the registers of the top are balanced to.
set block_clock_latency 222.0

# The registers' own tree runs faster once routed than the placement estimate makes it, against
# the slices' rows, so the balance aims this much later. With the grid of 5.4 um M7 straps the
# routed registers land near the slices' mean arrival at 30 ps (flat arrivals at SS).
set register_clock_offset 30.0

# repair margins
set setup_margin 10
set hold_margin 12

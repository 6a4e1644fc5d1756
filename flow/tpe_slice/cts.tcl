# clock cells
# Wide LVT buffers keep the tree short: the slice's own tree gets about 345 ps of the 595 ps
# insertion once the top's trunk is in front of it.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# The skew of both levels together stays under 100 ps; the slice keeps to well under half.
set clock_max_skew 35

# The platform rates clock wires at 51 ohm/um; the tree is routed on M5, at 19.
set clock_layer M5

# Each SRAM's clock pin sits behind the clock gate of its wrapper. The tree builder would balance
# the nine pins as a macro tree of their own, so they leave the net while the tree is built and
# return to their gates after it.
set detached_clock_pins {fakeram*/clk}

# repair margins
# Hold leaves a few picoseconds for the flat timing of the top.
set setup_margin 10
set hold_margin 12

# SRAM clock gates, set this far (dbu) off the macro's edge before legalizing
set macro_clock_gate ICGx5_ASAP7_75t_L
set gate_offset 1500

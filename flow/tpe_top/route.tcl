# routing layers
# Signals use M2 to M7, and M8 and M9 carry only the supply. Clock nets that reach no register or
# block pin, the trunk among them, keep to M6 and M7.
set signal_layers M2-M7
set clock_layers M6-M7

# Each layer keeps a quarter of its tracks back from the global route for the pins and vias that
# the detailed route needs.
set layer_adjustments {M2-M7 0.25}

# repair margins, as after the tree
set setup_margin 5
set hold_margin 10
set slew_margin 20
set cap_margin 10

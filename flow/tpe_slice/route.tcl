# routing layers
# M1 carries only the cells' pins, and the slice's supply pins are its M6 straps.
set signal_layers M2-M6
set clock_layers M4-M6

# Each layer keeps a quarter of its tracks back from the global route for the pins and vias that
# the detailed route needs.
set layer_adjustments {M2-M6 0.25}

# repair margins, as after the tree
set setup_margin 5
set hold_margin 10
set slew_margin 20
set cap_margin 10

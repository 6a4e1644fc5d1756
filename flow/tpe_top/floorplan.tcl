# die
# Two columns of four slices around the spine, a channel between the rows and one along the south
# edge, and nothing beyond the slices elsewhere. The spine is 23 times the 1.728 um grid (39.744 um),
# so both columns stay on the slices' own grid. The channels are 36 cell rows (9.72 um), under the
# specification's 10 um.
set slice [[ord::get_db] findMaster tpe_slice]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set slice_width [expr {[$slice getWidth] / $microns}]
set slice_height [expr {[$slice getHeight] / $microns}]
set spine 39.744
set channel 9.72
set die_width [expr {2 * $slice_width + $spine}]
set die_height [expr {4 * $slice_height + 4 * $channel}]
set die_area [list 0 0 $die_width $die_height]
set core_area $die_area

# slices
# Slices 2r and 2r+1 share the spine station of row r, counted from the south. The west copy is R0
# and the east copy MY, so both bring their ports to the spine.
set slices [lsort -dictionary [lmap inst [get_cells -filter "ref_name == tpe_slice" *] { get_full_name $inst }]]
set macro_places {}
set index 0
foreach name $slices {
  set row [expr {$index / 2}]
  # on the 0.048 um grid of M4, where the slice's pins meet the top's tracks
  set y [expr {floor(($channel + $row * ($slice_height + $channel)) / 0.048) * 0.048}]
  if {$index % 2 == 0} {
    lappend macro_places $name 0 $y R0
  } else {
    lappend macro_places $name [expr {$die_width - $slice_width}] $y MY
  }
  incr index
}

# pins
# The core clock enters at the SW corner into the south channel. The other ports are placed after
# the power grid (flow/tpe_top/pdn.tcl), so that they leave out the tracks of the straps that run
# to the die's edge.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_min_tracks 2
set fixed_pins [list [list -pin_name clk_core -layer M4 -location [list 0 [expr {$channel / 2}]] -force_to_die_boundary]]
set pin_regions {}

# cut rows around the slices, taps every 25 um
set row_halo_x 1.08
set row_halo_y 1.08
set tap_distance 25

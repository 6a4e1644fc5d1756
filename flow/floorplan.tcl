source flow/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $results/1_synth.v
link_design $level
# a constraint that names nothing stops the flow
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
puts -nonewline $sdc_messages
if {[regexp {STA-\d+\][^\n]* not found} $sdc_messages]} {
  error "the constraints name objects that do not exist"
}

source flow/$level/floorplan.tcl

initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl

# macros
foreach {instance x y orient} $macro_places {
  place_macro -macro_name $instance -location [list $x $y] -orientation $orient -exact
}

# pins
foreach pin $fixed_pins {
  place_pin {*}$pin
}
if {[llength $pin_regions]} {
  foreach {pins region} $pin_regions {
    set_io_pin_constraint -pin_names $pins -region $region -group -order
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance_in_tracks -min_distance $pin_min_tracks
}

# rows and taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $row_halo_x -halo_width_y $row_halo_y

report_design_area
write_db $results/2_floorplan.odb

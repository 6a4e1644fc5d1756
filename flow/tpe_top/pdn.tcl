# standard cell grid
# The top's own cells sit in the spine and the channels. Their rails reach M6 through M5 straps
# every 5.4 um, as in the slices.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# upper mesh
# M7 straps every 5.4 um cross the slices' M6 pins. Most of the top's drop lay along those pins
# between crossings, so the straps are twice as many and about half as wide, which keeps their share of
# the M7 tracks. M8 and M9 carry the supply from the bumps with 1.5 um straps every 5 um, at the
# 1.0 um spacing of wide metal, so each 20 um pad covers four straps of its net.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 arrays break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# default V8 arrays break the cut spacing rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# Each slice brings its supply out as M6 straps; the core grid's M7 straps join them from above.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {tpe_slice}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# bumps
# A VDD and VSS checkerboard on a 50 um pitch, 7 by 9 sites centred on the die, with 20 um pads.
set bump_pitch 50.0
set bump_columns 7
set bump_rows 9
set bump_pad 20.0

# pins
# Host ports sit on the west edge at the middle channel, the fill port on the north edge at the
# spine, test ports on the south edge. Pins on neighbouring tracks left the router no room for
# their vias at the die's edge, so they stand two tracks apart. The pin placer keeps a group on
# consecutive free slots of one layer, and the straps break every layer but M4 into runs of 5.4 um.
# So only the host requests keep their order, on M4. The other ports take the free slots of both
# layers of their edge in any order. The fill and test ports keep to the spine, since the slices
# reach the north and south edges and leave no horizontal layer there.
set slice [[ord::get_db] findMaster tpe_slice]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set slice_width [expr {[$slice getWidth] / $microns}]
set spine 39.744

# The host edge is read from the placed slices. The floorplan snaps them down to the M4 grid, so
# the nominal channel would reach under the row above it.
set slice_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "tpe_slice"} {
    set box [$inst getBBox]
    dict set slice_rows [expr {[$box yMin] / $microns}] [expr {[$box yMax] / $microns}]
  }
}
set row_bottoms [lsort -real [dict keys $slice_rows]]
set middle_channel [list [dict get $slice_rows [lindex $row_bottoms 1]] [lindex $row_bottoms 2]]
set host_edge [format "left:%.3f-%.3f" {*}$middle_channel]
set spine_north [format "top:%.3f-%.3f" $slice_width [expr {$slice_width + $spine}]]
set spine_south [format "bottom:%.3f-%.3f" $slice_width [expr {$slice_width + $spine}]]

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_min_tracks 2
proc port_names {patterns} {
  return [lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]]
}
set pin_groups [list [port_names {host_req_*}] $host_edge]
set pin_regions [list \
  [port_names {host_rsp_*}] $host_edge \
  [port_names {fill_* clk_fabric rst_fabric_n}] $spine_north \
  [port_names {tck tms tdi tdo test_mode scan_en scan_in* scan_out* rst_core_n}] $spine_south]

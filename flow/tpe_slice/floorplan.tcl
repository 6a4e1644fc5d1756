# core size
# The core is sized from the synthesized cells, each flop counted as the scan twin that replaces it,
# so that cells, taps and the nine macros start at 54% once scan is in.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive vt]} {
    set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set macro_area [expr {8 * 16.72 * 42.0 + 8.36 * 42.0}]
set tap_area 110.0
set utilization 0.54
set core_area_um2 [expr {($cell_area + $macro_area + $tap_area) / $utilization}]

# 1.5:1, long side across the spine. The width is a multiple of 1.728 um (32 sites, and whole tracks
# of M1 to M7) so that mirrored copies stay on track; the height is whole row pairs.
set grid_x 1.728
set grid_y 0.54
set core_width [expr {ceil(sqrt(1.5 * $core_area_um2) / $grid_x) * $grid_x}]
set core_height [expr {ceil($core_width / 1.5 / $grid_y) * $grid_y}]
set margin_x $grid_x
set margin_y [expr {2 * $grid_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# macro columns
# This copy has the spine on its east edge. Going west: port registers, the directory, the cache
# cluster, the allocators and scoreboard, and the bitmap cluster on the outer edge. Each cluster is two
# columns of two; their pins are all on the left edge, so the west column of a cluster is mirrored and
# both face the channel between them, where the compare and bitmap logic sits.
set ram_width 16.72
set ram_height 42.0
set directory_width 8.36
set channel 15.12
# The port strip holds about 440 port registers and buffers (some 350 um2, 3 um at full rows)
# and the request fan-out to the directory and the ways.
set port_strip 20.0
set row_halo_x 1.08
set row_halo_y 1.08

proc on_grid {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

set bitmap_x [list $margin_x [expr {$margin_x + $ram_width + $channel}]]
# x on the 0.432 um grid, a whole number of sites and of M1 to M5 tracks
set cache_east [on_grid [expr {$margin_x + $core_width - $port_strip - $directory_width - 2 * $row_halo_x}] 0.432]
set cache_x [list [expr {$cache_east - 2 * $ram_width - $channel}] [expr {$cache_east - $ram_width}]]
set directory_x [expr {$cache_east + 2 * $row_halo_x}]

# Both rows of a column sit on the core's edges, which leaves one channel across the middle for the
# east-west traffic. Both rows stand on the 0.048 um grid of M4, on whose tracks the SRAMs' pins lie.
set ram_y [list [expr {ceil($margin_y / 0.048 - 1e-6) * 0.048}] [on_grid [expr {$margin_y + $core_height - $ram_height}] 0.048]]
set directory_y [on_grid [expr {$margin_y + ($core_height - $ram_height) / 2}] 0.048]

set macro_places {}
foreach {pattern columns} [list *way* $cache_x *bitmap* $bitmap_x] {
  set rams [macros_of fakeram_256x64 $pattern]
  foreach ram $rams x [concat [lindex $columns 0] [lindex $columns 0] [lindex $columns 1] [lindex $columns 1]] y [concat $ram_y $ram_y] orient {MY MY R0 R0} {
    lappend macro_places $ram $x $y $orient
  }
}
lappend macro_places [lindex [macros_of fakeram7_256x32 *] 0] $directory_x $directory_y MY

# pins
# All ports are on the east edge, the clock at its middle. Interfaces follow the data flow from north
# to south: requests and responses above the clock, the fill streams, pool counts and test below it.
set pin_layers_horizontal M4
set pin_layers_vertical M5
set pin_min_tracks 2
set clock_y [expr {$die_height / 2}]
set fixed_pins [list [list -pin_name clk_core -layer M4 -location [list $die_width $clock_y] -force_to_die_boundary]]

set north_groups {
  {wake rst_core slice_id*}
  {req_valid req_data* req_credit}
  {rsp_valid rsp_data* rsp_ready}
}
set south_groups {
  {fetch_valid fetch_data* fetch_ready}
  {fill_rsp_*}
  {mapwr_valid mapwr_data* mapwr_ready}
  {fill_ack_* fill_abort}
  {free_alloc* free_release*}
  {bist_*}
  {test_mode scan_en scan_in* scan_out*}
}

# Each group gets a share of its half of the edge by its pin count, groups in order from the clock.
set pin_regions {}
set clock_gap 1.0
foreach groups [list $north_groups $south_groups] from [list [expr {$clock_y + $clock_gap}] [expr {$clock_y - $clock_gap}]] to [list [expr {$die_height - $margin_y}] $margin_y] {
  set ports {}
  set total 0
  foreach group $groups {
    set names [lmap port [get_ports $group] {get_full_name $port}]
    lappend ports [lsort -dictionary $names]
    incr total [expr {[llength $names] + 4}]
  }
  set y $from
  foreach names $ports {
    set span [expr {($to - $from) * ([llength $names] + 4) / $total}]
    set ends [lsort -real [list $y [expr {$y + $span}]]]
    lappend pin_regions $names [format "right:%.3f-%.3f" {*}$ends]
    set y [expr {$y + $span}]
  }
}

# taps every 25 um along each row
set tap_distance 25

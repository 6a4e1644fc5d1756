source flow/setup.tcl
read_db $results/3_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# pins placed after the grid leave out the slots that straps cover
if {[info exists pin_regions]} {
  foreach {pins region} $pin_groups {
    set_io_pin_constraint -pin_names $pins -region $region -group -order
  }
  foreach {pins region} $pin_regions {
    set_io_pin_constraint -pin_names $pins -region $region
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance_in_tracks -min_distance $pin_min_tracks
}

# supply points for the IR analysis: on every M9 strap of the bump's net under its pad
if {[info exists bump_pitch]} {
  set block [ord::get_db_block]
  set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set x0 [expr {([$die dx] / $microns - ($bump_columns - 1) * $bump_pitch) / 2}]
  set y0 [expr {([$die dy] / $microns - ($bump_rows - 1) * $bump_pitch) / 2}]
  set sources [open $results/power_sources.toml w]
  puts $sources "# bump feed points, written by flow/pdn.tcl from the grid of 4_pdn.odb"
  foreach net {VDD VSS} parity {0 1} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2 / $microns}] [expr {[$box yMin] / $microns}] [expr {[$box yMax] / $microns}]]
      }
    }
    set points {}
    for {set column 0} {$column < $bump_columns} {incr column} {
      for {set row 0} {$row < $bump_rows} {incr row} {
        if {($column + $row) % 2 != $parity} {
          continue
        }
        set bump_x [expr {$x0 + $column * $bump_pitch}]
        set bump_y [expr {$y0 + $row * $bump_pitch}]
        foreach strap $straps {
          lassign $strap x y_low y_high
          if {abs($x - $bump_x) > $bump_pad / 2 || $bump_y < $y_low || $bump_y > $y_high} {
            continue
          }
          foreach offset {-8 -4 0 4 8} {
            lappend points [format {["M9", %.3f, %.3f]} $x [expr {$bump_y + $offset}]]
          }
        }
      }
    }
    puts $sources "power.sources.$net = \[[join $points {, }]\]"
    puts "$net: [llength $points] feed points"
  }
  close $sources
}

write_db $results/4_pdn.odb

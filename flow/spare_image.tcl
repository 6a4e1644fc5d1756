read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the supply mesh would hide the cells, so it stays out of the picture
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# the whole die, so that the marks of flow/spare_overlay.py fall on their cells
set die [$block getDieArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
save_image -area [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]] \
  -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
exit

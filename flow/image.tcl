read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS)/5_place.def

# the supply mesh would hide the cells, so it stays out of the picture
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(RESULTS)/5_place.png
exit

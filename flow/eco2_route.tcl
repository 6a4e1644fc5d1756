source flow/setup.tcl

# a scratch design from the patched DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $results/7_patched.def
set block [ord::get_db_block]

# changed nets
set changed {}
set list [open $results/7_changed_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  dict set changed $name 1
}
close $list

# Every other net is held as special wiring with its shapes, so that the router routes the
# changed nets around it and moves nothing else, the clock trunks included.
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        set box [$via getBBox]
      } else {
        set via [$shape getVia]
        set box [$via getBBox]
      }
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held, changed nets: [dict size $changed]"

# the changed nets, on the signal layers of the released top
source $platform/setRC.tcl
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $results/7_route.drc.rpt -verbose 1

write_def $results/7_route.def

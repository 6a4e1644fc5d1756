set results $::env(RESULTS)
set stage $::env(STAGE)
read_db $results/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# pins of the released layout
# The grade is a drop-in for the released level, so every signal pin takes the released shape and
# place exactly, after the floorplan and again after the grid, where the top's pins are placed. The
# pin placer would otherwise move them with the netlist that it is given.
set def [open $::env(RELEASED_DEF)]
set in_pins 0
set name ""
set shapes {}
while {[gets $def line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
    set name [expr {[string match "*SPECIAL*" $line] ? "" : $pin}]
    set layer ""
  } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set rect [list $x1 $y1 $x2 $y2]
  } elseif {$name ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
    lassign $rect x1 y1 x2 y2
    dict set shapes $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
    set name ""
  }
}
close $def

set moved 0
foreach bterm [$block getBTerms] {
  set pin [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $pin]} {
    error "pin $pin is not in the released layout"
  }
  lassign [dict get $shapes $pin] layer x1 y1 x2 y2 status
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  # the database calls a fixed pin firm
  $bpin setPlacementStatus [string map {FIXED FIRM} $status]
  incr moved
}
if {$moved != [dict size $shapes]} {
  error "the released layout has [dict size $shapes] signal pins, this one $moved"
}
puts "pins: $moved signal pins at their released places"
write_db $results/$stage.odb

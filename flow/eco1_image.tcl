read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS)/8_final.def

# the supply mesh would hide the cells, so it stays out of the picture
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# The cells that the ECO added are listed with their boxes, and each group of them is drawn in a
# window of its own; flow/eco1_overlay.py marks them on the pictures.
set units [expr {double([$block getDbUnitsPerMicron])}]
set changes [open $::env(RESULTS)/8_final.changes.txt]
set boxes {}
while {[gets $changes line] >= 0} {
  lassign [split $line "\t"] kind name
  if {$kind ne "added"} {
    continue
  }
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
close $changes

# groups: cells within 30 um of one another
set groups {}
foreach box $boxes {
  set joined -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach other [lindex $groups $index] {
      if {abs([lindex $box 0] - [lindex $other 0]) < 30 && abs([lindex $box 1] - [lindex $other 1]) < 30} {
        set joined $index
        break
      }
    }
    if {$joined >= 0} {
      break
    }
  }
  if {$joined >= 0} {
    lset groups $joined [concat [lindex $groups $joined] [list $box]]
  } else {
    lappend groups [list $box]
  }
}

# the largest group in a window of its own, and the whole die
set largest [lindex [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups] 0]
set margin 6
set left [expr {[tcl::mathfunc::min {*}[lmap box $largest {lindex $box 0}]] - $margin}]
set bottom [expr {[tcl::mathfunc::min {*}[lmap box $largest {lindex $box 1}]] - $margin}]
set right [expr {[tcl::mathfunc::max {*}[lmap box $largest {lindex $box 2}]] + $margin}]
set top [expr {[tcl::mathfunc::max {*}[lmap box $largest {lindex $box 3}]] + $margin}]
save_image -area [list $left $bottom $right $top] -resolution 0.05 $::env(RESULTS)/8_final_eco1.png
set die [$block getDieArea]
save_image -resolution 0.5 $::env(RESULTS)/8_final_eco0.png

set listing [open $::env(RESULTS)/8_final_eco.txt w]
puts $listing "window\t0\t[expr {[$die xMin] / $units}]\t[expr {[$die yMin] / $units}]\t[expr {[$die xMax] / $units}]\t[expr {[$die yMax] / $units}]\t0.5"
puts $listing "window\t1\t$left\t$bottom\t$right\t$top\t0.05"
foreach box $boxes {
  puts $listing "cell\t0\t[join $box \t]"
}
foreach box $largest {
  puts $listing "cell\t1\t[join $box \t]"
}
close $listing
exit

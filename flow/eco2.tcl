source flow/setup.tcl
read_db $::env(BASE)/8_final.odb
set block [ord::get_db_block]

# Spare gates, tie cells and tie nets are dont_touch in B0, so they are freed while the patch
# connects them and held again after it.
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_insts $inst
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}

source $results/7_patch.tcl

foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# The changed nets lose their old wiring, since their pins changed. Every other net keeps its
# wiring as B0 routed it.
set changed {}
set list [open $results/7_patch.json]
set text [read $list]
close $list
regexp {"nets_changed": \[([^\]]*)\]} $text -> names
foreach name [regexp -all -inline {"[^"]+"} $names] {
  set name [string trim $name \"]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}
set out [open $results/7_changed_nets.txt w]
puts $out [join $changed "\n"]
close $out
puts "changed nets: [llength $changed]"

write_db $results/7_patched.odb
write_def $results/7_patched.def

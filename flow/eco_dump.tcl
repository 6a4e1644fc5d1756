source flow/setup.tcl

# the released routed database, or the patched netlist linked alone
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design tpe_top
}

# ports, then every instance with signal pins and its connections
set block [ord::get_db_block]
set dump [open $::env(DUMP) w]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  puts $dump "port\t[$term getName]\t[$term getIoType]\t[$net getName]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK" && [$master getType] ne "CORE_TIEHIGH" && [$master getType] ne "CORE_TIELOW"} {
    continue
  }
  set location [$inst getLocation]
  puts $dump "inst\t[$inst getName]\t[$master getName]\t[lindex $location 0]\t[lindex $location 1]\t[$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $dump "pin\t[[$iterm getMTerm] getName]\t[$net getName]\t[$iterm getIoType]"
  }
}
close $dump

source flow/setup.tcl
read_db $::env(PLACED)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

source flow/$level/spare.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port of a register, and whether a clock gate lies on the way
proc clock_root {net} {
  set gated 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
    }
    set net NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return [list "" $gated]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# logic cells and their domains
# A register belongs to the clock port that its CLK traces back to. A combinational cell belongs to
# every domain whose registers or clock gate enables it feeds, the scan enable and chain pins aside.
set flops {}
set seeds {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [clock_root [[$inst findITerm CLK] getNet]] root gated
    if {$root in $spare_domains} {
      dict lappend flops $root [list $inst $gated]
    }
  } elseif {[string match ICG* $master]} {
    lassign [clock_root [[$inst findITerm CLK] getNet]] root gated
  } else {
    continue
  }
  if {$root ni $spare_domains} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      dict lappend seeds $root [$iterm getNet]
    }
  }
}
set cell_domains {}
dict for {domain nets} $seeds {
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm SI] ne "NULL" || [regexp {^(ICG|TIEHI|TIELO)} [$master getName]]} {
      continue
    }
    dict set cell_domains [$inst getName] $domain 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}

set cells [open $results/5_spare.cells w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $name]} {
    continue
  }
  set domains [list $main_domain]
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [clock_root [[$inst findITerm CLK] getNet]] root gated
    if {$root in $spare_domains} {
      set domains [list $root]
    }
  } elseif {[dict exists $cell_domains [$inst getName]]} {
    set domains [dict keys [dict get $cell_domains [$inst getName]]]
  }
  lassign [center $inst] x y
  foreach domain $domains {
    puts $cells [format "%s %s %.3f %.3f" [$inst getName] $domain [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $cells

exec $::env(PYTHON) flow/spare_plan.py $results/5_spare.cells --radius $cluster_radius \
  --margin $domain_margin --main-domain $main_domain --out $results/5_spare.clusters >@ stdout 2>@ stderr
set clusters {}
set chan [open $results/5_spare.clusters]
while {[gets $chan line] >= 0} {
  lappend clusters [dict create name [lindex $line 0] x_um [lindex $line 1] y_um [lindex $line 2] domains [lrange $line 3 end]]
}
close $chan

# clock of each domain's spare flops
# Top spare flops hang on the domain's port net as ungated leaves. Slice spare flops take the
# entry clock gate's output, the gated net with the most registers, so that they stop with the rest
# of the slice.
proc leaf_clock_net {domain} {
  if {!$::spare_flops_gated} {
    return [[$::block findBTerm $domain] getNet]
  }
  set best ""
  set most 0
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set count [llength [$net getITerms]]
    if {$count > $most && [lindex [clock_root [[$inst findITerm CLK] getNet]] 0] eq $domain} {
      set best $net
      set most $count
    }
  }
  return $best
}

# the chain port that a scan flop's chain reaches, through the buffers that repair put on it
proc chain_port {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend nets [[$inst findITerm QN] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  error "chain of [$flop getName] reaches no scan port"
}

# the scan input that a chain net feeds: the next flop's SI, or the chain's scan port
proc chain_sink {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  return ""
}

set tie_high [$db findMaster $spare_masters(tiehi)]
set tie_low [$db findMaster $spare_masters(tielo)]
set manifest {}
set used_neighbours {}
foreach cluster $clusters {
  set number [dict get $cluster name]
  set x [expr {round([dict get $cluster x_um] * $dbu)}]
  set y [expr {round([dict get $cluster y_um] * $dbu)}]

  # tie cells: one low tie for each group of spare inputs, one high tie for the flops' data
  set ties {}
  foreach kind {tielo tielo tiehi} index {0 1 0} {
    set inst [odb::dbInst_create $block [$db findMaster $spare_masters($kind)] "spare_${number}_${kind}_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "spare_${number}_${kind}_${index}_net"]
    $net setSigType SIGNAL
    [$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] connect $net
    dict set ties "$kind$index" $net
    lappend manifest [list $inst $kind "" "" ""]
  }

  # combinational spares, inputs tied low, outputs open
  set inputs 0
  foreach {kind count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $spare_masters($kind)] "spare_${number}_${kind}_$index"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties [expr {$inputs % 2 ? "tielo1" : "tielo0"}]]
          incr inputs
        }
      }
      lappend manifest [list $inst $kind "" "" ""]
    }
  }

  # spare flops of each domain, data tied, each after the nearest register of its domain in a chain
  foreach domain [dict get $cluster domains] {
    set kind [dict get $flop_kinds $domain]
    set clock_net [leaf_clock_net $domain]
    for {set index 0} {$index < $flops_per_domain} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $spare_masters(ff)] "spare_${number}_${kind}_$index"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm D] connect [dict get $ties tiehi0]
      [$inst findITerm CLK] connect $clock_net

      set nearest ""
      set best 1e30
      foreach entry [dict get $flops $domain] {
        lassign $entry flop gated
        if {[dict exists $used_neighbours [$flop getName]] || ![string match SDFH* [[$flop getMaster] getName]]} {
          continue
        }
        if {[chain_sink [[$flop findITerm QN] getNet]] eq ""} {
          continue
        }
        lassign [center $flop] fx fy
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $flop
        }
      }
      dict set used_neighbours [$nearest getName] 1
      [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
      set chain_net [[$nearest findITerm QN] getNet]
      set sink [chain_sink $chain_net]
      $sink disconnect
      [$inst findITerm SI] connect $chain_net
      set out [odb::dbNet_create $block "spare_${number}_${kind}_${index}_scan"]
      [$inst findITerm QN] connect $out
      $sink connect $out
      lappend manifest [list $inst $kind $domain [chain_port $inst] [$nearest getName]]
    }
  }
}

# supplies of the new cells
global_connect

# legal places beside each cluster's centre
# The spares are then fixed, so that the later stages' legalization leaves every spare where the
# manifest records it.
detailed_placement
check_placement -verbose
# Combinational spares, tie cells and tie nets are dont_touch. The flops stay free, because the
# clock tree builder stops on a dont_touch register.
foreach entry $manifest {
  lassign $entry inst kind
  $inst setPlacementStatus FIRM
  if {![string match ff_* $kind]} {
    $inst setDoNotTouch 1
  }
  if {$kind in {tiehi tielo}} {
    [[$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] getNet] setDoNotTouch 1
  }
}
estimate_parasitics -placement

# manifest for the spare check
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set out [open $results/5_spare.json w]
puts $out "\{\"level\": [json_string $level], \"limit_um\": $spare_limit_um,"
puts $out " \"clusters\": \["
set entries {}
foreach cluster $clusters {
  lappend entries [format "  {\"name\": %s, \"x_um\": %s, \"y_um\": %s, \"domains\": \[%s\]}" \
    [json_string [dict get $cluster name]] [dict get $cluster x_um] [dict get $cluster y_um] \
    [join [lmap domain [dict get $cluster domains] { json_string $domain }] ", "]]
}
puts $out "[join $entries ",\n"]\],"
puts $out " \"cells\": \["
set entries {}
foreach entry $manifest {
  lassign $entry inst kind domain chain previous
  set location [$inst getLocation]
  set orient [string map {R0 N MX FS MY FN R180 S} [$inst getOrient]]
  lappend entries [format "  {\"name\": %s, \"master\": %s, \"kind\": %s, \"x_um\": %.3f, \"y_um\": %.3f, \"orient\": %s, \"clock_net_root\": %s, \"chain\": %s, \"chain_prev\": %s}" \
    [json_string [$inst getName]] [json_string [[$inst getMaster] getName]] [json_string $kind] \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}] \
    [json_string $orient] [json_string $domain] [json_string $chain] [json_string $previous]]
}
puts $out "[join $entries ",\n"]\]\}"
close $out

# figures
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] && ![string match spare_* [$inst getName]]} {
    incr placed
  }
}
puts [format "spares: %d cells in %d clusters, %.2f%% of %d placed standard cells" \
  [llength $manifest] [llength $clusters] [expr {100.0 * [llength $manifest] / $placed}] $placed]
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v

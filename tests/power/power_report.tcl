foreach file $::env(POWER_LEF) {
  read_lef $file
}
foreach file $::env(POWER_LIBERTY) {
  read_liberty $file
}
foreach file $::env(POWER_NETLISTS) {
  read_verilog $file
}
# Each block stays an instance, so that the activity of its cells is found under its own scope.
link_design -hier $::env(POWER_TOP)

set SIGNOFF_MODE func
read_sdc $::env(POWER_SDC)

# parasitics
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_BLOCK_SPEF) ne ""} {
  foreach block $::env(POWER_BLOCKS) {
    read_spef -path $block $::env(POWER_BLOCK_SPEF)
  }
}
report_parasitic_annotation
puts "FIGURE nets [llength [get_nets -hierarchical *]]"

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_power -digits 6
report_activity_annotation

# activity in use
# A pin that the tool's propagation never reaches keeps no activity, whatever the file gives it.
# The tool never crosses a clock-to-output arc of a macro without a register model, so the read
# data of the SRAMs and the gates that take it are such pins. They are counted apart.
proc activity_origin {pin} {
  return [lindex [get_property $pin activity] 2]
}
set origins [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical]} {
    dict incr origins [activity_origin $pin]
  }
}
dict for {origin count} $origins {
  puts "FIGURE activity_${origin}_pins $count"
}

set cone [dict create]
set pending {}
foreach macro $::env(POWER_MACROS) {
  foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
    lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
while {[llength $pending] > 0} {
  set driver [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $cone [get_full_name $driver]] || [activity_origin $driver] ne "unknown"} {
    continue
  }
  dict set cone [get_full_name $driver] 1
  set net [get_nets -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  foreach load [sta::net_load_pins $net] {
    if {[activity_origin $load] eq "unknown" && ![dict exists $cone [get_full_name $load]]} {
      dict set cone [get_full_name $load] 1
      lappend pending {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    }
  }
}
puts "FIGURE macro_read_unknown_pins [dict size $cone]"

# clock periods
# The ungated tree takes its activity from these and not from the activity file.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts [format "CLOCK %s %s %.6e" [get_name $clock] [get_full_name $source] \
      [sta::time_ui_sta [get_property $clock period]]]
  }
}

# ungated clock tree
# The tree is followed from each clock port through buffers and inverters to its first sinks. A
# port's own net has no driving cell, so its switching is in no group of the report and is left out.
set scene [sta::cmd_scene]
set seen [dict create]
set parts [dict create tree {} gate {} flop {} other {}]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending [get_nets [get_full_name $source]]
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach pin [sta::net_load_pins $net] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set part tree
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pending [get_nets -of_objects $output]
      }
    } elseif {[regexp {^ICG} $master]} {
      set part gate
    } elseif {[regexp {^(SDF|DFF|ASYNC)} $master]} {
      set part flop
    } else {
      set part other
    }
    dict set parts $part [get_full_name $cell] $cell
  }
}

foreach part {tree gate flop other} {
  set internal 0.0
  set switching 0.0
  set leakage 0.0
  dict for {name cell} [dict get $parts $part] {
    lassign [sta::instance_power $cell $scene] cell_internal cell_switching cell_leakage
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage [expr {$leakage + $cell_leakage}]
  }
  puts "FIGURE ungated_${part}_cells [dict size [dict get $parts $part]]"
  puts [format "FIGURE ungated_${part}_internal_w %.6e" $internal]
  puts [format "FIGURE ungated_${part}_switching_w %.6e" $switching]
  puts [format "FIGURE ungated_${part}_leakage_w %.6e" $leakage]
}

set corner $::env(CORNER)
set flat $::env(FLAT)
set reports $flat/$corner
file mkdir $reports
set_thread_count $::env(THREADS)

# both netlists, linked flat from Liberty, one corner a session
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $flat/tpe_slice.v
read_verilog $flat/tpe_top.v
link_design tpe_top
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == tpe_slice" *] { get_full_name $cell }]]

# parasitics, every slice copy from the slice's own extraction
read_spef $flat/tpe_top.spef
foreach slice $slices {
  read_spef -path $slice $flat/tpe_slice.spef
}

# Port budgets count from the mean clock arrival at the top's registers, as in the top's own sessions,
# where the slices are blocks. The slices' clock entries are cut while the constraints are read, so
# that the mean leaves the slices' flops out, and are joined again before any timing.
set slice_clock_entries [get_pins -of_objects [get_nets [lmap slice $slices { string cat $slice /clk_core }]] \
  -filter "direction == input"]
set_disable_timing $slice_clock_entries
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set references {}
foreach clock [all_clocks] {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  dict set references [get_name $clock] [expr {$at < 0 ? "-" : [get_full_name [lindex $words $at+1]]}]
}
unset_disable_timing $slice_clock_entries

# The SRAMs have one timing view for every corner, so they get 10% here, as in the slice's constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

source flow/flat_clock.tcl

# registers and clock gates either side of each slice's edge
set top_registers {}
set top_gates {}
set slice_registers {}
set slice_ends {}
foreach cell [concat [all_registers] [get_cells -hierarchical -filter "is_clock_gate == 1" *]] {
  set owner [lindex [split [get_full_name $cell] /] 0]
  set gate [get_property $cell is_clock_gate]
  if {$owner in $slices} {
    dict lappend slice_ends $owner $cell
    if {!$gate} {
      dict lappend slice_registers $owner $cell
    }
  } elseif {$gate} {
    lappend top_gates $cell
  } else {
    lappend top_registers $cell
  }
}
set top_starts [concat $top_registers [all_inputs -no_clocks]]
set top_ends [concat $top_registers $top_gates [all_outputs]]

# A crossing path's boundary figure is its arrival at the first pin past the slice's edge, less
# the mean clock arrival at that slice's flops.
proc write_paths {stream kind scope paths count {slice ""}} {
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set boundary -
    if {$slice ne ""} {
      set inside [string match $slice/* [get_full_name [get_property $path startpoint]]]
      foreach point [get_property $path points] {
        if {[string match $slice/* [get_full_name [get_property $point pin]]] != $inside} {
          set boundary [format %.1f [expr {[get_property $point arrival] - [dict get $::slice_means $slice]}]]
          break
        }
      }
    }
    puts $stream [format "path %s %s %s %s %.1f %s" $kind $scope [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack] $boundary]
  }
}

set stream [open $reports/timing.rpt w]
with_output_to_variable units { report_units }
puts $stream [string trimright $units]
puts $stream "corner $corner"
puts $stream "slices $slices"
foreach clock [all_clocks] {
  set mode [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
  puts $stream "clock [get_name $clock] $mode [dict get $references [get_name $clock]]"
}
foreach side {max min} {
  with_output_to_variable text { report_worst_slack -$side -digits 1 }
  puts $stream [string trim $text]
  with_output_to_variable text { report_tns -$side -digits 1 }
  puts $stream [string trim $text]
}

# drivers without parasitics, other than outputs that drive nothing
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set counts {}
set listed {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} [string trim $line] -> count section]} {
    dict set counts $section $count
    dict set listed $section {}
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} [string trimright $line] -> name]} {
    dict lappend listed $section $name
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation gave a line that is not read here: $line"
  }
}
foreach section {unannotated {partially unannotated}} {
  if {![dict exists $counts $section]} {
    error "report_parasitic_annotation gave no count of $section drivers"
  }
  if {[llength [dict get $listed $section]] != [dict get $counts $section]} {
    error "report_parasitic_annotation counts [dict get $counts $section] $section drivers but lists [llength [dict get $listed $section]]"
  }
}
set unannotated {}
foreach name [dict get $listed unannotated] {
  set nets [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
set partial [dict get $listed {partially unannotated}]
puts $stream "unannotated drivers [llength $unannotated] [lrange $unannotated 0 9]"
puts $stream "partially annotated drivers [llength $partial] [lrange $partial 0 9]"

# worst paths, then the worst into and out of each slice
foreach {kind side} {setup max hold min} {
  write_paths $stream $kind all [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] 10
  foreach slice $slices {
    set ends [dict get $slice_ends $slice]
    set starts [dict get $slice_registers $slice]
    write_paths $stream $kind $slice.in \
      [find_timing_paths -path_delay $side -from $top_starts -to $ends -group_path_count 3 -sort_by_slack] 3 $slice
    write_paths $stream $kind $slice.out \
      [find_timing_paths -path_delay $side -from $starts -to $top_ends -group_path_count 3 -sort_by_slack] 3 $slice
  }
}
close $stream

# the worst paths in full
set all_slice_ends [concat {*}[dict values $slice_ends]]
set all_slice_registers [concat {*}[dict values $slice_registers]]
with_output_to_variable text {
  foreach side {max min} {
    report_checks -path_delay $side -fields {slew cap fanout} -digits 1
    report_checks -path_delay $side -from $top_starts -to $all_slice_ends -fields {slew cap fanout} -digits 1
    report_checks -path_delay $side -from $all_slice_registers -to $top_ends -fields {slew cap fanout} -digits 1
  }
}
set stream [open $reports/paths.rpt w]
puts $stream $text
close $stream

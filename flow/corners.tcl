# Slow and fast corners

# Load a stage with the slow and the fast Liberty, so that repairs see setup and hold at both.
# The SRAMs have a typical view only, which serves both corners under the SDC's wider derate; a
# hardened block brings a view of each corner.
proc load_corner_stage {name} {
  define_corners slow fast
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS) $::extra_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::env(FLOW_CELL_LIBS) $::env(FLOW_MACRO_LIBS) $::extra_libs] {
    read_liberty -corner slow $lib
  }
  set fast_libs $::extra_libs
  if {[info exists ::extra_fast_libs]} {
    set fast_libs $::extra_fast_libs
  }
  foreach lib [concat $::env(FLOW_FAST_CELL_LIBS) $::env(FLOW_MACRO_LIBS) $fast_libs] {
    read_liberty -corner fast $lib
  }
  read_db $::build/$name.odb
  read_constraints
  set_wire_values
  set_dont_use $::env(FLOW_DONT_USE)
  unset_dont_use $::keep_use
}

# Write setup and hold at each corner, and the clock's latency and skew
proc report_corner_timing {name} {
  set summary [open $::build/reports/$name.corners.rpt w]
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} > $::build/reports/$name.$corner.timing.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
      > $::build/reports/$name.$corner.hold.rpt
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set total [sta::total_negative_slack -max -corner $corner]
    puts $summary [format "%s setup_worst_slack_ps %.1f" $corner $setup]
    puts $summary [format "%s setup_tns_ps %.1f" $corner $total]
    puts $summary [format "%s hold_worst_slack_ps %.1f" $corner $hold]
    puts [format "timing %s, %s corner: setup %.1f ps, tns %.1f ps, hold %.1f ps" $name $corner $setup $total $hold]
  }
  close $summary
  report_clock_latency > $::build/reports/$name.latency.rpt
  report_clock_skew -setup >> $::build/reports/$name.latency.rpt
  report_clock_skew -hold >> $::build/reports/$name.latency.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/reports/$name.electrical.rpt
}

# Read a hardened block's internal clock latency, {min max} in ps, from its timing view of one corner
proc clock_block_latency {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set result {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"\)} $kind]
    if {![regexp $pattern $text -> values]} {
      flow_fail "clock: no ${kind}_clock_tree_path in $lib_file"
    }
    # Take the entry at a 40 ps clock slew, the fifth point of the table
    lappend result [lindex [split $values ,] 4]
  }
  return $result
}

# Report the clock arrival at the level's own registers and at each slice's clock pin, and the flat
# spread that the slices' internal latency gives, at the corner of the slice view named
proc clock_report_levels {name corner lib_file} {
  lassign [clock_block_latency $lib_file] inside_min inside_max
  set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set arrival [get_property $pin $property]
    if {$arrival ne "" && $arrival < 1e6} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set top_min [lindex $arrivals 0]
  set top_max [lindex $arrivals end]
  set report [open $::build/reports/$name.clock_levels.$corner.rpt w]
  puts $report [format "corner %s, slice internal latency %.1f to %.1f ps from %s" $corner $inside_min $inside_max $lib_file]
  puts $report [format "top registers %d: arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $count $top_min $top_max [expr {$sum / max(1, $count)}] [expr {$top_max - $top_min}]]
  set flat_min $top_min
  set flat_max $top_max
  set pin_max 0
  set slices {}
  # Take the slices by their master, since repair names some buffers after the slice they drive
  foreach cell [get_cells -filter "ref_name == fba_slice" u_slice_*] {
    lappend slices [get_full_name $cell]
  }
  if {[llength $slices] != 8} {
    flow_fail "found [llength $slices] slices, not 8"
  }
  foreach inst [lsort $slices] {
    set arrival [get_property [get_pins $inst/core_clk] $property]
    set pin_max [expr {max($pin_max, $arrival)}]
    set flat_min [expr {min($flat_min, $arrival + $inside_min)}]
    set flat_max [expr {max($flat_max, $arrival + $inside_max)}]
    puts $report [format "%s/core_clk arrival %.1f ps, its registers %.1f to %.1f ps" $inst $arrival \
      [expr {$arrival + $inside_min}] [expr {$arrival + $inside_max}]]
  }
  puts $report [format "slice pins: latest %.1f ps" $pin_max]
  puts $report [format "flat estimate: arrival %.1f to %.1f ps, skew %.1f ps" $flat_min $flat_max [expr {$flat_max - $flat_min}]]
  close $report
  puts [format "clock %s, %s corner: top %.1f to %.1f ps, slice pins up to %.1f ps, flat %.1f to %.1f ps (skew %.1f ps)" \
    $name $corner $top_min $top_max $pin_max $flat_min $flat_max [expr {$flat_max - $flat_min}]]
}

# Slow and fast corners

# Load a stage with the slow and the fast Liberty, so that repairs see setup and hold at both.
# The macros have a typical view only, which serves both corners under the SDC's wider derate.
proc load_corner_stage {name} {
  define_corners slow fast
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS) $::extra_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::env(FLOW_CELL_LIBS) $::env(FLOW_MACRO_LIBS) $::extra_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FLOW_FAST_CELL_LIBS) $::env(FLOW_MACRO_LIBS) $::extra_libs] {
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

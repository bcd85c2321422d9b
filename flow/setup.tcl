# Flow setup

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)

source $flow_dir/checks.tcl

# Level settings
source $flow_dir/$level/setup.tcl

# Tool settings that lie outside OpenROAD's own commands
if {[info exists ::env(FLOW_SETTINGS)] && [file exists $::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}

proc read_libraries {} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  foreach lef $::extra_lefs {
    read_lef $lef
  }
  foreach lib [concat $::env(FLOW_CELL_LIBS) $::env(FLOW_MACRO_LIBS) $::extra_libs] {
    read_liberty $lib
  }
}

# Read the mode's constraints with every query held to match something
proc read_constraints {} {
  strict_queries on
  read_sdc $::env(FLOW_SDC)
  strict_queries off
  check_constraint_matches

  # Derate cells and wires by 5% both ways for on-chip variation
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
}

proc load_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_constraints
  set_wire_values
  set_dont_use $::env(FLOW_DONT_USE)
  unset_dont_use $::keep_use
}

proc save_stage {name} {
  write_db $::build/$name.odb
  puts "saved $::build/$name.odb"
}

proc report_stage_timing {name} {
  set report $::build/reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set summary [open $::build/reports/$name.summary.rpt w]
  puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, $worst)}]]
  puts $summary [format "setup_tns_ps %.1f" $total]
  puts $summary [format "setup_worst_slack_ps %.1f" $worst]
  close $summary
  puts [format "timing %s: worst slack %.1f ps, tns %.1f ps" $name $worst $total]
  report_checks -path_delay max -group_path_count 1 -format end > $::build/reports/$name.groups.rpt
}

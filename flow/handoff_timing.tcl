# Timing sessions of the hand-off constraints

source [file join [file dirname [file normalize [info script]]] checks.tcl]

# Read the corner's Liberty, the LEFs and the finished level
proc handoff_read_level {} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
}

# Set the analysis that the sign-off times with
proc handoff_analysis {} {
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# Worst slack of each kind of check (setup, output_setup, recovery and so on) over every endpoint
proc handoff_worst_by_role {} {
  set worst {}
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set role [string map {{ } _} [$end check_role]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
        dict set worst $role $slack
      }
    }
  }
  if {![dict size $worst]} {
    flow_fail "hand-off constraints: no timed endpoint"
  }
  return $worst
}

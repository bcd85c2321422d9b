# Layout checks on a saved design

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_def $::env(FLOW_DEF)
puts "checking $::env(FLOW_DEF): $::env(FLOW_CHECKS)"

# Run the flow's own checks in the order that its stages run them
foreach check $::env(FLOW_CHECKS) {
  switch $check {
    constraints {
      read_constraints
    }
    unconstrained {
      check_unconstrained $build/reports/check_layout.unconstrained.rpt
    }
    macros {
      check_macros $macro_orientations
    }
    supplies {
      check_supplies $supply_nets
    }
    slvt {
      report_cell_counts check_layout
    }
    default {
      flow_fail "unknown check $check"
    }
  }
}
puts "layout checks passed: $::env(FLOW_CHECKS)"

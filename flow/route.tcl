# Routing stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

set ::clock_tree_built 1
load_corner_stage 7_cts

# Route globally on the level's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build/reports/8_route.congestion.rpt -verbose

# Read the constraints again on each new kind of wire, since the port delays count from the register
# nearest the mean clock arrival on those wires
estimate_parasitics -global_routing
read_constraints
report_corner_timing 8_route_global
if {[llength $extra_libs]} {
  clock_report_levels 8_route_global slow [lindex $extra_libs 0]
  clock_report_levels 8_route_global fast [lindex $extra_fast_libs 0]
}

# Repair on the routes' wires and route the repairs again
global_route -start_incremental
if {![info exists route_repair_design] || $route_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

# Repair setup once more where it still misses. A setup repair that costs hold slack while hold
# still misses is taken back, and after the hold repair that cost is gone.
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints
report_corner_timing 8_route_repaired
if {[llength $extra_libs]} {
  clock_report_levels 8_route_repaired slow [lindex $extra_libs 0]
}

# Keep the repaired global routes, and stop there where the level bounds the slack they must reach
if {[info exists route_least_slack]} {
  save_stage 8_route_global
  set slack [sta::worst_slack -max]
  if {$slack < $route_least_slack} {
    flow_fail [format "setup slack %.1f ps on global routes, under %.1f ps: not routed in detail" $slack $route_least_slack]
  }
}

# Route in detail
file delete -force $build/reports/8_route.drc.rpt
detailed_route -output_drc $build/reports/8_route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1

# Repair antennas, where the rules find any, and route the repairs
set antennas [check_antennas -report_file $build/reports/8_route.antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build/reports/8_route.drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $build/reports/8_route.antenna.rpt]
}
puts "route: $antennas antenna violations"

# Count what the router left
set markers 0
if {[file exists $build/reports/8_route.drc.rpt]} {
  set report [open $build/reports/8_route.drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "route: $markers router violations left"

# Save the routes before extraction, which drops the router's patches
check_supplies $supply_nets
report_cell_counts 8_route
save_stage 8_route

# Time on extracted wires; router markers that are left only warn here, and stand in the stage's report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints
report_corner_timing 8_route
if {[llength $extra_libs]} {
  clock_report_levels 8_route slow [lindex $extra_libs 0]
  clock_report_levels 8_route fast [lindex $extra_fast_libs 0]
}

# Mend what the extracted wires show
source $flow_dir/$level/eco.tcl

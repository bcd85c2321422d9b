# Global route stage

source [file join [file dirname [info script]] setup.tcl]

load_stage 6_detail_place

# Route on the level's layers. List the places that ask for more than detailed routing can fill,
# worst first, and accept overflow, so that the congestion report shows where it lies.
set_routing_layers -signal $signal_layers -clock $clock_layers
check_routability -allow_congestion -report_file $build/reports/7_global_route.crowded.rpt
global_route -congestion_report_file $build/reports/7_global_route.congestion.rpt -allow_congestion -verbose

# Time on the routes' wires
estimate_parasitics -global_routing
report_stage_timing 7_global_route
save_stage 7_global_route

# Global placement stage

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_scan
check_unconstrained $build/reports/5_global_place.unconstrained.rpt

# Place for wire length and timing, leaving room for routes
global_placement -timing_driven -routability_driven -density $place_density

# Where the level guides some registers to their places, place the rest again around them
source $flow_dir/$level/place.tcl
if {[llength [info procs place_guide_columns]]} {
  set guided [place_guide_columns]
  global_placement -timing_driven -routability_driven -density $place_density
  place_guide_release $guided
}

# Buffer for slew, capacitance and fanout, which gives scan_en its tree
estimate_parasitics -placement
repair_design
report_stage_timing 5_global_place_design

# Repair setup with a margin kept for the clock tree and the routes still to come
repair_timing -setup -setup_margin $setup_margin

report_stage_timing 5_global_place
report_cell_counts 5_global_place
write_verilog $build/5_global_place.v
save_stage 5_global_place

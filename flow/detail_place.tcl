# Detailed placement stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/write.tcl

load_stage 5_scan_stitch

# Legalize, then flip cells for shorter wires
detailed_placement
optimize_mirroring

# Win back what legalization cost on the late paths, then legalize the repairs
estimate_parasitics -placement
report_stage_timing 6_detail_place_legal
repair_timing -setup -setup_margin $setup_margin
detailed_placement
file delete -force $build/reports/6_detail_place.placement.rpt
check_placement -verbose -report_file_name $build/reports/6_detail_place.placement.rpt

check_macros $macro_orientations
check_supplies $supply_nets
estimate_parasitics -placement
report_stage_timing 6_detail_place
report_cell_counts 6_detail_place
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_detail_place.electrical.rpt

save_stage 6_detail_place
write_views 6_detail_place

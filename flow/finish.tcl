# Finishing stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/write.tcl

set ::clock_tree_built 1
load_corner_stage 8_route

# Fill the gaps in the rows, with fillers of both thresholds for the implant next to each cell
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
file delete -force $build/reports/9_finish.placement.rpt
check_placement -verbose -report_file_name $build/reports/9_finish.placement.rpt
check_supplies $supply_nets

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
save_stage 9_finish
write_views 9_finish

# Merge the cells' layouts, and the hardened partitions' own, into the GDS. The kit has no layout
# for either SRAM, so both stand as empty black boxes under their LEF names. Name each LEF by its
# full path, since the DEF reader looks for a relative one beside the DEF.
set lef_files {}
foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS) $extra_lefs] {
  lappend lef_files [file normalize $lef]
}
set gds_files [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
if {[info exists extra_gds]} {
  lappend gds_files {*}$extra_gds
}
exec klayout -zz -r $flow_dir/merge_gds.py \
  -rd def_file=$build/9_finish.def -rd out_file=$build/9_finish.gds \
  -rd tech_file=$platform/KLayout/asap7.lyt -rd lef_files=$lef_files -rd gds_files=$gds_files \
  -rd allow_empty=(fakeram|fakeregfile).* -rd top=$design >@ stdout 2>@ stderr

# Extract the final layout, write its parasitics and time it on them. Where the router left shorts,
# extraction refuses them; the parasitics then keep the faulty nets, and the route's report lists them.
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
if {[catch {extract_parasitics {*}$extract_options}]} {
  puts "finish: extraction found faults of the layout; kept with them, see 8_route.drc.rpt"
  extract_parasitics {*}$extract_options -allow_connection_faults
}
write_spef $build/9_finish.spef
read_spef $build/9_finish.spef
read_constraints
report_corner_timing 9_finish

# Record the register that the core clock's port budgets count from at this level, for flat timing
set reference [at_mean_arrival core_clk]
set reference_index [lsearch -exact $reference -reference_pin]
if {$reference_index < 0} {
  flow_fail "the core clock's port budgets count from no register: $reference"
}
set reference_file [open $build/reports/9_finish.port_reference.txt w]
puts $reference_file [get_full_name [lindex $reference [expr {$reference_index + 1}]]]
close $reference_file
puts "finish: port budgets count from [get_full_name [lindex $reference [expr {$reference_index + 1}]]]"

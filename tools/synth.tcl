# gatesyn synthesis script

# Settings from the make rule
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)

set_thread_count $threads

# Read the cell libraries first, since the first sets the units, then the macro views
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Keep cells that layout or scan cannot take
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(SYNTH_KEEP_USE)

# Name the sources, with one module a file in the RTL folder
set rtl_options [list -top $top -unit_per_file -library_dir $::env(SYNTH_RTL_DIR)]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Keep the synchronizers whole, so that their test bypass stays one cell that case analysis can cut
foreach module $::env(SYNTH_KEEP_MODULES) {
  set_keep_hierarchy $module
}

# Keep every register of the text, stored as written, for the register check and the proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs $::env(SYNTH_RESETS)

# List the synchronizer instances, whose flops stay off the scan chains
set exclude [open $out_dir/scan_exclude.txt w]
foreach instance [get_cells -hierarchical -quiet -filter "ref_name == fba_reset_sync"] {
  puts $exclude [get_full_name $instance]
}
close $exclude

# Read the mode's constraints; the helper of the sign-off command lies outside the project
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build for the clock and keep the stages for the equivalence checker
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and the reports
write_netlist -flat -paths $out_dir/netlist.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 4 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record $out_dir/registers.tsv

# Count cells by kind and threshold voltage
set counts [dict create all 0 macros 0 registers 0 slvt 0]
set standard_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts all
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  set standard_area [expr {$standard_area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts slvt
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts registers
  }
}
set standard [expr {[dict get $counts all] - [dict get $counts macros]}]
set summary [open $out_dir/summary.txt w]
puts $summary "cells [dict get $counts all]"
puts $summary "standard_cells $standard"
puts $summary "macros [dict get $counts macros]"
puts $summary "flops [dict get $counts registers]"
puts $summary "slvt_cells [dict get $counts slvt]"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, $standard)}]]
puts $summary [format "standard_cell_area_um2 %.1f" $standard_area]
close $summary

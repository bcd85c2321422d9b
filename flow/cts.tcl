# Clock tree stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

load_corner_stage 6_detail_place
source $flow_dir/$level/clock.tcl

# Buffer every port, so that no port meets logic directly. buffer_ports leaves out inputs under case
# analysis, so scan_en gets its buffer by hand.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port -net_name scan_en_port

# Delay the reset pins' nets where the level asks for it, with buffers that the repairs keep
if {[info exists reset_delay_ports]} {
  set block [ord::get_db_block]
  foreach port $reset_delay_ports {
    set load [lindex [[[$block findBTerm $port] getNet] getITerms] 0]
    set net [[[$load getInst] findITerm Y] getNet]
    for {set stage 0} {$stage < $reset_delay_stages} {incr stage} {
      insert_buffer -buffer_cell $reset_delay_cell -net [$net getName] -buffer_name ${port}_delay \
        -net_name ${port}_delay
    }
  }
  set delay_buffers {}
  foreach inst [$block getInsts] {
    foreach port $reset_delay_ports {
      if {[string match ${port}_delay* [$inst getName]]} {
        lappend delay_buffers [$inst getName]
      }
    }
  }
  if {[llength $delay_buffers] != [llength $reset_delay_ports] * $reset_delay_stages} {
    flow_fail "[llength $delay_buffers] reset delay buffers found after inserting $reset_delay_stages for each of $reset_delay_ports"
  }
  set_dont_touch [get_cells $delay_buffers]
  puts "resets: $reset_delay_stages delay buffers after the buffer of each of $reset_delay_ports"
}

detailed_placement

# Build the register tree, without the SRAMs where the level takes them off it
set held {}
if {[llength [info procs clock_detach_macros]]} {
  set held [clock_detach_macros]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
if {[llength $held]} {
  clock_attach_macros $held $clock_macro_buffer
}
# Let the level adjust the built tree's nets before the timing repair
if {[llength [info procs clock_after_tree]]} {
  clock_after_tree
}

# Read the constraints again on the built tree and its wires, so that the port delays count from the
# register nearest the mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_corner_timing 7_cts_tree
if {[llength $extra_libs]} {
  clock_report_levels 7_cts_tree slow [lindex $extra_libs 0]
}

# Repair setup, then hold at both corners with a margin for the routes and the top's flat timing
repair_timing -setup -setup_margin $setup_margin
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
file delete -force $build/reports/7_cts.placement.rpt
check_placement -verbose -report_file_name $build/reports/7_cts.placement.rpt

check_supplies $supply_nets
estimate_parasitics -placement
report_corner_timing 7_cts
if {[llength $extra_libs]} {
  clock_report_levels 7_cts slow [lindex $extra_libs 0]
  clock_report_levels 7_cts fast [lindex $extra_fast_libs 0]
}
report_cell_counts 7_cts
save_stage 7_cts

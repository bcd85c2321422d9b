# Power grid stage

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the level
source $flow_dir/$level/pdn.tcl
pdngen

check_supplies $supply_nets floorplan
if {[llength [info procs report_feed]] > 0} {
  report_feed
}
save_stage 3_pdn

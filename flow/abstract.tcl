# Abstract of a placed level

source [file join [file dirname [info script]] setup.tcl]

# Write the views of one corner in this session; a second corner needs a session of its own, or
# each view takes the clock-to-output of the slowest corner loaded
set corner $::env(FLOW_CORNER)
puts "abstract of $design at the $corner corner"

read_libraries
read_db $build/6_detail_place.odb

# Copy the constraints without their driving cells. The timing model would count an input's driver
# into every arc, and the top drives the pins with its own cells.
file mkdir $build/abstract
set view_sdc $build/abstract/$design.$corner.sdc
set source [open $::env(FLOW_SDC)]
set copy [open $view_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
  puts "note: $::env(FLOW_SDC) sets no driving cell"
}
puts "abstract constraints: $view_sdc, without $dropped set_driving_cell lines"

strict_queries on
read_sdc $view_sdc
strict_queries off
check_constraint_matches
set_wire_values
estimate_parasitics -placement

# Block every layer that the level uses, once, and time it from its placed netlist
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
write_timing_model -library_name ${design}_${corner} $build/abstract/$design.$corner.lib
puts "wrote the $corner abstract of $design from its placed database"

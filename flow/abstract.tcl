# Abstract of a placed level

source [file join [file dirname [info script]] setup.tcl]

# Write the views of one corner in this session; a second corner needs a session of its own, or
# each view takes the clock-to-output of the slowest corner loaded
set corner $::env(FLOW_CORNER)
puts "abstract of $design at the $corner corner"

# Read the placed database, or the stage and folder that the caller names
set stage 6_detail_place
if {[info exists ::env(FLOW_ABSTRACT_STAGE)]} {
  set stage $::env(FLOW_ABSTRACT_STAGE)
}
set views $build/abstract
if {[info exists ::env(FLOW_ABSTRACT_DIR)]} {
  set views $::env(FLOW_ABSTRACT_DIR)
}
read_libraries
read_db $build/$stage.odb

# Copy the constraints without their driving cells. The timing model would count an input's driver
# into every arc, and the top drives the pins with its own cells.
file mkdir $views
set view_sdc $views/$design.$corner.sdc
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

# Time a routed stage on its extracted wires, and read the constraints after them, since the port
# delays count from the register nearest the mean clock arrival on those wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set_wire_values
if {$routed} {
  set ::clock_tree_built 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
strict_queries on
read_sdc $view_sdc
strict_queries off
check_constraint_matches
if {!$routed} {
  estimate_parasitics -placement
}

# Block every layer that the level uses, once, and time it from its placed netlist
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_${corner} $views/$design.$corner.lib
puts "wrote the $corner abstract of $design from $stage"

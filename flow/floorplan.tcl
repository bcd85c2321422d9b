# Floorplan stage

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints
set_wire_values

# Hold the netlist and its constraints to time every endpoint
check_unconstrained $build/reports/2_floorplan.unconstrained.rpt

# Count the flops at the size of their scan twins, which replace them before placement
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
      set master [$db findMaster SDFHx${size}_$suffix]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# Snap a length in microns down to a pitch in microns
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Report the rows' area and the share that the cells will take once scan is in
proc report_floorplan_area {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set die [$block getDieArea]
  set cells [scan_cell_area]
  set report [open $::build/reports/2_floorplan.area.rpt w]
  foreach {name value} [list \
    die_width_um [ord::dbu_to_microns [$die dx]] \
    die_height_um [ord::dbu_to_microns [$die dy]] \
    row_area_um2 $row_area \
    cell_area_with_scan_um2 $cells \
    utilization_pct [expr {100.0 * $cells / $row_area}]] {
    puts $report [format "%-24s %10.2f" $name $value]
    puts [format "%-24s %10.2f" $name $value]
  }
  close $report
}

# Outline, macros and pins of the level
source $flow_dir/$level/floorplan.tcl

floorplan_outline
source $platform/openRoad/make_tracks.tcl
floorplan_macros
check_macros $macro_orientations

# Cut rows around the macros, which keeps the halo free of cells, and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Clear the level's plain channels, where it has any
if {[llength [info procs floorplan_channels]] > 0} {
  floorplan_channels
}

floorplan_pins

set_routing_layers -signal $signal_layers -clock $clock_layers
report_floorplan_area
save_stage 2_floorplan

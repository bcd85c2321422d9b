# Buffer moved into a column gap

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS) $::env(SLICE_LEF)] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Find the gap between u_slice_1 and the next south slice to its east
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fba_slice" && [[$inst getBBox] yMin] < [[$block getDieArea] yMax] / 2} {
    lappend south [list [[$inst getBBox] xMin] $inst]
  }
}
set south [lsort -integer -index 0 $south]
set west_box [[lindex $south 1 1] getBBox]
set east_box [[lindex $south 2 1] getBBox]

# Move the first buffer of the netlist so that its west edge lies 2 um inside the gap, at the row's middle
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    break
  }
}
set x [expr {[$west_box xMax] + [ord::microns_to_dbu 2.0]}]
set y [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
set y [expr {$y - $y % [[$inst getMaster] getHeight]}]
$inst setLocation $x $y
puts "moved [$inst getName] ([[$inst getMaster] getName]) to x [ord::dbu_to_microns $x] um, y [ord::dbu_to_microns $y] um, between x [ord::dbu_to_microns [$west_box xMax]] and [ord::dbu_to_microns [$east_box xMin]] um"
write_def $::env(BAD_DEF)

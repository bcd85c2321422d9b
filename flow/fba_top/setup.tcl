# Top settings

set design fba_top
set extra_lefs [list $::env(FLOW_BUILD)/../fba_slice/abstract/fba_slice.lef]
set extra_libs [list $::env(FLOW_BUILD)/../fba_slice/abstract/fba_slice.slow.lib]
set keep_use ICGx1_ASAP7_75t_L

# Floorplan: the slice array with the spine between its rows, the clock controller and AXI4-Lite
# slave in the west column, the AXI masters and read return in the east column
set west_column 30.0
set east_column 60.0
set column_gap 12.0
set spine 70.0
set edge_margin 5.0
set macro_halo 1.0
set macro_orientations {R0 MX}

# Rows, taps and supplies
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20
set supply_nets {VDD VSS}

# Routing layers; M8 and M9 carry the grid
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Placement; the setup margin is kept in hand for the clock tree and routes, in ps
set setup_margin 20
set place_density 0.55

# Scan chains, stitched after global placement; the stages up to it still see the placeholder loops
set scan_stitched 1
if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) in {floorplan pdn scan global_place}} {
  set scan_stitched 0
}

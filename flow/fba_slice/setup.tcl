# Slice settings

set design fba_slice
set extra_lefs {}
set extra_libs {}
set keep_use ICGx1_ASAP7_75t_L

# Floorplan
set utilization 0.54
set macro_halo 2.0
set pin_band 8.1
set pin_layers {M3 M5}
set macro_orientations {R0 MY}

# Rows, taps and supplies
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20
set supply_nets {VDD VSS}

# Routing layers; M1 holds the rails and the cells' pins
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Placement; the setup margin is kept in hand for the clock tree and routes, in ps
set setup_margin 20
set place_density 0.62

# Scan chains, stitched after global placement; the stages up to it still see the placeholder loops
set scan_stitched 1
if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) in {floorplan pdn scan global_place}} {
  set scan_stitched 0
}

# Slice settings

set design fba_slice
set extra_lefs {}
set extra_libs {}
set keep_use ICGx1_ASAP7_75t_L

# Floorplan. The outline must stay within the goal of 8,100 um2: release 1.2's cells took it to
# 8,117.8 um2 at 54% utilization.
set utilization 0.545
set macro_halo 2.0
set pin_band 8.1
set pin_layers {M3 M5}
set macro_orientations {R0 MY}

# Move the first buffer SRAM of a back-to-back pair this much further west before it is snapped to
# the sites. Snapped alone it stood 0.01 um from the second, under the spacing of their M1 to M3
# obstructions.
set macro_spacing 0.036

# Power grid, read by the grid and by the pin placement. The M5 and M6 straps come in pairs, VSS
# then VDD, the first strap of each pair centred at the offset from the slice's west or south edge.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set strap_offset 0.3
set supply_pin_width 0.288
set supply_pin_spacing 0.096
set supply_pin_pitch 5.4
set supply_pin_offset 0.513

# Denser and wider M5 straps over each SRAM, counted from its west edge, to reach more of its M4
# supply bars
set sram_strap_width 0.216
set sram_strap_pitch 1.62
set sram_strap_offset 0.5

# Spine-edge pins keep this clearance from each M5 strap pair and its via stack to the edge rail
set strap_clearance 0.15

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

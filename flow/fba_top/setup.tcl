# Top settings

set design fba_top
set keep_use ICGx1_ASAP7_75t_L

# Views of the routed slice: its LEF, and a timing view for each corner
set slice_views $::env(FLOW_BUILD)/../fba_slice/views
set extra_lefs [list $slice_views/fba_slice.lef]
set extra_libs [list $slice_views/fba_slice.slow.lib]
set extra_fast_libs [list $slice_views/fba_slice.fast.lib]
set extra_gds [list $::env(FLOW_BUILD)/../fba_slice/9_finish.gds]

# Floorplan: the slice array with the spine between its rows, the clock controller and AXI4-Lite
# slave in the west column, the AXI masters and read return in the east column
set west_column 30.0
set east_column 95.0
set column_gap 12.0
# The spine is 70 um, from its track count: about 1,540 east-west wires cross it between columns 0
# and 1, which at 60% use of M4 and M6 need about 70 um. The east column takes the rest of a die of
# about 2:1 within the die-area goal, and holds the AXI write queues.
set spine 70.0
set edge_margin 5.0
set macro_halo 1.0
set macro_orientations {R0 MX}

# Power grid, read by the grid and by the pin placement: width, spacing, pitch and offset of each
# strap layer, in pairs of VSS then VDD, the first strap of each pair centred at the offset from the
# die's west or south edge. M5 and M7 run north to south and reach the north and south edges, M6 runs
# east to west and reaches the east edge.
set straps {
  M5 {0.12 0.072 5.4 0.3}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 0.544 5.4 2.0}
}

# Pins keep this clearance from each strap pair and its via stacks
set strap_clearance 0.15

# Pin layers of the north and south edges and of the east and west edges. A pin exclusion holds
# for every layer of its edge, so each strap layer that an edge's pins use takes its pairs from the
# whole edge. The north and south pins stand on M5 alone, which leaves the M5 pairs (about 12% of
# the edge) where M5 and M7 together took about 29%.
set pin_ver_layers {M5}
set pin_hor_layers {M4 M6}

# Rows, taps and supplies
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20
set supply_nets {VDD VSS}

# Routing layers; M8 and M9 carry the grid
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Route in detail only from global routes whose repaired setup slack reaches this, in ps; a worse
# miss is mended at the placement or the RTL first
set route_least_slack -30

# Leave out the slew and length repair on global routes. On the top it took some 8,400 nets for
# long wires and put 36,000 buffers on them, which cost 300 ps of setup slack that the timing repair
# after it could not win back.
set route_repair_design 0

# Placement; the setup margin is kept in hand for the clock tree and routes, in ps
set setup_margin 20
set place_density 0.55

# Scan chains, stitched after global placement; the stages up to it still see the placeholder loops
set scan_stitched 1
if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) in {floorplan pdn scan global_place}} {
  set scan_stitched 0
}

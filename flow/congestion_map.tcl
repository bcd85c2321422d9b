# Congestion map of a placed level

source [file join [file dirname [info script]] $::env(FLOW_LEVEL) setup.tcl]

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $::env(FLOW_BUILD)/6_detail_place.def

# Route the placement again in OpenROAD itself, since the picture reads the router's own grid.
# This takes several minutes at the top and is kept out of CI.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion

save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} $::env(FLOW_IMAGE)
puts "saved $::env(FLOW_IMAGE)"

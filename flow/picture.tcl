# Picture of a placed level

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
if {$::env(FLOW_LEVEL) eq "fba_top"} {
  read_lef $::env(FLOW_BUILD)/../fba_slice/abstract/fba_slice.lef
}
read_def $::env(FLOW_BUILD)/6_detail_place.def

# Show cells, macros and pins without the supply straps
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
puts "saved $::env(FLOW_IMAGE)"

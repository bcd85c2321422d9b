# Picture of a placed or routed level

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
# The stage to draw, and for the top the slice's LEF that it was built on
set stage 6_detail_place
if {[info exists ::env(FLOW_PICTURE_STAGE)]} {
  set stage $::env(FLOW_PICTURE_STAGE)
}
if {$::env(FLOW_LEVEL) eq "fba_top"} {
  set slice_lef $::env(FLOW_BUILD)/../fba_slice/abstract/fba_slice.lef
  if {$stage ne "6_detail_place"} {
    set slice_lef $::env(FLOW_BUILD)/../fba_slice/views/fba_slice.lef
  }
  read_lef $slice_lef
}
read_def $::env(FLOW_BUILD)/$stage.def

# Show cells, macros and pins without the supply straps, small enough for the documents
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# Draw the top's cells as a density map, since one by one they are too small to see at this size
if {$::env(FLOW_LEVEL) eq "fba_top"} {
  set width 560
  lappend options -display_option {{Heat Maps/Placement Density} true}
} else {
  set width 372
}
save_image -width $width {*}$options $::env(FLOW_IMAGE)
puts "saved $::env(FLOW_IMAGE), $width pixels wide"

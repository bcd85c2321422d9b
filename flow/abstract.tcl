# Abstract of a placed level

source [file join [file dirname [info script]] setup.tcl]

load_stage 6_detail_place
estimate_parasitics -placement

# Block every layer that the level uses, and time it from its placed netlist
file mkdir $build/abstract
write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
write_timing_model -library_name ${design}_placed $build/abstract/$design.lib
puts "wrote the abstract of $design from its placed database"

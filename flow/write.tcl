# Layout views

# Write a stage as DEF and netlist beside its database
proc write_views {name} {
  write_def $::build/$name.def
  write_verilog $::build/$name.v
  puts "wrote $::build/$name.def and $::build/$name.v"
}

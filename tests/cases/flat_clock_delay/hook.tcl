# Late clock into one slice

# Hold the buffer that drives u_slice_7's clock pin at 250 ps, some 230 ps over its own delay at the
# slow corner, so that every register and SRAM of that slice is clocked far later than the rest
set slice_clock_net [get_nets -of_objects [get_pins u_slice_7/core_clk]]
set clock_driver [get_pins -of_objects $slice_clock_net -filter "direction == output"]
if {[llength $clock_driver] != 1} {
  flow_fail "flat hook: u_slice_7/core_clk has [llength $clock_driver] drivers"
}
set clock_buffer_input [get_pins -of_objects [get_cells -of_objects $clock_driver] -filter "direction == input"]
set_assigned_delay -cell -from $clock_buffer_input -to $clock_driver 250
puts "flat hook: [get_full_name $clock_buffer_input] to [get_full_name $clock_driver] held at 250 ps"

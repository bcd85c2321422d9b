# Allocator top, scan shift

# Core clock at the shift rate
create_clock -name core_clk -period 5000 [get_ports core_clk]

# AXI4-Lite clock
# Find the clock controller's gate by name, so that a flat or a hierarchical netlist serves.
set lite_gate_output [get_pins -hierarchical -filter "full_name =~ *u_lite_clock_gate*" */GCLK]
# Define lite_clk at the gate output. scan_en holds the gate open, so the lite flops shift on every core edge.
create_generated_clock -name lite_clk -source [get_ports core_clk] -divide_by 1 $lite_gate_output

# Forwarded AXI4-Lite clock
create_generated_clock -name lite_clk_out -source $lite_gate_output -master_clock lite_clk -divide_by 1 [get_ports lite_clk_out]

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Slice SRAMs
# Derate the slices' SRAMs twice as much, as the slice's own constraints do, since the kit gives them a
# typical view only. The top holds no SRAM, so this changes nothing at the top alone and binds where the
# top is timed with the slices' netlists.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Test inputs
# Hold scan shift on: every scan flop takes its chain input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, as through the whole scan test, so the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 200 [current_design]

# Reference for the core-clock ports
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Scan pins
# The tester drives and samples every pin on the shift clock and keeps 40% of the period outside.
set tester_share 2000
set_input_delay {*}$core_outside -max $tester_share [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $tester_share [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Writer, reader and fabric ports
set core_inputs [get_ports {wr0_* wr1_* rd0_* rd1_* m0_axi_* m1_axi_*} -filter "direction == input"]
set core_outputs [get_ports {wr0_* wr1_* rd0_* rd1_* m0_axi_* m1_axi_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max $tester_share $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_share $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite port, timed at the forwarded clock's pin
set config_inputs [get_ports cfg_* -filter "direction == input"]
set config_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay -clock lite_clk_out -max $tester_share $config_inputs
set_input_delay -clock lite_clk_out -min 0 $config_inputs
set_output_delay -clock lite_clk_out -max $tester_share $config_outputs
set_output_delay -clock lite_clk_out -min 0 $config_outputs

# Reset pins
# Time the resets like the other pins: test mode routes them past the synchronizers to every synchronous reset,
# and the tester changes them on the shift clock.
set reset_inputs [get_ports {core_rst_n lite_rst_n}]
set_input_delay {*}$core_outside -max $tester_share $reset_inputs
set_input_delay {*}$core_outside -min 0 $reset_inputs

# Allocator top, functional mode

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]

# AXI4-Lite clock
# Find the clock controller's gate by name, so that a flat or a hierarchical netlist serves.
set lite_gate_output [get_pins -hierarchical -filter "full_name =~ *u_lite_clock_gate*" */GCLK]
# Define lite_clk at the gate output. The gate passes one core pulse in two, so the clock keeps the core
# clock's high phase over a doubled period.
create_generated_clock -name lite_clk -source [get_ports core_clk] -edges {1 2 5} $lite_gate_output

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
# Hold scan shift off: the clock gates then follow their enables and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Hold the reset bypass off, so both resets pass through their synchronizers as in operation.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 200 [current_design]

# Reference for the core-clock ports
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Writer ports
set writer_inputs [get_ports {wr0_* wr1_*} -filter "direction == input"]
set writer_outputs [get_ports {wr0_* wr1_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 450 $writer_inputs
set_input_delay {*}$core_outside -min 0 $writer_inputs
set_output_delay {*}$core_outside -max 450 $writer_outputs
set_output_delay {*}$core_outside -min 0 $writer_outputs

# Reader ports
set reader_inputs [get_ports {rd0_* rd1_*} -filter "direction == input"]
set reader_outputs [get_ports {rd0_* rd1_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 380 $reader_inputs
set_input_delay {*}$core_outside -min 0 $reader_inputs
set_output_delay {*}$core_outside -max 380 $reader_outputs
set_output_delay {*}$core_outside -min 0 $reader_outputs

# Fabric masters
set fabric_inputs [get_ports {m0_axi_* m1_axi_*} -filter "direction == input"]
set fabric_outputs [get_ports {m0_axi_* m1_axi_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 320 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 320 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# Scan pins
# The chains are idle here, but their end flops still check the pins, so give them the writers' share.
set_input_delay {*}$core_outside -max 450 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 450 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
# No receiver samples scan_out while scan_en is low: it only shows the last chain flop's functional
# state, and the shift mode times the chains at 5 ns. The far slices' chain ends lie 500 um from
# these pins, which the functional output budget cannot cover.
set_false_path -to [get_ports scan_out*]

# AXI4-Lite port, timed at the forwarded clock's pin
set config_inputs [get_ports cfg_* -filter "direction == input"]
set config_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay -clock lite_clk_out -max 800 $config_inputs
set_input_delay -clock lite_clk_out -min 0 $config_inputs
set_output_delay -clock lite_clk_out -max 800 $config_outputs
set_output_delay -clock lite_clk_out -min 0 $config_outputs

# Asynchronous resets
# Bound each reset pin to one core period. The pins have no clock and reach only the synchronizers' clear pins,
# so the bound holds the wire from the southwest corner short.
set_max_delay -ignore_clock_latency 909 -from [get_ports {core_rst_n lite_rst_n}]
# Drop the reset pins' hold check, since the synchronizers retime the release.
set_false_path -hold -from [get_ports {core_rst_n lite_rst_n}]

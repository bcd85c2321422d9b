# Slice partition, functional mode

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs twice as much, since the kit gives them a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Test inputs
# Hold scan shift off: the clock gates then follow their enables and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Nothing in the slice reads test_mode, so it takes the plain input budget below rather than a case analysis.

# Port drive and load
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 4 $data_outputs
set_max_transition 200 [current_design]

# Drive the clock pin too, except where TIMING_VIEW is set: a timing view would count the driver into every
# arc, while the top's own tree drives this pin.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
}

# Reference for the ports
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Port budgets
# Leave 60% of the cycle (546 ps) to the top on both sides. Every slice port is registered next to its pin,
# while the top's column stages reach the slice across the spine and drive a north and a south slice at once.
set top_share 546
set_input_delay {*}$core_outside -max $top_share $data_inputs
set_input_delay {*}$core_outside -min 0 $data_inputs
set_output_delay {*}$core_outside -max $top_share $data_outputs
set_output_delay {*}$core_outside -min 0 $data_outputs

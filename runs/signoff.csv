name,figure,value
fba_slice,bench_entry_loop_cycles,173
fba_slice,bench_lane_wait_cycles,67
fba_slice,bench_lookup_latency_cycles,9
fba_slice,bench_lookup_rate_pct,100
fba_slice,bench_write_rate_pct,100
fba_slice,cell_area_um2,3389.91
fba_slice,core_area_um2,8078.87
fba_slice,die_area_um2,8078.87
fba_slice,excepted_endpoints,0
fba_slice,exceptions,2
fba_slice,hold_slack_ns,0.00807
fba_slice,period_ns,0.909
fba_slice,power_mw,57.5193
fba_slice,setup_slack_ns,0.058519
fba_slice,synth_cells,14706
fba_slice,timed_endpoints,20390
fba_slice,wire_length_um,138728
fba_top,bench_entry_loop_cycles,173
fba_top,bench_lane_wait_cycles,67
fba_top,bench_lookup_latency_cycles,9
fba_top,bench_lookup_rate_pct,100
fba_top,bench_write_rate_pct,100
fba_top,cell_area_um2,14758.3
fba_top,core_area_um2,135463
fba_top,die_area_um2,135463
fba_top,excepted_endpoints,24
fba_top,exceptions,7
fba_top,hold_slack_ns,0.007371
fba_top,max_delays_ns,0.909
fba_top,period_ns,0.909
fba_top,power_mw,498.488
fba_top,setup_slack_ns,0.031182
fba_top,synth_cells,49450
fba_top,timed_endpoints,83192
fba_top,wire_length_um,1.34478e+06

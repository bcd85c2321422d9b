name,figure,value
fba_slice,bench_entry_loop_cycles,173
fba_slice,bench_lane_wait_cycles,67
fba_slice,bench_lookup_latency_cycles,9
fba_slice,bench_lookup_rate_pct,100
fba_slice,bench_lookups_taken_header_held,20
fba_slice,bench_write_rate_pct,100
fba_slice,cell_area_um2,3436.81
fba_slice,core_area_um2,8069.13
fba_slice,die_area_um2,8069.13
fba_slice,excepted_endpoints,0
fba_slice,exceptions,2
fba_slice,hold_slack_ns,0.008925
fba_slice,period_ns,0.909
fba_slice,power_mw,57.4706
fba_slice,setup_slack_ns,0.065726
fba_slice,synth_cells,14934
fba_slice,timed_endpoints,20438
fba_slice,wire_length_um,140301
fba_top,bench_entry_loop_cycles,173
fba_top,bench_lane_wait_cycles,67
fba_top,bench_lookup_latency_behind_commits_cycles,13
fba_top,bench_lookup_latency_cycles,9
fba_top,bench_lookup_latency_free_cycles,7
fba_top,bench_lookup_rate_behind_commits_pct,100
fba_top,bench_lookup_rate_pct,100
fba_top,bench_lookups_taken_header_held,20
fba_top,bench_order_places_max,12
fba_top,bench_ready_duty_lost_cycles,0
fba_top,bench_write_rate_pct,100
fba_top,cell_area_um2,14650.7
fba_top,core_area_um2,135350
fba_top,die_area_um2,135350
fba_top,excepted_endpoints,22
fba_top,exceptions,7
fba_top,hold_slack_ns,0.00979
fba_top,max_delays_ns,0.909
fba_top,period_ns,0.909
fba_top,power_mw,492
fba_top,setup_slack_ns,0.007781
fba_top,synth_cells,49472
fba_top,timed_endpoints,83319
fba_top,wire_length_um,1.35176e+06

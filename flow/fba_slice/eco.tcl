# Slice ECO on the routed design

# Repair setup and hold where either misses at a corner on extracted wires, then place and route the
# repair cells alone and save the stage again
set missed 0
foreach corner {slow fast} {
  if {[sta::worst_slack -min -corner $corner] < 0 || [sta::worst_slack -max -corner $corner] < 0} {
    set missed 1
  }
}
if {$missed} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0 -max_buffer_percent 40
  detailed_placement
  global_route -end_incremental
  file delete -force $build/reports/8_route.drc.rpt
  detailed_route -output_drc $build/reports/8_route.drc.rpt -droute_end_iter 64 -verbose 1
  report_cell_counts 8_route
  save_stage 8_route
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  read_constraints
  report_corner_timing 8_route
} else {
  puts "eco: setup and hold met at both corners on extracted wires, nothing to repair"
}

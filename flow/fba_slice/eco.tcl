# Slice ECO on the routed design

# Repair slew and capacitance on extracted wires with the test inputs free of their case analysis, as
# mode shift times them, and give each buffer that still drives a pin over its slew limit the
# six-fold drive. Release 1.2's first build ended with scan_en's tree behind one BUFx2 that drove 15
# loads at 280 ps in mode shift, which mode func, holding scan_en constant, never timed.
unset_case_analysis [get_ports {scan_en test_mode}]
set faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
read_constraints
puts "eco: $faults pins or nets over their slew or capacitance limits with the test inputs free"
if {$faults > 0} {
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  read_constraints
  set slew_buffers [slew_buffers]
  puts "eco: [llength $slew_buffers] buffers still drive pins over the slew limit: [lmap inst [lrange $slew_buffers 0 9] {$inst getName}]"
  foreach inst $slew_buffers {
    replace_cell [$inst getName] BUFx6f_ASAP7_75t_L
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  file delete -force $build/reports/8_route.drc.rpt
  detailed_route -output_drc $build/reports/8_route.drc.rpt -droute_end_iter 64 -verbose 1
  report_cell_counts 8_route
  save_stage 8_route
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  read_constraints
  report_corner_timing 8_route
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts "eco: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] pins or nets over their slew or capacitance limits after the repair"
  read_constraints
}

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

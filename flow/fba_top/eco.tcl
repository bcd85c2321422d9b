# Top ECO on the routed design

# Read the router's markers as boxes in database units, grown by a margin
proc marker_boxes {report_file margin} {
  set boxes {}
  if {![file exists $report_file]} {
    return $boxes
  }
  set report [open $report_file]
  set grow [ord::microns_to_dbu $margin]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $grow}] [expr {[ord::microns_to_dbu $y0] - $grow}] \
        [expr {[ord::microns_to_dbu $x1] + $grow}] [expr {[ord::microns_to_dbu $y1] + $grow}]]
    }
  }
  close $report
  return $boxes
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $ax1 >= $bx0 && $ay0 <= $by1 && $ay1 >= $by0}]
}

# List the signal nets with a wire shape in a marker box. Nets whose pins lie more than 20 um from
# every marker are passed over without reading their shapes.
proc nets_at_markers {boxes} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 20]
  set nets {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set term_box [$net getTermBBox]
    set near 0
    set grown [list [expr {[$term_box xMin] - $reach}] [expr {[$term_box yMin] - $reach}] \
      [expr {[$term_box xMax] + $reach}] [expr {[$term_box yMax] + $reach}]]
    foreach box $boxes {
      if {[boxes_overlap $grown $box]} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    $itr begin $wire
    set hit 0
    while {!$hit && [$itr next $shape]} {
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach box $boxes {
        if {[boxes_overlap $rect $box]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend nets $net
    }
  }
  return $nets
}

# Count the pins and nets over their slew, capacitance and fanout limits at the loaded corners
proc electrical_faults {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

# Name the signal ports that meet anything other than one buffer of their own. Clock sources are
# left to the tree, an input that nothing reads meets nothing, and test_mode, which every mode holds
# by case analysis, never switches.
proc unbuffered_ports {} {
  set clock_ports {test_mode}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
        && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    lappend names [$bterm getName]
  }
  return $names
}

# Give each signal port a buffer of its own again where a repair took it away, and repair slew and
# capacitance on the extracted wires, with the test nets' case analysis lifted as before the tree;
# then place and route the new cells alone. Run 23 ended its route with 12 pins over the 200 ps slew
# bound: a clock gate's scan enable at 351 ps and repair buffers' inputs. The whole sign-off of run
# 27 found cfg_araddr[2] to [5] and cfg_wdata[25] meeting logic directly; the new port buffers are
# kept from the timing repair that follows.
set faults [electrical_faults]
set unbuffered [unbuffered_ports]
puts "eco: $faults pins or nets over their electrical limits, [llength $unbuffered] signal ports without a buffer of their own"
if {$faults > 0 || [llength $unbuffered] > 0} {
  global_route -start_incremental
  foreach name $unbuffered {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer -net_name port_buffer
  }
  set port_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_buffer* [$inst getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
  if {[llength $port_buffers]} {
    set_dont_touch [get_cells $port_buffers]
  }
  puts "eco: [llength $unbuffered] ports given a buffer of their own: [lrange $unbuffered 0 9]"
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  read_constraints
  detailed_placement
  global_route -end_incremental
  file delete -force $build/reports/8_route.drc.rpt
  detailed_route -output_drc $build/reports/8_route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1
  report_cell_counts 8_route
  save_stage 8_route
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  read_constraints
  report_corner_timing 8_route
  puts "eco: [electrical_faults] pins or nets over their electrical limits after the repair"
}

# Give each buffer that still drives a pin over its slew limit the six-fold drive, then place it
# legally and route its nets again. Release 1.2's first build ended with one net from a BUFx2 over
# 45 um to three gates in the spine at 209 ps against 200, which the repair above left as it was.
set slew_buffers [slew_buffers]
puts "eco: [llength $slew_buffers] buffers drive pins over the slew limit: [lmap inst [lrange $slew_buffers 0 9] {$inst getName}]"
if {[llength $slew_buffers]} {
  global_route -start_incremental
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
  detailed_route -output_drc $build/reports/8_route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1
  report_cell_counts 8_route
  save_stage 8_route
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  read_constraints
  report_corner_timing 8_route
  puts "eco: [electrical_faults] pins or nets over their electrical limits after the buffers were sized up"
}

# List the nets of ports whose own pin, or whose first cell's input, comes within a margin of the slew
# limit. The sign-off's extraction read 203.2 ps at wr0_data[2]'s buffer where the flow's read under
# 200 (run 42), so the nets are chosen against a limit 10 ps tighter.
proc slew_port_nets {margin} {
  set block [ord::get_db_block]
  set report_file $::build/reports/8_route.port_slew.rpt
  set_max_transition [expr {200 - $margin}] [current_design]
  report_check_types -max_slew -violators > $report_file
  read_constraints
  set stream [open $report_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set nets {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set slash [string last / $name]
    if {$slash < 0} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    if {[llength [$net getBTerms]] > 0 && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Route again, from new guides and on wires of double width, the port nets near the slew limit,
# ahead of the hold repair, which then sees their final wires. A writer pin's net crosses a north
# slice from the die's edge to its buffer at the spine, about 97 um. Where its first route detoured
# through the crowded band over the writer pins, the slew reached 303 ps against 200 (wr0_sector[0]
# on 212 um of M4 to M7, first build of run 42).
set port_nets [slew_port_nets 10]
puts "eco: [llength $port_nets] port nets within 10 ps of the slew limit: [lmap net [lrange $port_nets 0 9] {$net getName}]"
if {[llength $port_nets]} {
  create_ndr -name port_double_width -width *2
  global_route -start_incremental
  foreach net $port_nets {
    assign_ndr -ndr port_double_width -net [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  file delete -force $build/reports/8_route.drc.rpt
  detailed_route -output_drc $build/reports/8_route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1
  set markers 0
  if {[file exists $build/reports/8_route.drc.rpt]} {
    set report [open $build/reports/8_route.drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  puts "eco: port nets routed again, $markers router violations left"
  report_cell_counts 8_route
  save_stage 8_route
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  read_constraints
  report_corner_timing 8_route
  puts "eco: [electrical_faults] pins or nets over their electrical limits after the port nets' second route"
}

# Repair setup where it falls below a margin of 5 ps at a corner on extracted wires, which the
# sign-off's own extraction may take, and hold below 5 ps, then place and route the repair cells
# alone. Run 21 ended its route at -1.6 ps of setup at the slow corner and -0.1 ps of hold at the
# fast one, and run 27 at +0.8 ps of hold at the fast one. Run 35 repaired hold to 15 ps, because
# flat timing then counted the port budgets from a slice's register 20 ps earlier than the top's, and
# added 9,271 hold buffers, mostly on scan paths; flat timing now counts from the top's own register.
set eco_setup_margin 5
set eco_hold_margin 5
set missed 0
foreach corner {slow fast} {
  if {[sta::worst_slack -min -corner $corner] < $eco_hold_margin
      || [sta::worst_slack -max -corner $corner] < $eco_setup_margin} {
    set missed 1
  }
}
if {$missed} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 40
  detailed_placement
  global_route -end_incremental
  file delete -force $build/reports/8_route.drc.rpt
  detailed_route -output_drc $build/reports/8_route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1
  report_cell_counts 8_route
  save_stage 8_route
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  read_constraints
  report_corner_timing 8_route
} else {
  puts "eco: setup and hold met at both corners on extracted wires, nothing to repair"
}

# Split the nets at router markers that reach two or more pins of one slice, by a buffer before each
# further pin. Such pins lie side by side on M5, and the router's jog between them can break M5's
# rectangle rule, which no reroute mends: release 1.2's second clean build kept two Rect Only markers
# through four rounds, on nets that drive both wb_data[i] and wb_color[i] of u_slice_7, which the
# top drives alike.
set split 0
set boxes [marker_boxes $build/reports/8_route.drc.rpt 0.3]
if {[llength $boxes]} {
  global_route -start_incremental
  foreach net [nets_at_markers $boxes] {
    set slices {}
    set further {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      if {[$inst getName] in $slices} {
        lappend further "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend slices [$inst getName]
      }
    }
    foreach pin $further {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
        -buffer_name split_buffer -net_name split_buffer
      incr split
    }
    if {[llength $further] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $split slice pins split from a shared net at the router's markers"
  detailed_placement
  global_route -end_incremental
  if {$split > 0} {
    file delete -force $build/reports/8_route.drc.rpt
    detailed_route -output_drc $build/reports/8_route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1
    report_cell_counts 8_route
    save_stage 8_route
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    read_constraints
    report_corner_timing 8_route
  }
}

# Route again the nets at the router's markers, in up to four rounds: their wires are destroyed and
# routed from new guides, while every other wire stays. The top's detailed route left 48 markers in
# run 14, in clusters of repair and hold buffers in the spine and at the north slices' pins. Each
# round takes the nets of a wider box around each marker, since release 1.2's first clean build left
# two M5 markers after two rounds of 0.3 um.
set drc_report $build/reports/8_route.drc.rpt
for {set round 1} {$round <= 4} {incr round} {
  set boxes [marker_boxes $drc_report [expr {0.3 * $round}]]
  if {[llength $boxes] == 0} {
    puts "eco: no router markers left"
    break
  }
  set nets [nets_at_markers $boxes]
  puts "eco round $round: [llength $boxes] markers, [llength $nets] nets routed again"
  if {[llength $nets] == 0} {
    puts "eco: the markers touch no signal wire; nothing to route again"
    break
  }
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1
  set markers 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  puts "eco round $round: $markers router violations left"
  report_cell_counts 8_route
  save_stage 8_route
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  read_constraints
  report_corner_timing 8_route
}

# Fail where a signal port still meets logic directly
set unbuffered [unbuffered_ports]
if {[llength $unbuffered] > 0} {
  flow_fail "[llength $unbuffered] signal ports without a buffer of their own after the ECO: [lrange $unbuffered 0 9]"
}
puts "eco: every signal port has a buffer of its own"
puts "eco: [electrical_faults] pins or nets over their electrical limits at the end"

# Scan chain stitch

source [file join [file dirname [info script]] setup.tcl]

# Centre of an instance, in database units
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {name x y} items into count groups of equal size along one axis
proc split_even {items index count} {
  set sorted [lsort -integer -index $index $items]
  set groups {}
  set total [llength $sorted]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * $total / $count}]
    set last [expr {($group + 1) * $total / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# Order items in horizontal bands, turning at each band's end. The band height that keeps a
# serpentine through evenly spread points shortest is about sqrt(3 * area / points).
proc serpentine {items downward} {
  if {[llength $items] < 2} {
    return $items
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set band [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $items])))}]
  set bottom [lindex $ys 0]
  set bands {}
  foreach item $items {
    dict lappend bands [expr {([lindex $item 2] - $bottom) / $band}] $item
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set order {}
  set rightward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$rightward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set rightward [expr {!$rightward}]
  }
  return $order
}

# Order a region so that the chain leaves and returns on the same edge: down one half and
# back up the other, which keeps both ends near the scan pins
proc round_trip {items pins_on_top} {
  lassign [split_even $items 1 2] west east
  return [concat [serpentine $west $pins_on_top] [serpentine $east [expr {!$pins_on_top}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Wire a chain from a start net through the flops, and return the net of its last output
proc stitch_chain {chain start_net flops} {
  set block [ord::get_db_block]
  set previous $start_net
  set position 0
  foreach item $flops {
    set inst [$block findInst [lindex $item 0]]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $output connect $previous
    }
    puts $::chain_list "$chain\t$position\t[$inst getName]"
    incr position
  }
  return $previous
}

# Remove buffers, inverters and ties that drive nothing, as the placeholder loops leave them
proc remove_dead_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set used 1
        }
      }
      if {$used} {
        continue
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Find what a scan net reaches through buffers and inverters: scan inputs, ports or block pins
# Return the slice scan input that a gate drives, or NULL. The top holds each slice's first scan
# input low outside shift with an AND of scan_en, and the chain passes through that gate.
proc scan_gate {inst} {
  if {[[$inst getMaster] isBlock]} {
    return NULL
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock] && [string match scan_in* [[$load getMTerm] getName]]} {
        return $load
      }
    }
  }
  return NULL
}

proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list pin "[$inst getName]/$pin"]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] || [scan_gate $inst] ne "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Follow a chain from its start net to its end, and return its length and end
proc trace_chain {chain net} {
  set length 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      flow_fail "chain $chain: flop $length reaches [llength $loads] scan loads: [lrange $loads 0 3]"
    }
    lassign [lindex $loads 0] kind item
    if {$kind ne "flop"} {
      return [list $length $item]
    }
    incr length
    if {$length > 100000} {
      flow_fail "chain $chain loops"
    }
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      flow_fail "chain $chain: [$item getName] has no output"
    }
  }
}

# Trace every chain of the level, and fail unless they hold every scan flop and end where they should
proc trace_all_chains {} {
  set block [ord::get_db_block]
  set chains [expr {$::level eq "fba_top" ? 8 : 4}]
  set traced 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    lassign [trace_chain $chain [$input getNet]] length end
    if {$::level eq "fba_top"} {
      set expected "u_slice_$chain/scan_in\[0\]"
    } else {
      set expected "scan_out\[$chain\]"
    }
    if {$end ne $expected} {
      flow_fail "chain $chain ends at $end, not $expected"
    }
    puts "scan chain $chain: $length flops from scan_in\[$chain\] to $end"
    incr traced $length
  }
  set scan_count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_count
    }
  }
  if {$traced != $scan_count} {
    flow_fail "chains hold $traced of $scan_count scan flops"
  }
}

# Report mode: trace the chains of a saved stage and time it under the constraints given
if {[info exists ::env(FLOW_SCAN_REPORT)]} {
  set stage $::env(FLOW_SCAN_REPORT)
  load_stage $stage
  trace_all_chains
  estimate_parasitics -placement
  report_stage_timing $stage.shift
  exit
}

load_stage 5_global_place
set block [ord::get_db_block]

# Collect the scan flops and the synchronizer flops that stay plain
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops [list [$inst getName] {*}[instance_centre $inst]]
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [$inst getName]
  }
}
set synchronizers {}
set exclude_file [open $build/1_synth/scan_exclude.txt]
while {[gets $exclude_file prefix] >= 0} {
  if {$prefix ne ""} {
    lappend synchronizers $prefix
  }
}
close $exclude_file
foreach name $plain_flops {
  set inside 0
  foreach prefix $synchronizers {
    if {[string first "$prefix." $name] == 0} {
      set inside 1
    }
  }
  if {!$inside} {
    flow_fail "plain flop $name lies outside the reset synchronizers"
  }
}

set report [open $build/reports/5_scan_stitch.rpt w]
set chain_list [open $build/reports/scan_chains.tsv w]
puts $chain_list "chain\tposition\tinstance"
foreach name [lsort $plain_flops] {
  puts $report "off_chain $name reset synchronizer: its first stages clear asynchronously, which no scan flop of the kit can, and a scan path into any stage would feed the synchronizer from outside; test_mode bypasses it in scan"
}

# Slice: four chains from scan_in to scan_out, each a strip of the block that runs down and back
# to the pins on the spine edge
if {$level eq "fba_slice"} {
  set chains 4
  set strips [split_even $scan_flops 1 $chains]
  set die_top [[$block getDieArea] yMax]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      flow_fail "no scan ports for chain $chain"
    }
    set pins_on_top [expr {[lindex [box_centre [$input getBBox]] 1] > $die_top / 2}]
    set order [round_trip [lindex $strips $chain] $pins_on_top]
    set last [stitch_chain $chain [$input getNet] $order]

    # Drive the scan output from the chain's last flop, and drop the tie that held it low
    $output connect $last
    puts $report "chain $chain scan_in\[$chain\] -> scan_out\[$chain\] length [llength $order]"
    puts "scan chain $chain: [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]"
  }
}

# Top: eight segments, segment k between scan_in[k] and the AND ahead of slice k's first chain,
# which holds that input low outside shift. The segments take the flops of the top in four columns
# from west to east, the north half of a column for the north slice and the south half for the
# south one.
if {$level eq "fba_top"} {
  set segments 8
  set scan_gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^g_scan_gate\[([0-7])\]\.u_scan_gate\.u_gate_and$} [string map {\\ {}} [$inst getName]] -> index]} {
      dict set scan_gates $index $inst
    }
  }
  # Each segment's first flop is the free flop nearest its scan input, so that the link from the
  # port, which has only what the input delay leaves of the cycle, stays short; the link from that
  # flop to the rest of the segment has a whole cycle. The test ports sit under the west column, and
  # the east segments' flops lie up to 400 um from them (scan_in[7] missed setup by 13.4 ps in the
  # functional mode of the whole sign-off of run 32, through 15 buffers).
  set heads {}
  set taken {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port_point [box_centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
    set best ""
    set best_distance ""
    foreach item $scan_flops {
      if {[dict exists $taken [lindex $item 0]]} {
        continue
      }
      set d [distance $port_point [lrange $item 1 2]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $item
        set best_distance $d
      }
    }
    dict set heads $chain $best
    dict set taken [lindex $best 0] 1
  }
  set rest {}
  foreach item $scan_flops {
    if {![dict exists $taken [lindex $item 0]]} {
      lappend rest $item
    }
  }
  set columns [split_even $rest 1 4]
  for {set column 0} {$column < 4} {incr column} {
    lassign [split_even [lindex $columns $column] 2 2] south north
    set members($column) $north
    set members([expr {$column + 4}]) $south
  }
  for {set chain 0} {$chain < $segments} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set slice [$block findInst u_slice_$chain]
    if {$input eq "NULL" || $slice eq "NULL"} {
      flow_fail "no scan input or slice for chain $chain"
    }
    # The segment ends on the data input of the slice's scan gate, which holds the slice's first scan
    # input low outside shift
    set start_net [$input getNet]
    if {![dict exists $scan_gates $chain]} {
      flow_fail "no scan gate for slice $chain"
    }
    set slice_input [[dict get $scan_gates $chain] findITerm A]

    # Pick the turn of the serpentine that keeps the two outside links short: from the head flop to the
    # segment, and from the segment to the slice.
    lassign [$slice_input getAvgXY] found slice_x slice_y
    set port_point [box_centre [$input getBBox]]
    set slice_point [list $slice_x $slice_y]
    set best_cost ""
    foreach downward {0 1} {
      set serpentine_order [serpentine $members($chain) $downward]
      foreach candidate [list $serpentine_order [lreverse $serpentine_order]] {
        set first [lrange [lindex $candidate 0] 1 2]
        set last [lrange [lindex $candidate end] 1 2]
        set cost [expr {[distance [lrange [dict get $heads $chain] 1 2] $first] + [distance $last $slice_point]}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set order $candidate
        }
      }
    }

    # Put the segment between the scan input and the slice, behind its head flop
    set order [linsert $order 0 [dict get $heads $chain]]
    $slice_input disconnect
    set last [stitch_chain $chain $start_net $order]
    $slice_input connect $last
    puts $report "chain $chain scan_in\[$chain\] -> u_slice_$chain/scan_in\[0\] length [llength $order]"
    puts "scan segment $chain: [llength $order] flops, scan_in\[$chain\] to u_slice_$chain/scan_in\[0\] through [[$slice_input getInst] getName]"
  }
}
close $chain_list

set removed [remove_dead_cells]
puts $report "removed_cells $removed"
close $report
puts "scan stitch: $removed buffers and ties left without loads removed"

# Check that every scan output is now driven and timed
set scan_stitched 1
check_unconstrained $build/reports/5_scan_stitch.unconstrained.rpt

# Buffer the new links and scan_en for slew, capacitance and fanout
estimate_parasitics -placement
repair_design
trace_all_chains
report_stage_timing 5_scan_stitch

write_verilog $build/5_scan_stitch.v
save_stage 5_scan_stitch

# Floorplan and scan check

set level $::env(FLOW_LEVEL)
set def_file $::env(FLOW_DEF)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set faults 0

proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Settings of the flow for this level
source $flow_dir/$level/setup.tcl

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS) $extra_lefs] {
  read_lef $lef
}
read_def $def_file
puts "checking $def_file against the $level floorplan and scan targets"

set block [ord::get_db_block]
set die [$block getDieArea]
set top_edge [$die yMax]

# Routing layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
lassign [split $signal_layers -] lowest highest
if {$highest ne $top_routing_layer || [lsearch $layer_order $lowest] < 0} {
  fault "signal layers $signal_layers against the level's top routing layer $top_routing_layer"
} else {
  pass "signal layers $signal_layers end at $top_routing_layer"
}
set top_index [lsearch $layer_order $top_routing_layer]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [lsearch $layer_order $layer] > $top_index} {
        fault "pin [$bterm getName] on $layer, above $top_routing_layer"
      }
    }
  }
}

# Macros, halos and rows
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set halo_dbu [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_dbu && [$box xMax] > [$keep xMin] - $halo_dbu
        && [$box yMin] < [$keep yMax] + $halo_dbu && [$box yMax] > [$keep yMin] - $halo_dbu} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 0} {
  fault "$intruders cells within the $macro_halo um halo of a macro"
} else {
  pass "no cell within the $macro_halo um halos of [llength $macros] macros"
}

# Fail unless every port of the named patterns lies on the edge and span given
proc check_pins {name patterns edge low high} {
  global block die
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $edge {
      north { set on [expr {[$box yMax] == [$die yMax]}]; set along $x }
      south { set on [expr {[$box yMin] == [$die yMin]}]; set along $x }
      east { set on [expr {[$box xMax] == [$die xMax]}]; set along $y }
      west { set on [expr {[$box xMin] == [$die xMin]}]; set along $y }
    }
    if {!$on || $along < $low || $along > $high} {
      lappend wrong [$bterm getName]
    }
  }
  if {$count == 0} {
    fault "pins $name: no port matches $patterns"
  } elseif {[llength $wrong] > 0} {
    fault "pins $name: [llength $wrong] of $count off the $edge edge from $low to $high um, such as [lrange $wrong 0 3]"
  } else {
    pass "pins $name: $count on the $edge edge from $low to $high um"
  }
}

if {$level eq "fba_slice"} {
  # Utilization of the rows, which lie outside the macros and their halos. The placed figure may
  # exceed the floorplan's 54.5% by what placement repair adds, up to 6 points.
  set used [expr {100.0 * $cell_area / $row_area}]
  if {abs($utilization - 0.545) > 1e-6} {
    fault "flow utilization setting $utilization, not 0.545"
  } elseif {$used < 53.5 || $used > 60.5} {
    fault [format "placed utilization %.1f%% outside 53.5 to 60.5%%" $used]
  } else {
    pass [format "utilization setting 54.5%%, placed %.1f%% of the rows" $used]
  }

  check_pins all {*} north 0 [um [$die xMax]]

  # The header SRAM stands at the east edge in R0 with its pins facing west; the buffer SRAMs stand in
  # back-to-back pairs (R0 then MY) below the spine edge, nearer to it than the header SRAM
  set file_tops {}
  set ram_middle {}
  foreach macro $macros {
    set box [$macro getBBox]
    set orient [$macro getOrient]
    switch [[$macro getMaster] getName] {
      fakeram_256x128 {
        if {$orient ne "R0" || [$die xMax] - [$box xMax] > [ord::microns_to_dbu 1.0]} {
          fault "header SRAM [$macro getName] is $orient at x [um [$box xMin]], not R0 at the east edge"
        }
        set ram_middle [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      fakeregfile_64x64 {
        lappend file_tops [$box yMax]
        if {$orient eq "R0"} {
          set partner 0
          foreach other $macros {
            if {[$other getOrient] eq "MY" && abs([[$other getBBox] xMin] - [$box xMax]) <= [ord::microns_to_dbu 1.0]
                && [[$other getBBox] yMin] == [$box yMin]} {
              set partner 1
            }
          }
          if {!$partner} {
            fault "buffer SRAM [$macro getName] has no MY partner back to back on its east side"
          }
        } elseif {$orient ne "MY"} {
          fault "buffer SRAM [$macro getName] is $orient"
        }
      }
      default {
        fault "unexpected macro [$macro getName]"
      }
    }
  }
  if {[llength $file_tops] != 4 || $ram_middle eq ""} {
    fault "expected four buffer SRAMs and one header SRAM"
  } else {
    set lowest_top [tcl::mathfunc::min {*}$file_tops]
    if {[$die yMax] - $lowest_top > [ord::microns_to_dbu [expr {$pin_band + 1.0}]]} {
      fault "buffer SRAMs end [um [expr {[$die yMax] - $lowest_top}]] um below the spine edge"
    } elseif {$ram_middle >= $lowest_top} {
      fault "header SRAM not further from the spine edge than the buffer SRAMs"
    } else {
      pass "macros: header SRAM R0 at the east edge, buffer SRAMs in back-to-back pairs under the spine edge"
    }
  }
} else {
  set used [expr {100.0 * $cell_area / $row_area}]
  pass [format "top placement uses %.1f%% of its rows (no target)" $used]

  # Slices: two rows of four, north row MX and south row R0, so that each faces the spine
  set slices {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fba_slice"} {
      lappend slices $macro
    }
  }
  if {[llength $slices] != 8} {
    fault "[llength $slices] slices placed, not 8"
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set north {}
  set south {}
  foreach slice $slices {
    set box [$slice getBBox]
    if {[$box yMin] > $middle} {
      lappend north [list [$box xMin] [$box xMax] $slice]
      set wanted MX
    } else {
      lappend south [list [$box xMin] [$box xMax] $slice]
      set wanted R0
    }
    if {[$slice getOrient] ne $wanted} {
      fault "slice [$slice getName] is [$slice getOrient], not $wanted"
    }
  }
  pass "slice orientations checked: [llength $north] north (MX), [llength $south] south (R0)"

  # Column gaps: at most 12 um wide and free of cells. Any standard cell whose box reaches into a gap
  # within the row's height counts, buffers, taps and fill included, since the channels carry wires only.
  foreach row [list $north $south] name {north south} {
    set row [lsort -integer -index 0 $row]
    set row_low [tcl::mathfunc::min {*}[lmap entry $row {[[lindex $entry 2] getBBox] yMin}]]
    set row_high [tcl::mathfunc::max {*}[lmap entry $row {[[lindex $entry 2] getBBox] yMax}]]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set gap_low [lindex $row [expr {$i - 1}] 1]
      set gap_high [lindex $row $i 0]
      set width [um [expr {$gap_high - $gap_low}]]
      if {$width > 12.0 || $width <= 0} {
        fault "$name column gap $i is $width um"
      } else {
        pass "$name column gap $i is $width um"
      }
      set inside {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $gap_high && [$box xMax] > $gap_low && [$box yMin] < $row_high && [$box yMax] > $row_low} {
          lappend inside "[$inst getName] ([[$inst getMaster] getName])"
        }
      }
      if {[llength $inside] > 0} {
        foreach cell $inside {
          puts "     $cell in the $name column gap $i"
        }
        fault "[llength $inside] cells in the $name column gap $i, x [um $gap_low] to [um $gap_high] um"
      } else {
        pass "$name column gap $i holds no cell"
      }
    }
  }

  # Pins by interface and edge
  set columns [lsort -integer -index 0 $north]
  set east_column [um [lindex $columns 3 1]]
  set west_column [um [lindex $columns 0 0]]
  set centre [expr {([um [lindex $columns 1 1]] + [um [lindex $columns 2 0]]) / 2}]
  set column_0_middle [expr {([um [lindex $columns 0 0]] + [um [lindex $columns 0 1]]) / 2}]
  set column_3_middle [expr {([um [lindex $columns 3 0]] + [um [lindex $columns 3 1]]) / 2}]
  check_pins writers {wr*} north $column_0_middle $column_3_middle
  check_pins readers {rd*_req_* rd*_hdr*} south [expr {$centre - 30}] [expr {$centre + 30}]
  check_pins sectors {rd*_sec_*} south $east_column [um [$die xMax]]
  check_pins fabric {m0_axi_* m1_axi_*} east 0 [um [$die yMax]]
  check_pins southwest {cfg_* core_clk core_rst_n lite_rst_n lite_clk_out} south 0 $west_column
}

# Follow a net back through the buffers and inverters that placement repair put in
proc loop_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Scan: every SDFH takes scan_en, and the chains are either stitched through or, before
# stitching, each flop's scan input loops to its own output
set scan_flops 0
set plain_flops {}
set looped 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    lappend plain_flops [$inst getName]
  }
  if {![string match SDFH* $master]} {
    continue
  }
  incr scan_flops
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL"} {
    fault "scan flop [$inst getName] has no scan enable"
    continue
  }
  set scan_input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {[loop_source $scan_input] eq $output} {
    incr looped
  } else {
    incr stitched
  }
}
set synchronizers {}
set exclude_file [open $::env(FLOW_BUILD)/1_synth/scan_exclude.txt]
while {[gets $exclude_file prefix] >= 0} {
  if {$prefix ne ""} {
    lappend synchronizers $prefix
  }
}
close $exclude_file
set excluded 0
foreach name $plain_flops {
  set inside 0
  foreach prefix $synchronizers {
    if {[string first "$prefix." $name] == 0} {
      set inside 1
    }
  }
  if {$inside} {
    incr excluded
  } else {
    fault "plain flop $name outside the synchronizers"
  }
}
if {$scan_stitched} {
  if {$looped > 0} {
    fault "chains: $looped scan flops still loop to themselves after stitching"
  } else {
    pass "chains: $stitched scan flops stitched"
  }
} elseif {$stitched > 0} {
  fault "chains: $stitched scan inputs are wired although the level is not stitched yet"
} else {
  pass "chains: not stitched yet; all $looped scan flops hold their placeholder loop and $excluded synchronizer flops stay plain"
}

if {$faults > 0} {
  puts "floorplan check of $level: $faults faults"
  exit 1
}
puts "floorplan check of $level: passed"

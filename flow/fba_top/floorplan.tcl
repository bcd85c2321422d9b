# Top floorplan

set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# Size the die from the slice: four columns with their gaps between the side columns, and two
# rows with the spine between them
proc floorplan_outline {} {
  global west_column east_column column_gap spine edge_margin site site_width row_height
  global die_width die_height slice_width slice_height
  lassign [macro_size fba_slice] slice_width slice_height
  set die_width [expr {ceil(($west_column + 4 * $slice_width + 3 * $column_gap + $east_column) / $site_width) * $site_width}]
  set die_height [expr {ceil((2 * $slice_height + $spine + 2 * $edge_margin) / (2 * $row_height)) * 2 * $row_height}]
  puts [format "top die %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]
  initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
}

# Slice k stands in column k mod 4 from the west, in the north row (MX) for k < 4 and the south
# row (R0) for the rest, so every slice's pin edge faces the spine
proc floorplan_macros {} {
  global west_column column_gap spine edge_margin site_width row_height slice_width slice_height
  global column_x north_y south_y
  set block [ord::get_db_block]
  set south_y [expr {ceil($edge_margin / (2 * $row_height)) * 2 * $row_height}]
  set north_y [expr {ceil(($south_y + $slice_height + $spine) / (2 * $row_height)) * 2 * $row_height}]
  # Snap the columns down to 0.432 um, the common pitch of the sites and the M3 and M5 tracks, so
  # that each slice's pins lie on the top's tracks and no gap grows past its width. On the site grid
  # alone the pins stood half a track off, and the router found no access point for them.
  set column_grid 0.432
  set column_pitch [snap [expr {$slice_width + $column_gap}] $column_grid]
  set west_x [snap $west_column $column_grid]
  set column_x {}
  for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {$west_x + $column * $column_pitch}]
  }
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fba_slice"} {
      continue
    }
    if {![regexp {^u_slice_([0-7])$} [$inst getName] -> index]} {
      flow_fail "unexpected slice instance [$inst getName]"
    }
    set x [lindex $column_x [expr {$index % 4}]]
    if {$index < 4} {
      place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    incr found
  }
  if {$found != 8} {
    flow_fail "found $found slices, not 8"
  }

  # Note the column gaps, which are plain channels for wires
  set ::column_gaps {}
  for {set column 1} {$column < 4} {incr column} {
    set gap_low [expr {[lindex $column_x [expr {$column - 1}]] + $slice_width}]
    set gap_high [lindex $column_x $column]
    foreach y [list $south_y $north_y] {
      lappend ::column_gaps [list $gap_low $y $gap_high [expr {$y + $slice_height}]]
    }
    puts [format "column gap %d: %.3f um wide" $column [expr {$gap_high - $gap_low}]]
  }
}

# Keep every cell out of the column gaps. A soft blockage only steers global placement, and
# legalization and repair then put cells there, so take the gaps' rows and their taps away and
# block the gaps as well.
proc floorplan_channels {} {
  global column_x slice_width south_y north_y slice_height die_height
  set block [ord::get_db_block]
  set rows 0
  set cells 0
  foreach gap $::column_gaps {
    lassign [lmap value $gap {ord::microns_to_dbu $value}] x0 y0 x1 y1
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbRow_destroy $row
        incr rows
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbInst_destroy $inst
        incr cells
      }
    }
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
  puts "column gaps: removed $rows row pieces and $cells taps, and blocked [llength $::column_gaps] gaps"

  floorplan_edge_strips
}

# Keep every cell out of the strips between the slice rows and the north and south edges, so that
# the writer and reader wires drop over the slices to the spine. A soft blockage there kept global
# placement out, but repair and legalization still put buffers in the strips, whose wires then ran
# along them and overflowed the north strip where it meets the column 1 gap. Find the strips from
# the placed slices, cut their rows and taps away as in the column gaps, and block them.
proc floorplan_edge_strips {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set x0 [$die xMax]
  set x1 [$die xMin]
  set north_top [$die yMin]
  set south_bottom [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fba_slice"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    if {[$box yMin] > $middle} {
      set north_top [expr {max($north_top, [$box yMax])}]
    } else {
      set south_bottom [expr {min($south_bottom, [$box yMin])}]
    }
  }
  set strips [list [list $x0 $north_top $x1 [$die yMax]] [list $x0 [$die yMin] $x1 $south_bottom]]
  set removed 0
  set cut 0
  set cells 0
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $sy0 || [$box yMax] > $sy1 || [$box xMax] <= $sx0 || [$box xMin] >= $sx1} {
        continue
      }
      # Keep the pieces of a row that reach past the strip, on whole sites
      set site [$row getSite]
      set pitch [$row getSpacing]
      set name [$row getName]
      set orient [$row getOrient]
      set direction [$row getDirection]
      set west_sites [expr {($sx0 - [$box xMin]) / $pitch}]
      set east_start [expr {[$box xMin] + (($sx1 - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
      set east_sites [expr {([$box xMax] - $east_start) / $pitch}]
      odb::dbRow_destroy $row
      if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient $direction $west_sites $pitch
      }
      if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient $direction $east_sites $pitch
      }
      if {$west_sites > 0 || $east_sites > 0} {
        incr cut
      } else {
        incr removed
      }
    }
    # Remove the taps that reach into the strip, which are the only cells placed yet
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] getName] eq $::tap_cell
          && [$box xMax] > $sx0 && [$box xMin] < $sx1 && [$box yMax] > $sy0 && [$box yMin] < $sy1} {
        odb::dbInst_destroy $inst
        incr cells
      }
    }
    odb::dbBlockage_create $block $sx0 $sy0 $sx1 $sy1
  }
  puts [format "edge strips: removed %d row pieces, cut %d rows and removed %d taps over x = %.3f to %.3f um, and blocked both strips" \
    $removed $cut $cells [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
}

# Pins by interface and edge: writers north from the middle of the west column to the middle of
# the east one, readers south at the centre channel, sector returns south under the east column,
# fabric east, and the clock, resets, AXI4-Lite and test ports south under the west column
proc floorplan_pins {} {
  global column_x slice_width column_gap die_width die_height pin_hor_layers pin_ver_layers
  set centre [expr {[lindex $column_x 2] - $column_gap / 2}]
  set east_start [expr {[lindex $column_x 3] + $slice_width}]
  set west_end [lindex $column_x 0]

  # Spread the writer pins over all four columns, so that the edge strip over the west end of
  # column 1 carries fewer of their wires
  set writer_west [expr {[lindex $column_x 0] + $slice_width / 2}]
  set writer_east [expr {[lindex $column_x 3] + $slice_width / 2}]
  set groups [list \
    {wr*} [format "top:%.3f-%.3f" $writer_west $writer_east] \
    {rd*_req_* rd*_hdr*} [format "bottom:%.3f-%.3f" [expr {$centre - 25}] [expr {$centre + 25}]] \
    {rd*_sec_*} [format "bottom:%.3f-%.3f" $east_start [expr {$die_width - 2}]] \
    {m0_axi_* m1_axi_*} [format "right:2-%.3f" [expr {$die_height - 2}]] \
    {cfg_* core_clk core_rst_n lite_rst_n lite_clk_out scan_* test_mode} [format "bottom:1-%.3f" $west_end]]
  set total 0
  foreach {patterns region} $groups {
    set ports {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend ports [get_full_name $port]
      }
    }
    incr total [llength $ports]
    set_io_pin_constraint -pin_names $ports -region $region
    puts [format "pins %-40s %4d at %s" $patterns [llength $ports] $region]
  }
  if {$total != [llength [get_ports *]]} {
    flow_fail "pin groups hold $total of [llength [get_ports *]] ports"
  }
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 1 {*}[strap_exclusions]
}

# Keep the pins off the strap pairs that the grid runs to the die edges, and off their via stacks,
# on the edges' own pin layers: M5 and M7 on the north and south edges, M6 on the east edge. The
# pins are placed before the grid, so the pairs are found from the grid's own settings.
proc strap_exclusions {} {
  global straps strap_clearance die_width die_height pin_hor_layers pin_ver_layers
  set exclusions {}
  set tech [ord::get_db_tech]

  # The exclusions bound the pins' centres, so widen them by half the widest pin
  set pin_width 0
  foreach layer [concat $pin_hor_layers $pin_ver_layers] {
    set pin_width [expr {max($pin_width, [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]])}]
  }
  set margin [expr {$strap_clearance + $pin_width / 2}]
  foreach {layer edges length pin_layers} [list M5 {top bottom} $die_width $pin_ver_layers \
    M7 {top bottom} $die_width $pin_ver_layers M6 {right} $die_height $pin_hor_layers] {
    # Skip a strap layer that carries no pins on its edges
    if {$layer ni $pin_layers} {
      puts "pins: no $layer pins on the [join $edges { and }] edges, so no $layer exclusions"
      continue
    }
    lassign [dict get $straps $layer] width spacing pitch offset
    set pair_width [expr {2 * $width + $spacing}]
    set pairs 0
    for {set position $offset} {$position < $length} {set position [expr {$position + $pitch}]} {
      set low [expr {max(0.0, $position - $width / 2 - $margin)}]
      set high [expr {min($length, $position - $width / 2 + $pair_width + $margin)}]
      foreach edge $edges {
        lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge $low $high]
      }
      incr pairs
    }
    puts "pins: $pairs $layer strap pairs kept clear on the [join $edges { and }] edges"
  }
  return $exclusions
}

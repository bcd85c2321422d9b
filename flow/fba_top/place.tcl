# Top placement guide

# A guide can bring a column's crossbar stage registers back between that column's slices and hold
# them there while the rest is placed again. A free global placement draws them east towards the
# AXI masters: in run 17, fabric column 2's registers stood at x = 350 to 500 um and column 0's were
# spread from 50 to 450 um. An inclusive fence would hold them, but detailed placement keeps every
# other cell out of a fence, which moved cells up to 330 um (run 18). The guided registers keep
# their places relative to each other: their x is scaled into the column's span and their y into
# the spine, and they are fixed for the second global placement only.
#
# No column is guided. With all four guided (run 19) the global route needed 9,237 nets across
# column 3's span, which offers 7,661 tracks between its slices, and failed. With columns 0 and 1
# guided, on the 70 um spine (run 20) their registers crowded column 1's spine to 142% of its
# tracks, and on the 90 um spine (run 22) the detailed route converged more slowly than without a
# guide (run 21: 1,412 violations after four iterations, against 2,737). The rest is placed a
# second time in either case, as in run 21. FLOW_GUIDED_COLUMNS names columns for a trial.
set guided_columns {}
if {[info exists ::env(FLOW_GUIDED_COLUMNS)]} {
  set guided_columns $::env(FLOW_GUIDED_COLUMNS)
}

proc place_guide_columns {} {
  global guided_columns
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 1.5]

  # Column spans from the placed slices, and the spine between the rows
  set spans {}
  set spine_low 0
  set spine_high [[$block getDieArea] yMax]
  set middle [expr {$spine_high / 2}]
  for {set column 0} {$column < 4} {incr column} {
    set north [[$block findInst u_slice_$column] getBBox]
    set south [[$block findInst u_slice_[expr {$column + 4}]] getBBox]
    lappend spans [list [expr {[$north xMin] + $margin}] [expr {[$north xMax] - $margin}]]
    set spine_high [expr {min($spine_high, [$north yMin])}]
    set spine_low [expr {max($spine_low, [$south yMax])}]
  }
  set spine_low [expr {$spine_low + $margin}]
  set spine_high [expr {$spine_high - $margin}]

  # The stage registers of each column, found by name
  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_(fabric|write)_xbar\.g_column\[([0-3])\]\.} $name -> kind column]} {
      dict lappend groups $column $inst
    }
  }

  set guided {}
  foreach column $guided_columns {
    if {![dict exists $groups $column]} {
      flow_fail "column $column: no crossbar stage register found"
    }
    set insts [dict get $groups $column]
    set x_low inf
    set x_high -inf
    set y_low inf
    set y_high -inf
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set x_low [expr {min($x_low, $x)}]
      set x_high [expr {max($x_high, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set y_high [expr {max($y_high, $y)}]
    }
    lassign [lindex $spans $column] span_low span_high
    set x_scale [expr {$x_high > $x_low ? double($span_high - $span_low) / ($x_high - $x_low) : 0.0}]
    set y_scale [expr {$y_high > $y_low ? double($spine_high - $spine_low) / ($y_high - $y_low) : 0.0}]
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set new_x [expr {round($span_low + ($x - $x_low) * $x_scale)}]
      set new_y [expr {round($spine_low + ($y - $y_low) * $y_scale)}]
      $inst setLocation $new_x $new_y
      $inst setPlacementStatus FIRM
      lappend guided $inst
    }
    puts [format "place guide column %d: %d registers from x = %.1f to %.1f um into %.1f to %.1f um" \
      $column [llength $insts] [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] \
      [ord::dbu_to_microns $span_low] [ord::dbu_to_microns $span_high]]
  }
  return $guided
}

# Release the guided registers for legalization and the repairs
proc place_guide_release {guided} {
  foreach inst $guided {
    $inst setPlacementStatus PLACED
  }
}

# Flow checks

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Note each query of the constraint file that matches nothing. The file runs at the global level,
# so a query one level down comes from it; queries inside helper procedures are left alone.
set flow_unmatched {}
proc strict_queries {state} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {$state eq "on"} {
      rename ::$command ::flow_loose_$command
      proc ::$command {args} [format {
        set result [::flow_loose_%1$s {*}$args]
        if {[llength $result] == 0 && "-quiet" ni $args && [info level] == 1} {
          lappend ::flow_unmatched "%1$s $args"
        }
        return $result
      } $command]
    } else {
      rename ::$command {}
      rename ::flow_loose_$command ::$command
    }
  }
}

proc check_constraint_matches {} {
  if {[llength $::flow_unmatched] > 0} {
    foreach query $::flow_unmatched {
      puts "unmatched constraint query: $query"
    }
    flow_fail "[llength $::flow_unmatched] constraint queries match nothing"
  }
  puts "check: every constraint query matches"
}

# Fail on endpoints that no constraint times. Two kinds of port are let pass, each named in the log:
# an output that carries a generated clock, which is a clock and not data, and, until the chains are
# stitched, a scan output, which no flop drives yet.
proc check_unconstrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set faults {}
  set excused {}
  set section ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    # A timing model warns when two of its pins share a net, as where a scan chain leaves the top for
    # a slice from a flop whose output also feeds that slice, and when case analysis holds some of
    # its pins constant, as scan_en holds the slices' first scan inputs through the scan gates: notes,
    # not endpoints
    if {[string match {\[WARNING STA-3792\]*} $line] || [string match {\[WARNING STA-3793\]*} $line]} {
      puts "check: note: $line"
      continue
    }
    if {![string is space [string index $line 0]]} {
      set section $line
      if {![string match "*unconstrained endpoint*" $line]} {
        lappend faults $line
      }
      continue
    }
    set name [string trim $line]
    if {[string match "*unconstrained endpoint*" $section]} {
      if {$name in $clock_ports} {
        lappend excused "$name (clock output)"
        continue
      }
      if {!$::scan_stitched && [string match scan_out* $name]} {
        lappend excused "$name (scan output before stitching)"
        continue
      }
    }
    lappend faults "$section $name"
  }
  close $file
  foreach name $excused {
    puts "check: unconstrained endpoint let pass: $name"
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 20] \n]
    # Let an exploratory run go on when asked, with the list above in its log
    if {[info exists ::env(FLOW_UNCONSTRAINED)] && $::env(FLOW_UNCONSTRAINED) eq "warn"} {
      puts "FLOW WARNING: unconstrained endpoints or unclocked registers, see $report"
      return
    }
    flow_fail "unconstrained endpoints or unclocked registers, see $report"
  }
  puts "check: no unconstrained endpoint"
}

# Fail on a macro that is unplaced, turned, off the site grid, outside the core or overlapping another
proc check_macros {allowed_orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {![$inst isPlaced]} {
      puts "illegal macro $name: not placed"
      incr faults
      continue
    }
    if {[$inst getOrient] ni $allowed_orientations} {
      puts "illegal macro $name: orientation [$inst getOrient]"
      incr faults
    }
    if {($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0} {
      puts "illegal macro $name: off the site grid at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
      incr faults
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "illegal macro $name: outside the core"
      incr faults
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x < $ox1 && $ox0 < [$box xMax] && $y < $oy1 && $oy0 < [$box yMax]} {
        puts "illegal macro $name: overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $x $y [$box xMax] [$box yMax]
  }
  if {$faults > 0} {
    flow_fail "$faults macro faults"
  }
  puts "check: [expr {[llength $boxes] / 5}] macros legal"
}

# Fail on a supply pin left off its net, or a grid that does not join up
proc check_supplies {nets {stage placed}} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    flow_fail "$faults supply pins unconnected"
  }
  foreach net $nets {
    set options [list -net $net -error_file $::build/reports/grid_$net.rpt]
    if {$stage eq "floorplan"} {
      lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
      flow_fail "supply net $net does not join up: $message"
    }
  }
  puts "check: supplies connected ([join $nets {, }])"
}

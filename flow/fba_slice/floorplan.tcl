# Slice floorplan

set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# The header SRAM stands in the south-east corner with its pins facing west; the buffer SRAMs
# stand in two back-to-back pairs below the spine edge, so each one's pins face the logic.
proc floorplan_outline {} {
  global utilization macro_halo pin_band site site_width row_height slice_width slice_height
  lassign [macro_size fakeram_256x128] ram_width ram_height
  lassign [macro_size fakeregfile_64x64] file_width file_height

  # Size the rows for the cells and taps at the target use, and add the macros with their halos.
  # Taps and end caps come to about one a row for each tap distance across.
  lassign [macro_size $::tap_cell] tap_width tap_height
  set blocked_area [expr {($ram_width + $macro_halo) * ($ram_height + $macro_halo) \
    + 2 * (2 * $file_width + 2 * $macro_halo) * ($file_height + 2 * $macro_halo)}]
  set first_side [expr {sqrt([scan_cell_area] / $utilization + $blocked_area)}]
  set tap_area [expr {$first_side / $row_height * $first_side / $::tap_distance * $tap_width * $tap_height}]
  set logic_area [expr {([scan_cell_area] + $tap_area) / $utilization}]
  set side [expr {sqrt($logic_area + $blocked_area)}]

  # Keep a few rows above the header SRAM, and an even number of rows for the rails
  set least_height [expr {$ram_height + $macro_halo + 4.0}]
  set slice_height [expr {ceil(max($side, $least_height) / (2 * $row_height)) * 2 * $row_height}]
  set slice_width [expr {ceil(($logic_area + $blocked_area) / $slice_height / $site_width) * $site_width}]
  puts [format "slice outline %.3f x %.3f um" $slice_width $slice_height]

  initialize_floorplan -site $site -die_area [list 0 0 $slice_width $slice_height] \
    -core_area [list 0 0 $slice_width $slice_height]
}

proc floorplan_macros {} {
  global macro_halo pin_band site_width row_height slice_width slice_height
  set block [ord::get_db_block]
  lassign [macro_size fakeram_256x128] ram_width ram_height
  lassign [macro_size fakeregfile_64x64] file_width file_height

  set rams {}
  set files {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 { lappend rams [$inst getName] }
      fakeregfile_64x64 { lappend files [$inst getName] }
    }
  }
  if {[llength $rams] != 1 || [llength $files] != 4} {
    flow_fail "expected one header SRAM and four buffer SRAMs, found [llength $rams] and [llength $files]"
  }

  # Place the header SRAM flush with the south and east edges
  set ram_x [snap [expr {$slice_width - $ram_width}] $site_width]
  place_macro -macro_name [lindex $rams 0] -location [list $ram_x 0] -orientation R0 -exact

  # Place the buffer pairs at a third and two thirds of the logic's width, under the pin band
  set logic_width [expr {$ram_x - $macro_halo}]
  set file_y [snap [expr {$slice_height - $pin_band - $file_height}] $row_height]
  set files [lsort -dictionary $files]
  foreach pair {0 1} share {0.30 0.70} {
    set middle [snap [expr {$logic_width * $share}] $site_width]
    place_macro -macro_name [lindex $files [expr {2 * $pair}]] \
      -location [list [snap [expr {$middle - $file_width - $::macro_spacing}] $site_width] $file_y] \
      -orientation R0 -exact
    place_macro -macro_name [lindex $files [expr {2 * $pair + 1}]] \
      -location [list $middle $file_y] -orientation MY -exact
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Put every pin on the spine edge, grouped by interface from west to east in the order of the
# data flow: configuration, write beats, clock and test, bursts and responses, lookups, status
proc floorplan_pins {} {
  global pin_layers slice_width
  set groups [list \
    configuration {conf_*} \
    write {wb_*} \
    control {core_clk core_rst_n scan_en test_mode scan_in* scan_out*} \
    burst {bo_* b_valid* b_entry* b_error*} \
    lookup {lk_* hd_* rdone_*} \
    status {err_* clear_done}]

  # Share the edge out by pin count, keeping the corners free
  set corner 2.0
  set total 0
  foreach {name patterns} $groups {
    set ports {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend ports [get_full_name $port]
      }
    }
    dict set members $name $ports
    incr total [llength $ports]
  }
  if {$total != [llength [get_ports *]]} {
    flow_fail "pin groups hold $total of [llength [get_ports *]] ports"
  }
  set start $corner
  set usable [expr {$slice_width - 2 * $corner}]
  foreach {name patterns} $groups {
    set ports [dict get $members $name]
    set end [expr {$start + $usable * [llength $ports] / $total}]
    set_io_pin_constraint -pin_names $ports -region [format "top:%.3f-%.3f" $start $end]
    puts [format "pins %-14s %4d on the spine edge from %.1f to %.1f um" $name [llength $ports] $start $end]
    set start $end
  }
  place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance $corner {*}[strap_exclusions]
}

# Keep the spine-edge pins off the M5 strap pairs, which the grid runs up to that edge, and off
# their via stacks to the edge rail. The pins are placed before the grid, so the pairs are found
# from the grid's own settings across the die.
proc strap_exclusions {} {
  global strap_width strap_spacing strap_pitch strap_offset strap_clearance
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set pair_width [expr {2 * $strap_width + $strap_spacing}]
  set exclusions {}
  for {set x $strap_offset} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
    set west [expr {$x - $strap_width / 2 - $strap_clearance}]
    set east [expr {$x - $strap_width / 2 + $pair_width + $strap_clearance}]
    set west [expr {max(0.0, $west)}]
    set east [expr {min($die_width, $east)}]
    lappend exclusions -exclude [format "top:%.3f-%.3f" $west $east]
  }
  puts "pins: [expr {[llength $exclusions] / 2}] M5 strap pairs kept clear on the spine edge"
  return $exclusions
}

# Top power grid

# Rails and M5/M6 straps for the top's own rows, as in the slice; these stop at the slices
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  lassign [dict get $straps $layer] width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M7 straps over the whole die pick up the slices' M6 pins; M8 and M9 carry the current from the
# bumps. The whole sign-off of run 27 read 3.17% of static drop on VDD at u_slice_2, against the top's
# 2% share, with M7 straps 0.544 um wide, M8 and M9 pairs every 21.6 um and each bump taken as one
# strap-wide point. Run 32 widened the M7 straps to 1.088 um, over the deck's 0.64 um limit on M7
# (88 M7.W.2 markers) and the technology LEF's width table, which ends at 0.544 um. The M7 straps are
# 0.544 um wide again and stand twice as dense, every 5.4 um, and the M8 and M9 pairs every 10.8 um:
# trial run 34 read 1.49% on VDD and 1.55% on VSS against run 32's 2.04% and 1.96%.
lassign [dict get $straps M7] width spacing pitch offset
add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the cuts above M6 wider than the generator's default, which breaks the via spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join each slice's M6 supply pins to the M7 straps that cross it
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fba_slice \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Bump array on M9. Bumps stand on every second M9 strap of their net, 21.6 um apart across, and
# in rows 43.2 um apart, and the VSS rows lie half that step (21.6 um) from the VDD rows, so that a
# bump's nearest neighbour of the other supply is about 21.8 um away. Each bump's pad, 16 um across,
# joins the strap under it along its length: the list gives eleven feed points 1.6 um apart (one
# strap width) along the strap for each bump, as the feed of the IR-drop analysis.
proc report_feed {} {
  check_pin_clearance
  set block [ord::get_db_block]
  set pitch [ord::microns_to_dbu 43.2]
  set pad_step [ord::microns_to_dbu 1.6]
  set feed [open $::build/reports/bumps.txt w]
  puts $feed "# net layer x_um y_um"
  set count 0
  set die_bottom [[$block getDieArea] yMin]
  set row_offset [dict create VDD [expr {$pitch / 2}] VSS 0]
  foreach net_name $::supply_nets {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
    set straps [lsort -integer -index 0 $straps]
    set index 0
    foreach strap $straps {
      lassign $strap x y_min y_max
      if {$index % 2 == 0} {
        for {set y [expr {$die_bottom + [dict get $row_offset $net_name]}]} {$y < $y_max} {incr y $pitch} {
          if {$y <= $y_min} {
            continue
          }
          for {set point -5} {$point <= 5} {incr point} {
            set point_y [expr {$y + $point * $pad_step}]
            puts $feed [format "%s M9 %.3f %.3f" $net_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $point_y]]
          }
          incr count
        }
      }
      incr index
    }
  }
  close $feed
  puts "bump array: $count bumps, eleven feed points each, on M9 in $::build/reports/bumps.txt"
}

# Fail where a pin lies on a supply shape of its own layer or within the clearance of one. The pins
# are placed before the grid, so this holds their exclusions to the grid as it was laid.
proc check_pin_clearance {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set clearance [ord::microns_to_dbu $::strap_clearance]
  set reach [ord::microns_to_dbu 1.0]

  # Collect the supply shapes near the die edges
  set shapes {}
  foreach net_name $::supply_nets {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[$box xMin] > [$die xMin] + $reach && [$box xMax] < [$die xMax] - $reach \
          && [$box yMin] > [$die yMin] + $reach && [$box yMax] < [$die yMax] - $reach} {
          continue
        }
        dict lappend shapes [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set faults 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $shapes $layer]} {
          continue
        }
        foreach shape [dict get $shapes $layer] {
          lassign $shape x0 y0 x1 y1
          if {[$box xMin] < $x1 + $clearance && [$box xMax] > $x0 - $clearance \
            && [$box yMin] < $y1 + $clearance && [$box yMax] > $y0 - $clearance} {
            if {$faults < 10} {
              puts "pin [$bterm getName] on $layer lies within the clearance of a supply strap"
            }
            incr faults
            break
          }
        }
      }
    }
  }
  if {$faults > 0} {
    flow_fail "$faults pins lie on or beside the supply straps"
  }
  puts "pins: none within [format %.3f $::strap_clearance] um of a supply strap"
}

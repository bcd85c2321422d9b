# Top power grid

# Rails and M5/M6 straps for the top's own rows, as in the slice; these stop at the slices
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  lassign [dict get $straps $layer] width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M7 straps over the whole die pick up the slices' M6 pins; M8 and M9 carry the current from the bumps
lassign [dict get $straps M7] width spacing pitch offset
add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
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

# Bump array on M9: one bump every 43.2 um along each M9 strap, so each supply has a feed point
# about every 21.6 um across and 43.2 um along; the list is the feed for the IR-drop analysis
proc report_feed {} {
  check_pin_clearance
  set block [ord::get_db_block]
  set pitch [ord::microns_to_dbu 43.2]
  set feed [open $::build/reports/bumps.txt w]
  puts $feed "# net layer x_um y_um"
  set count 0
  foreach net_name $::supply_nets {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        for {set y [expr {[$box yMin] + $pitch / 2}]} {$y < [$box yMax]} {incr y $pitch} {
          puts $feed [format "%s M9 %.3f %.3f" $net_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
          incr count
        }
      }
    }
  }
  close $feed
  puts "bump array: $count feed points on M9 in $::build/reports/bumps.txt"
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

# Top power grid

# Rails and M5/M6 straps for the top's own rows, as in the slice; these stop at the slices
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole die pick up the slices' M6 pins; M8 and M9 carry the current from the bumps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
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

# Slice power grid

# Rails on M1 and M2 under the rows, M5 straps over the logic, M6 straps that are also the slice's
# supply pins, where the top's grid lands
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid slice -layer M6 -width $supply_pin_width -spacing $supply_pin_spacing \
  -pitch $supply_pin_pitch -offset $supply_pin_offset -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Cover each SRAM with its own M5 straps, which take its M4 supply bars up to the M6 pins. The
# grid keeps the halo above and below the SRAM, where the logic's straps stop, but none at its
# sides, so that the two SRAMs of a back-to-back pair are covered to their common edge.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -halo [list 0 $macro_halo 0 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -spacing $strap_spacing \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

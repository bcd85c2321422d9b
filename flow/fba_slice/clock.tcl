# Slice clock tree

# Price clock wires on M5, where the trunks are routed, rather than at the platform's mean value
set_wire_rc -clock -layer M5

# Build from strong LVT buffers. Skew is bounded so that the builder does not spend it on timing
# and the port registers stay within 30 ps of the mean; the level's share of the insertion budget
# is 210 ps at the slow corner. Times are in ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_macro_buffer BUFx8_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 50

# Take the SRAMs' clock pins off the clock net and return {instance pin} for each. Left on, they
# get a macro tree of their own, clocked well before the registers.
proc clock_detach_macros {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      lappend held [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $held] SRAM clock pins taken off the clock net"
  return $held
}

# Follow a clock net up to its source: 1 if it comes from the port through buffers alone, 0 if a
# clock gate lies on the way
proc clock_net_ungated {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Give each SRAM a clock buffer of its own beside its clock pins, fed from the net that feeds the
# nearest ungated leaf buffer of the register tree, so that the SRAM is clocked at the registers' level.
# Hung straight on a leaf net, the SRAMs' 25 fF pins slowed that leaf by some 200 ps.
proc clock_attach_macros {held buffer_cell} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]
        && [clock_net_ungated $net]} {
      lassign [[$driver findITerm Y] getAvgXY] found x y
      lappend leaves [list [[$driver findITerm A] getNet] $x $y]
    }
  }
  if {[llength $leaves] == 0} {
    flow_fail "clock: no ungated leaf net of the register tree"
  }

  # Group the held pins by SRAM
  set pins {}
  foreach entry $held {
    lassign $entry inst_name pin_name
    dict lappend pins $inst_name $pin_name
  }
  dict for {inst_name pin_names} $pins {
    set inst [$block findInst $inst_name]
    set sum_x 0
    set sum_y 0
    foreach pin_name $pin_names {
      lassign [[$inst findITerm $pin_name] getAvgXY] found px py
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
    }
    set px [expr {$sum_x / [llength $pin_names]}]
    set py [expr {$sum_y / [llength $pin_names]}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set loads {}
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $best
      lappend loads [get_pins $inst_name/$pin_name]
    }

    # Place the buffer just past the halo on the SRAM's pin edge, in the logic
    set box [$inst getBBox]
    set step [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? -3.0 : 3.0}]
    set name [string map {. _} $inst_name]
    set location [list [expr {[ord::dbu_to_microns $px] + $step}] [ord::dbu_to_microns $py]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location \
      -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name
    puts [format "clock: %s (%s) on %s through its own buffer, %.1f um from the leaf" $inst_name \
      [join $pin_names {, }] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# Take the tree's non-default rule off the nets of the clock input ports. The builder puts its wide
# rule on core_clk from the input pin on, so the slice's M5 wire widened 0.168 um inside the pin and
# the top's routing check of run 35 found two M5 end-of-line keep-out markers at that step in seven
# of the eight slices. The input net is a few microns of wire to the root buffer.
proc clock_after_tree {} {
  set block [ord::get_db_block]
  set cleared {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} {
        continue
      }
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
        continue
      }
      $net setNonDefaultRule NULL
      lappend cleared [$net getName]
    }
  }
  puts "clock: non-default rule cleared on [llength $cleared] clock input nets: $cleared"
  if {[llength $cleared] == 0} {
    flow_fail "no clock input net carries the tree's non-default rule; check the tree's rules"
  }
}

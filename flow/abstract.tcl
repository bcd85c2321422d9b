# Abstract of a placed level

source [file join [file dirname [info script]] setup.tcl]

# Write the views of one corner in this session; a second corner needs a session of its own, or
# each view takes the clock-to-output of the slowest corner loaded
set corner $::env(FLOW_CORNER)
puts "abstract of $design at the $corner corner"

# Read the placed database, or the stage and folder that the caller names
set stage 6_detail_place
if {[info exists ::env(FLOW_ABSTRACT_STAGE)]} {
  set stage $::env(FLOW_ABSTRACT_STAGE)
}
set views $build/abstract
if {[info exists ::env(FLOW_ABSTRACT_DIR)]} {
  set views $::env(FLOW_ABSTRACT_DIR)
}
read_libraries
read_db $build/$stage.odb

# Copy the constraints without their driving cells. The timing model would count an input's driver
# into every arc, and the top drives the pins with its own cells.
file mkdir $views
set view_sdc $views/$design.$corner.sdc
set source [open $::env(FLOW_SDC)]
set copy [open $view_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
  puts "note: $::env(FLOW_SDC) sets no driving cell"
}
puts "abstract constraints: $view_sdc, without $dropped set_driving_cell lines"

# Time a routed stage on its extracted wires, and read the constraints after them, since the port
# delays count from the register nearest the mean clock arrival on those wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set_wire_values
if {$routed} {
  set ::clock_tree_built 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
strict_queries on
read_sdc $view_sdc
strict_queries off
check_constraint_matches
if {!$routed} {
  estimate_parasitics -placement
}

# The bloated obstruction of each layer runs past the pin edge and covers every pin, so the top's
# router finds no access point for them. Rewrite the obstruction of the pin layers and the layers
# next to them as a solid body up to a strip below the pins, and within the strip as the level's own
# wires, vias and supply shapes found there. The metal of a pin's own net that meets the pin on its
# layer is written as part of the pin, so that a top wire ending on the pin's inner edge continues
# into metal of its own net, as it does in the layout; so is such metal that ends within 0.05 um
# below the pin, as a via's pad under the pin's wire. Cut in the obstruction at the pin's edge, it
# gave the top's router an end of line against the obstruction at the north slices' M3 pins (run 14,
# 22 markers; none in runs 21 and 23). Other metal of a pin's own net stops 0.05 um below that pin.
# The cells have no shapes above M2, and the SRAMs stand below the strip.
proc strip_box {layer box} {
  upvar 1 strip_boxes strip_boxes strip_bottom strip_bottom
  lassign $box x0 y0 x1 y1
  if {$y1 <= $strip_bottom || ![dict exists $strip_boxes $layer]} {
    return
  }
  dict lappend strip_boxes $layer [list $x0 [expr {max($y0, $strip_bottom)}] $x1 $y1]
}

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc open_pin_strip {lef_file} {
  global strip_layers
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # Collect the signal pins' shapes by layer
  set pins {}
  set pin_names {}
  set extensions {}
  set lowest [$die yMax]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend pins [$bterm getNet] [list $layer $rect]
        dict set pin_names [$bterm getNet] [$bterm getName]
        set lowest [expr {min($lowest, [$box yMin])}]
      }
    }
  }

  # Start the strip 0.1 um below the deepest pin, more than the widest spacing of the pin layers
  set strip_bottom [expr {$lowest - [ord::microns_to_dbu 0.1]}]
  set strip_boxes {}
  foreach layer $strip_layers {
    dict set strip_boxes $layer {}
  }

  # Take the signal wires and their vias in the strip, and cut a pin's own net below that pin
  set pin_gap [ord::microns_to_dbu 0.05]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set own_pins {}
    if {[dict exists $pins $net]} {
      set own_pins [dict get $pins $net]
    }
    $itr begin $wire
    while {[$itr next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[lindex $box 3] <= $strip_bottom} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [via_layers $via]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        set cut $box
        set extended 0
        foreach pin $own_pins {
          lassign $pin pin_layer pin_rect
          if {$pin_layer ne $layer || [lindex $cut 0] >= [lindex $pin_rect 2] || [lindex $cut 2] <= [lindex $pin_rect 0]} {
            continue
          }
          if {[lindex $box 3] >= [lindex $pin_rect 1] - $pin_gap} {
            # Metal that meets the pin, or ends within the gap below it, becomes part of the pin
            set piece [list [lindex $box 0] [expr {max([lindex $box 1], $strip_bottom)}] \
              [lindex $box 2] [expr {min([lindex $box 3], [lindex $pin_rect 1])}]]
            if {[lindex $piece 3] > [lindex $piece 1]} {
              dict lappend extensions $net [list $layer $piece]
            }
            set extended 1
          } else {
            lset cut 3 [expr {min([lindex $cut 3], [lindex $pin_rect 1] - $pin_gap)}]
          }
        }
        if {$extended} {
          continue
        }
        if {[lindex $cut 3] > [lindex $cut 1]} {
          strip_box $layer $cut
        }
      }
    }
  }

  # Take the supply rails, straps and their vias in the strip
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [via_layers $via]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          strip_box $layer $rect
        }
      }
    }
  }

  # Pin extensions by pin name
  set pin_extensions {}
  set extension_count 0
  dict for {net pieces} $extensions {
    dict set pin_extensions [dict get $pin_names $net] $pieces
    incr extension_count [llength $pieces]
  }

  # Rewrite the obstruction of those layers in the LEF, keeping the others as written, and add the
  # extensions to their pins' ports
  set source [open $lef_file]
  set text [read $source]
  close $source
  set output {}
  set layer {}
  set written {}
  set in_obstruction 0
  set pin_name {}
  set in_port 0
  set added 0
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin_name]} {
      set in_port 0
    } elseif {$pin_name ne "" && [regexp {^\s*PORT\s*$} $line]} {
      set in_port 1
    } elseif {$in_port && [regexp {^\s*END\s*$} $line]} {
      set in_port 0
      if {[dict exists $pin_extensions $pin_name]} {
        foreach piece [dict get $pin_extensions $pin_name] {
          lassign $piece piece_layer piece_box
          lappend output "      LAYER $piece_layer ;"
          lappend output [format "        RECT  %s ;" [lmap value $piece_box {ord::dbu_to_microns $value}]]
          incr added
        }
      }
    } elseif {$pin_name ne "" && [string trim $line] eq "END $pin_name"} {
      set pin_name {}
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {[dict exists $strip_boxes $layer]} {
        lappend output $line
        set body [list [$die xMin] [$die yMin] [$die xMax] $strip_bottom]
        foreach box [concat [list $body] [dict get $strip_boxes $layer]] {
          lappend output [format "     RECT  %s ;" [lmap value $box {ord::dbu_to_microns $value}]]
        }
        dict lappend written $layer [concat [list $body] [dict get $strip_boxes $layer]]
        continue
      }
    } elseif {$in_obstruction && [dict exists $strip_boxes $layer] && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    lappend output $line
  }
  set sink [open $lef_file w]
  puts $sink [join $output \n]
  close $sink
  if {$added != $extension_count} {
    flow_fail "wrote $added of $extension_count pin extensions into the LEF"
  }

  # Check that no signal pin is covered on its own layer
  set covered 0
  dict for {net net_pins} $pins {
    foreach pin $net_pins {
      lassign $pin pin_layer pin_rect
      if {![dict exists $written $pin_layer]} {
        continue
      }
      lassign $pin_rect px0 py0 px1 py1
      foreach box [lindex [dict get $written $pin_layer] 0] {
        lassign $box x0 y0 x1 y1
        if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
          incr covered
          break
        }
      }
    }
  }
  set count 0
  dict for {layer boxes} $strip_boxes {
    incr count [llength $boxes]
  }
  puts [format "obstruction: body up to %.3f um on %s, and %d shapes of the strip above it; %d pin extensions on %d pins" \
    [ord::dbu_to_microns $strip_bottom] $strip_layers $count $extension_count [dict size $pin_extensions]]
  if {$covered > 0} {
    flow_fail "obstruction covers $covered signal pins on their own layers"
  }
}

# Block every layer that the level uses, once, and time it from its placed netlist
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set strip_layers {M3 M4 M5 M6}
  open_pin_strip $views/$design.lef
}
write_timing_model -library_name ${design}_${corner} $views/$design.$corner.lib
puts "wrote the $corner abstract of $design from $stage"

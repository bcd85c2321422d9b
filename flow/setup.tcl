# Flow setup

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)

source $flow_dir/checks.tcl

# Level settings
source $flow_dir/$level/setup.tcl

# Tool settings that lie outside OpenROAD's own commands
if {[info exists ::env(FLOW_SETTINGS)] && [file exists $::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}

proc read_libraries {} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  foreach lef $::extra_lefs {
    read_lef $lef
  }
  foreach lib [concat $::env(FLOW_CELL_LIBS) $::env(FLOW_MACRO_LIBS) $::extra_libs] {
    read_liberty $lib
  }
}

# Read the mode's constraints with every query held to match something
proc read_constraints {} {
  strict_queries on
  read_sdc $::env(FLOW_SDC)
  strict_queries off
  check_constraint_matches
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
}

proc load_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_constraints
  set_wire_values
  set_dont_use $::env(FLOW_DONT_USE)
  unset_dont_use $::keep_use
}

proc save_stage {name} {
  write_db $::build/$name.odb
  puts "saved $::build/$name.odb"
}

proc report_stage_timing {name} {
  set report $::build/reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
  report_checks -path_delay min -group_path_count 2 -format full_clock_expanded > $::build/reports/$name.hold.rpt
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set summary [open $::build/reports/$name.summary.rpt w]
  puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, $worst)}]]
  puts $summary [format "setup_tns_ps %.1f" $total]
  puts $summary [format "setup_worst_slack_ps %.1f" $worst]
  puts $summary [format "hold_worst_slack_ps %.1f" $hold]
  close $summary
  puts [format "timing %s: worst slack %.1f ps, tns %.1f ps, hold %.1f ps" $name $worst $total $hold]
  report_checks -path_delay max -group_path_count 1 -format end > $::build/reports/$name.groups.rpt
}

# Count the standard cells, the SLVT ones among them and the rows' use; fail above the SLVT share
proc report_cell_counts {name {slvt_limit_pct 32.0}} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set physical 0
  set macros 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
      incr physical
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set share [expr {100.0 * $slvt / max(1, $cells)}]
  set report [open $::build/reports/$name.cells.rpt w]
  foreach {key value} [list \
    standard_cells $cells \
    slvt_cells $slvt \
    slvt_share_pct [format %.1f $share] \
    physical_cells $physical \
    macros $macros \
    cell_area_um2 [format %.1f $cell_area] \
    row_area_um2 [format %.1f $row_area] \
    utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]]] {
    puts $report "$key $value"
  }
  close $report
  puts [format "cells %s: %d standard cells, %d SLVT (%.1f%%), rows %.1f%% used" $name $cells $slvt $share \
    [expr {100.0 * $cell_area / $row_area}]]
  if {$share > $slvt_limit_pct} {
    flow_fail [format "SLVT share %.1f%% over %.0f%%" $share $slvt_limit_pct]
  }
}

# List the buffers that drive a pin over its slew limit, with the test inputs free of their case
# analysis, as mode shift times them
proc slew_buffers {} {
  set block [ord::get_db_block]
  set report_file $::build/reports/8_route.slew_drivers.rpt
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -violators > $report_file
  read_constraints
  set stream [open $report_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set buffers {}
  foreach line $lines {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match BUFx* [[$inst getMaster] getName]] && $inst ni $buffers} {
      lappend buffers $inst
    }
  }
  return $buffers
}

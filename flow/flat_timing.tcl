# Flat timing of the top and its slices

source [file join [file dirname [file normalize [info script]]] checks.tcl]

set corner $::env(FLAT_CORNER)
if {$corner ni {slow typical fast}} {
  flow_fail "flat timing: corner '$corner' is none of slow, typical, fast"
}
set out $::env(FLAT_OUT)
file mkdir $out
file delete $out/summary.rpt
set started [clock milliseconds]

# Read the corner's cells and the SRAMs
puts "flat $corner: reading libraries, netlists and parasitics"
foreach lib [concat $::env(FLAT_CELL_LIBS) $::env(FLAT_MACRO_LIBS)] {
  read_liberty $lib
}

# Link the top with the slice's netlist under each of its instances
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fba_top

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fba_slice"] {get_full_name $cell}]]
set macros $::env(FLAT_MACROS)

# Name the slice instance that holds a pin or cell, or top
proc pin_level {name} {
  set slash [string first / $name]
  if {$slash > 0 && [string range $name 0 $slash-1] in $::slices} {
    return [string range $name 0 $slash-1]
  }
  return top
}

# Count standard and SLVT cells by level. The kit's fillers and taps have no Liberty view; any other
# cell without one would be linked as an empty box, so stop at it.
set physical_only {FILLER* TAPCELL*}
set known {}
foreach lib_cell [get_lib_cells */*] {
  dict set known [get_name $lib_cell] 1
}
set counts {}
foreach level [concat top $slices] {
  dict set counts $level {cells 0 slvt 0}
}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set master [get_property $cell ref_name]
  if {![dict exists $known $master]} {
    if {1 ni [lmap pattern $physical_only {string match $pattern $master}]} {
      flow_fail "flat timing: [get_full_name $cell] is a $master, which no Liberty file read gives"
    }
    continue
  }
  if {$master in $macros} {
    continue
  }
  set level [pin_level [get_full_name $cell]]
  dict with counts $level {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
set report [open $out/cells.rpt w]
puts $report "slice_instances [llength $slices]"
set flat_cells 0
set flat_slvt 0
foreach level [concat top $slices] {
  dict with counts $level {
    set flat_cells [expr {$flat_cells + $cells}]
    set flat_slvt [expr {$flat_slvt + $slvt}]
  }
}
foreach {label level} [list top top slice [lindex $slices 0]] {
  puts $report "$label standard_cells [dict get $counts $level cells]"
  puts $report "$label slvt_cells [dict get $counts $level slvt]"
}
puts $report "flat standard_cells $flat_cells"
puts $report "flat slvt_cells $flat_slvt"
close $report
foreach level $slices {
  if {[dict get $counts $level] ne [dict get $counts [lindex $slices 0]]} {
    puts "flat timing: $level has [dict get $counts $level cells] cells, [lindex $slices 0] [dict get $counts [lindex $slices 0] cells]"
  }
}

# Read the top's parasitics, then the slice's under each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Count the port budgets from the register that the top's own timing counts them from. Read flat,
# the constraints would take the register nearest the mean arrival of every register on the die,
# slices included, whose mean lies about 20 ps before the top's: run 34 met hold at the top and
# missed it flat by 2.3 ps at a writer input, from wr0_color[3] to u_writer_port_0.main_beat[4].
set reference_file [open $::env(FLAT_PORT_REFERENCE)]
set reference_pin [string trim [read $reference_file]]
close $reference_file
if {[llength [get_pins -quiet $reference_pin]] != 1} {
  flow_fail "flat timing: the top's port reference $reference_pin is not one pin of the flat design"
}
set source [open $::env(FLAT_SDC)]
set text [read $source]
close $source
set call {[at_mean_arrival core_clk]}
set replaced [regexp -all -- {\[at_mean_arrival core_clk\]} $text]
set text [string map [list $call "\[list -clock core_clk -reference_pin \[get_pins {$reference_pin}\]\]"] $text]
if {$replaced != 1} {
  flow_fail "flat timing: $replaced calls of at_mean_arrival core_clk in $::env(FLAT_SDC), where one was expected"
}
set flat_sdc $out/constraints.sdc
set sink [open $flat_sdc w]
puts -nonewline $sink $text
close $sink
puts "flat $corner: port budgets count from the top's register $reference_pin"

# Read the functional constraints and note each query that matches nothing flat. The tree is built,
# so the clock arrivals are the propagated ones.
set ::clock_tree_built 1
strict_queries on
read_sdc $flat_sdc
strict_queries off
set_propagated_clock [all_clocks]
set report [open $out/constraints.rpt w]
foreach query $::flow_unmatched {
  puts $report "unmatched constraint query: $query"
}
close $report

# Run a test's own step, such as a delay that it puts into a slice's clock
if {[info exists ::env(FLAT_HOOK)] && $::env(FLAT_HOOK) ne ""} {
  source $::env(FLAT_HOOK)
}

# Setup and hold paths
puts "flat $corner: timing"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} > $out/hold.rpt
set setup_worst [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold_worst [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]

# Write the ten worst endpoints of a check, with where each path starts and ends, and then the worst
# of each place among the 200 worst, since the ten may all lie in one
proc write_worst_endpoints {stream check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [sta::time_sta_ui [$end slack]] [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  }
  set rank 0
  set seen {}
  foreach end [lsort -real -index 0 $ends] {
    lassign $end slack start finish
    set from [pin_level $start]
    set to [pin_level $finish]
    if {$from eq $to && $from eq "top"} {
      set place top
    } elseif {$from eq $to} {
      set place inside
    } else {
      set place boundary
    }
    incr rank
    if {$rank <= 10 || $place ni $seen} {
      puts $stream [join [list $check $rank [format %.1f $slack] $place $from $to $finish $start] \t]
    }
    lappend seen $place
  }
}

set report [open $out/endpoints.tsv w]
puts $report [join {check rank slack_ps place start_level end_level endpoint startpoint} \t]
write_worst_endpoints $report setup
write_worst_endpoints $report hold
close $report

# Unconstrained endpoints and any other warning of the constraint check. A port that carries a
# generated clock is a clock, and an input that reaches no pin starts no path; both are let pass
# and named.
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $out/unconstrained.rpt
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unconstrained {}
set let_pass {}
set section ""
set stream [open $out/unconstrained.rpt]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![string is space [string index $line 0]]} {
    set section $line
    if {![string match "*unconstrained endpoint*" $section]} {
      lappend unconstrained $section
    }
    continue
  }
  set name [string trim $line]
  if {![string match "*unconstrained endpoint*" $section]} {
    continue
  }
  if {$name in $clock_ports} {
    lappend let_pass "$name clock output"
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    lappend let_pass "$name unread input"
    continue
  }
  lappend unconstrained "$section $name"
}
close $stream
set stream [open $out/unconstrained.rpt a]
foreach item $let_pass {
  puts $stream "let pass: $item"
}
close $stream

puts "flat $corner: clock arrivals"

# Clock arrival at every register and SRAM clock pin, early and late rise. Every sink takes the
# rising edge. The SRAMs' write clocks are no register clock pins to the timer, so they are added.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro $macros {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro" *] -filter "is_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
  }
}
set report [open $out/clock_latency.tsv w]
puts $report [join {pin kind level clock early_ps late_ps} \t]
set sram_pins 0
set late_max ""
set late_min ""
dict for {name pin} [lsort -dictionary -stride 2 -index 0 $sinks] {
  set kind flop
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    set kind sram
    incr sram_pins
  }
  set clocks [join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] ,]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$clocks eq "" || ![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    puts $report [join [list $name $kind [pin_level $name] none none none] \t]
    continue
  }
  puts $report [join [list $name $kind [pin_level $name] $clocks [format %.1f $early] [format %.1f $late]] \t]
  if {$late_max eq "" || $late > $late_max} {
    set late_max $late
  }
  if {$late_min eq "" || $late < $late_min} {
    set late_min $late
  }
}
close $report
if {$late_max eq ""} {
  flow_fail "flat timing: no clock pin has an arrival"
}

# Mean register arrival that the port budgets count from
set reference [mean_clock_arrival core_clk]

# Summary, ended by a closing line so that a reader sees a complete file
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set peak_mb 0
if {![catch {open /proc/self/status} stream]} {
  if {[regexp {VmHWM:\s+(\d+)} [read $stream] -> peak_kb]} {
    set peak_mb [expr {$peak_kb / 1024}]
  }
  close $stream
}
set summary [list \
  corner $corner \
  setup_wns_ps [format %.1f $setup_worst] \
  setup_tns_ps [format %.1f $setup_total] \
  hold_wns_ps [format %.1f $hold_worst] \
  hold_tns_ps [format %.1f $hold_total] \
  unconstrained_endpoints [llength $unconstrained] \
  unconstrained_let_pass [llength $let_pass] \
  unmatched_queries [llength $::flow_unmatched] \
  clock_sinks [dict size $sinks] \
  sram_clock_pins $sram_pins \
  clock_late_max_ps [format %.1f $late_max] \
  clock_late_spread_ps [format %.1f [expr {$late_max - $late_min}]] \
  port_reference_mean_ps [format %.1f $reference] \
  session_seconds [format %.0f $seconds] \
  peak_memory_mb $peak_mb]
set report [open $out/summary.rpt.new w]
dict for {key value} $summary {
  puts $report "$key $value"
  puts "flat $corner $key $value"
}
puts $report "end"
close $report
file rename -force $out/summary.rpt.new $out/summary.rpt
foreach item $unconstrained {
  puts "flat $corner unconstrained: $item"
}
foreach query $::flow_unmatched {
  puts "flat $corner unmatched constraint query: $query"
}

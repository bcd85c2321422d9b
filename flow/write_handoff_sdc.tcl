# Hand-off constraints of one level, mode and corner

source [file join [file dirname [file normalize [info script]]] handoff_timing.tcl]

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_file $::env(HANDOFF_OUT)
set started [clock milliseconds]

# Read the finished level, with the slice's LEF and view at the top, and the corner's parasitics
handoff_read_level
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints on the built tree, with the reference helper that they source
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
handoff_analysis

# Read the parasitics again, since the helper's arrival query keeps the loads from before set_load
read_spef $::env(HANDOFF_SPEF)

# Write what the timer holds
set raw_file $out_file.raw
write_sdc -no_timestamp -digits 3 $raw_file

# Replace each reference pin by its clock arrival at this corner. The timer counts a -max delay, of an
# input or an output alike, from the late arrival at the reference pin and a -min delay from the
# early one, so each side gets its own number.
set stream [open $raw_file]
set lines [split [read -nonewline $stream] \n]
close $stream
set resolved {}
set references {}
set pattern {^(set_(input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
foreach line $lines {
  if {![regexp $pattern $line -> command direction value middle pin rest]} {
    if {[string match *-reference_pin* $line]} {
      flow_fail "hand-off constraints: reference pin not understood in: $line"
    }
    lappend resolved $line
    continue
  }
  if {[regexp {(^| )-max( |$)} $middle]} {
    set side max
  } elseif {[regexp {(^| )-min( |$)} $middle]} {
    set side min
  } else {
    flow_fail "hand-off constraints: delay with neither -min nor -max: $line"
  }
  set property arrival_${side}_rise
  set arrival [get_property [get_pins $pin] $property]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    flow_fail "hand-off constraints: reference pin $pin has no clock arrival"
  }
  dict set references $pin $property $arrival
  set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
  lappend resolved [format "%s %.3f %s %s" $command $delay $middle $rest]
}

# Stop at anything that still leans on the sign-off's helper
foreach line $resolved {
  if {[regexp {^\s*source\s} $line] || [string match */opt/signoff* $line] || [string match *-reference_pin* $line]} {
    flow_fail "hand-off constraints: a line still needs the helper: $line"
  }
  if {[regexp {^set_(input|output)_delay (\S+)} $line -> direction value] && ![string is double -strict $value]} {
    flow_fail "hand-off constraints: a port delay is no number: $line"
  }
}
if {![dict size $references]} {
  flow_fail "hand-off constraints: $::env(HANDOFF_SDC) gave no port delay a reference pin"
}

# Write the file with a header that names its source
set stream [open $out_file.new w]
puts $stream "# $level, mode $mode, $corner corner: constraints as the timer holds them on the finished level"
puts $stream "# Written by flow/write_handoff_sdc.tcl from $::env(HANDOFF_SDC), $::env(HANDOFF_DEF) and $::env(HANDOFF_SPEF)."
dict for {pin arrivals} $references {
  dict for {property arrival} $arrivals {
    puts $stream [format "# Port delays count from the core clock at %s, %s %.3f ps at this corner." $pin $property $arrival]
  }
}
puts $stream "# Time units ps, capacitance fF. Time with propagated clocks, on-chip variation and recovery and removal checks."
puts $stream [join $resolved \n]
close $stream
file rename -force $out_file.new $out_file
file delete $raw_file

# Report the worst slacks with the reference, for comparison with the written file's
dict for {role slack} [handoff_worst_by_role] {
  puts [format "handoff_sdc %s %s %s %s %.3f" $level $mode $corner $role $slack]
}
puts [format "handoff_sdc %s %s %s wrote %s in %.0f s" $level $mode $corner $out_file \
  [expr {([clock milliseconds] - $started) / 1000.0}]]

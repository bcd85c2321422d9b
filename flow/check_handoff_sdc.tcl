# Timing of a hand-off constraint file on its own

source [file join [file dirname [file normalize [info script]]] handoff_timing.tcl]

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc_file $::env(HANDOFF_OUT)
set result_file $::env(HANDOFF_RESULT)
set started [clock milliseconds]
file delete $result_file

# Refuse a file that still leans on the sign-off's helper
set stream [open $sdc_file]
set text [read $stream]
close $stream
if {[regexp -line {^\s*source\s} $text] || [string match */opt/signoff* $text] || [string match *-reference_pin* $text]} {
  flow_fail "hand-off check: $sdc_file sources a file or names a reference pin"
}
if {[llength [info commands at_mean_arrival]]} {
  flow_fail "hand-off check: the session already has the sign-off's helper"
}

# Read the level, the file alone and then the parasitics
handoff_read_level
puts "hand-off check: reading $sdc_file"
read_sdc $sdc_file
handoff_analysis
read_spef $::env(HANDOFF_SPEF)

# Write the worst slack of each check, ended by a closing line
set stream [open $result_file.new w]
dict for {role slack} [handoff_worst_by_role] {
  puts $stream [format "%s %s %s %s %.3f" $level $mode $corner $role $slack]
  puts [format "hand-off check %s %s %s %s %.3f ps" $level $mode $corner $role $slack]
}
puts $stream end
close $stream
file rename -force $result_file.new $result_file
puts [format "hand-off check %s %s %s timed in %.0f s" $level $mode $corner [expr {([clock milliseconds] - $started) / 1000.0}]]

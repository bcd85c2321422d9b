# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Synchronizer flops stay plain
set excluded {}
set exclude_file [open $build/1_synth/scan_exclude.txt]
while {[gets $exclude_file prefix] >= 0} {
  if {$prefix ne ""} {
    lappend excluded $prefix
  }
}
close $exclude_file

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  flow_fail "no scan_en net"
}

# Replace each DFFHQN by the SDFH of its size and threshold, under the same name and nets.
# Until the chains are stitched, each scan input takes its own flop's output, so that no
# tie net spans the block; the functional mode never selects it.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} {
    continue
  }
  set skip 0
  foreach prefix $excluded {
    if {[string first "$prefix." $name] == 0} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_$suffix]
  if {$scan_master eq "NULL"} {
    flow_fail "no scan twin SDFHx${size}_$suffix for $name"
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set loop $output
  if {$output eq "NULL"} {
    set loop $data
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $loop
  incr swapped
}
global_connect

# Fail on a plain flop left outside the synchronizers
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain != $kept} {
  flow_fail "[expr {$plain - $kept}] plain flops left after the swap"
}
puts "scan swap: $swapped flops to SDFH, $kept synchronizer flops kept"
set report [open $build/reports/4_scan.rpt w]
puts $report "swapped $swapped"
puts $report "kept $kept"
close $report

check_supplies $supply_nets floorplan
save_stage 4_scan

# Top clock tree settings

# Price clock wires on M5, where the trunks are routed, rather than at the platform's mean value
set_wire_rc -clock -layer M5

# Build from strong LVT buffers. The slices stay on the tree as sinks, and the builder balances
# the top's registers against each slice's internal latency from its timing model
# (max_clock_tree_path), so the top's flops land near the slices' flops. Skew is bounded so that
# the builder does not spend it on timing and the port registers stay within 30 ps of the mean.
# The level's share of the insertion budget is 330 ps to a slice pin at the slow corner. Times
# are in ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 50

# Repair slew and capacitance on the test nets before the tree. The functional constraints hold
# scan_en and test_mode by case analysis, and the repair leaves a constant net alone, so the routed
# top of run 16 had 254 pins over the 200 ps slew bound: test_mode up to 1.47 ns at the slices and
# 181 scan enable pins. Lift the case analysis for this repair only, with a margin for the routes,
# and read the constraints again after it.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10
read_constraints

# Delay the reset pins' nets behind their port buffers. In the shift mode the reset pins are timed as
# inputs on the shift clock, and in the whole sign-off of run 27 their release reached the reset
# synchronizers' clear pins 74.9 ps (slow), 62.1 ps (typical) and 53.5 ps (fast) before removal
# allowed, and lite_rst_n reached u_clock_ctrl.lite_reset_q 6.6 ps short of hold at the fast corner.
# The functional constraints drop the reset pins' hold checks, so the flow's hold repair does not see
# these paths. Eight BUFx2 add about 160 ps at the slow corner and 70 ps at the fast one, well within
# the reset pins' one-period bound.
set reset_delay_ports {core_rst_n lite_rst_n}
set reset_delay_stages 8
set reset_delay_cell BUFx2_ASAP7_75t_L

# The tree builder gives its nets a non-default rule of wider width and spacing. Where such a wire ends
# on a slice's clock pin, its wide end meets the slice's pin and obstruction, and the routing check of
# the whole sign-off of run 32 found 16 M5 end-of-line keep-out markers (Lef58EolKeepOut) there, on
# clknet_leaf_* nets at the slices' clock pins. Clear the rule on every net that reaches a slice pin.
proc clock_after_tree {} {
  set cleared {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
        continue
      }
      $net setNonDefaultRule NULL
      lappend cleared [$net getName]
    }
  }
  puts "clock: non-default rule cleared on [llength $cleared] nets at slice pins: $cleared"
  if {[llength $cleared] == 0} {
    flow_fail "no net at a slice pin carries the tree's non-default rule; check the tree's rules"
  }
}

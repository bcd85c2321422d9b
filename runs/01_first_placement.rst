First placement of both levels
==============================

The first pass through placement, before the committed constraints and before any timing repair.
The top ran with ``FLOW_UNCONSTRAINED=warn``, because an early top SDC left ``lite_clk_out`` and
``scan_out`` without a delay, so its figures are not a pass of the flow's own checks.

Worst paths
-----------

Slow corner, ideal clocks, 5% OCV, 30 ps setup uncertainty, scan flops and clock gates in.

==================================================================  ==========  =========
Path                                                                Group       Slack
==================================================================  ==========  =========
``core_rst_n`` to ``u_config.u_config_regs.column_error[22]``       path delay  -137.9 ps
``u_fabric_xbar.g_column[1].u_stage.g_lane[1].main_register[238]``  core_clk    -115.8 ps
slice ``u_inflight.commit_after[31]``                               core_clk    +53.7 ps
==================================================================  ==========  =========

The reset path runs from the pin through the test bypass of ``u_core_reset_sync``, which synthesis
built as an OA222 with a redundant term ``(!core_rst_n | delay[1])``. With ``test_mode`` held at 0
by case analysis that term still passes ``core_rst_n``, so the pin reaches every synchronous-reset
flop through the whole reset tree, bounded by the reset's ``set_max_delay`` of 909 ps. The report
shows 230 ps of buffering ahead of the OA222 and a chain of ``load_slew`` and ``rebuffer`` cells
behind it. The lane misses were fabric crossbar lane registers fed across the spine. Only
``repair_design`` ran after global placement.

Figures
-------

=====================  =================  ===============
Figure                 Slice              Top
=====================  =================  ===============
synthesis cells        14,515             88,794
floorplan utilization  54.3%              29.3% (no target)
placed utilization     56.9%              not recorded
placed WNS             0 (slack +53.7)    -137.9 ps
placed TNS             0                  -37,030.2 ps
=====================  =================  ===============

Fix that followed: timing repair after global placement (run 02).

Runs 39 and 40: make signoff from a clean checkout
==================================================

Run 39 is ``THREADS=8 make signoff`` in a fresh clone of commit ``e79090c`` with an empty
``build/``, on 2026-12-21 from 14:55. It built both levels to GDS, ran the sign-off command whole on
each level with ``--record``, and then the project's own checks. All 13 steps passed in 4,317 s
(72 minutes). The finished DEF of each level is byte for byte that of run 38 (``cmp``), so the
flow repeats exactly at a pinned thread count.

Run 40 repeats it on the release commit ``4eabb47``, which adds three bench tests for surviving
mutants, the four-state check's bad input for the revised write channel, the budget sheet's
reading of the plan, and run 39's recorded figures. It started at 16:13, and all 13 steps passed in
4,422 s (74 minutes)::

  13 passed, 0 failed
  wall 4422 s

Its DEFs equal run 39's, and every figure of both whole sign-offs equals run 39's but the mutation
check's, where the new tests raise the top's control-logic share from 17 of 20 to 18 of 20 and the
slice's from 26 of 30 and 14 of 20 to 29 of 30 and 16 of 20. ``--record`` left
``runs/signoff.csv`` unchanged. ``make handoff`` on run 40's build passed, and its manifest equals
the one made on run 38's build but for the run times inside the flat timing summaries.

Verdicts
--------

From ``build/signoff/fba_slice/report.json`` and ``build/signoff/fba_top/report.json`` of runs 39 and 40::

  SIGNOFF PASS fba_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN fba_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open item is its pending row::

  OPEN  drc          3 of 4 items passed, 1355 s
        fail rule/M4.W.3: 2546 of 'M4 vertical width may not be an even integer multiple of its
        minimum width' at (250.90, 87.14) in fba_top, (251.11, 87.14) in fba_top, ... [open: tool: ...]

``make black-box-markers`` on the same GDS::

  black box markers: 2546 markers of M4.W.3; 40 black boxes in 8 blocks
  ok   all 2546 markers of M4.W.3 lie on 13 of the black boxes

Top figures of the whole sign-off (slow corner unless named)::

  PASS  size         logic cells 49,098 (synthesized 49,450) against 51,000
  PASS  slack        45 of 45 items: setup +31.2 ps (SS), +145.9 (TT), +201.7 (FF); hold +7.4 ps (FF)
  PASS  clocks       port registers within 11.3 ps of their mean (core_clk, SS, 3,652 registers);
                     clock slew 41.0 ps (limit 60)
  PASS  ir           drop/VDD 1.2946 % (at most 2), drop/VSS 1.6177 % (at most 2)
  PASS  power        498.5 mW on the run test=workload, mode func, corner TT
  PASS  lvs          7 of 7 items;  routing 6 of 6 items, 0 router violations
  PASS  goals        4 of 4 items: die 135,462.6 um2 (goal at most 136,100), write rate 100%

The slice's: setup +58.5 ps, hold +8.1 ps, 57.5 mW, IR drop 0.37% (VDD) and 0.42% (VSS) against
1%, die 8,078.9 um2 (goal at most 8,100).

Flat timing
-----------

``build/flat/slow/summary.rpt``::

  setup_wns_ps 9.0          hold_wns_ps 25.0         unconstrained_endpoints 0
  clock_sinks 54961         clock_late_max_ps 513.2  clock_late_spread_ps 64.6
  port_reference_mean_ps 446.0

``build/flat/fast/summary.rpt``: setup +203.2 ps, hold +4.6 ps. The worst core_clk setup path
(``build/flat/slow/setup.rpt``) runs from ``u_reader_port_0.answer_surface[0]`` through the
surface base select and the slot address adder to ``u_reader_port_0.g_ar_entry[3].entry[34]``::

                               1322.55   data required time
                               -1313.55   data arrival time
                                  9.00   slack (MET)

The worst hold path at the fast corner runs from ``wr0_data[204]`` to
``u_writer_port_0.main_beat[226]`` (+4.6 ps).

Own checks
----------

Floorplan checks of both levels, the scan shift simulation of the slice (4 chains of 1,156 or
1,157 flops) and of the flat top (8 chains of 6,860 or 6,861 flops), the four-state check, flat
timing with its bad input, and ``make black-box-markers`` with its bad input all passed.

What this run does not cover
----------------------------

The SRAM timing and power rest on the kit's typical-only SRAM Liberty and on 5 mW per SRAM, so the
SRAM paths, the power and the IR drop are estimates. The top's M4.W.3 markers are judged by the
project's own check, not by the sign-off command. ``make handoff`` is not part of ``make signoff``;
it was run after run 40 on the same build. ``make bench-entries-16`` and ``make bench-mixed-cases``
are not part of it either; their figures come from runs on the same RTL (run 38).

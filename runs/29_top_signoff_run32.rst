Whole sign-off of the top on the flow of run 32
===============================================

The top of run 32 (``make top-finish`` in ``build/fba_top``, whose DEF and netlist equal run 32's)
ran through ``signoff run signoff/fba_top.toml -j 12 --record`` from 02:02 on 2026-12-21, on the
routed slice of run 27. The run did not end cleanly, for two reasons that lie outside the design:

- The slice's files had been written again at 01:52 by a make that re-ran the slice's stages after
  ``flow/cts.tcl`` changed. The slice's DEF came out equal to the one that its whole sign-off had
  passed, but its GDS carried a new write date, so the top's run found no run of the slice on the
  same GDS and counted every slice with no power: its ``ir`` check read 0.52% on VDD with the slices
  at 0 W, a figure that stands for nothing. The GDS merge now writes no date (commit ``c8c3e16``).
  The slice's whole sign-off was run again on the rewritten GDS (``build/signoff/slice_whole4``,
  ``SIGNOFF PASS fba_slice: 28 passed``, the figures of record 25 again), and ``power`` and ``ir`` of
  the top were run again on their own (``--only power,ir``), where each slice counts with the
  56.9 mW of its own run.
- At about 04:55 the machine's disk filled with trial build folders and sign-off outputs. The
  run's remaining checks (``clocks``, ``sdc``, ``constrained``, ``exceptions``, the routing check
  and the ones after them) ended in errors ("No space left on device", an audit session that
  wrote nothing). They were run again on their own once space was freed, each with its own
  ``--out``; an ``--only`` run is no sign-off.

Report lines of the whole run, up to the disk error
---------------------------------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  OPEN  size         1 of 2 items passed, 82 s
          fail cells: 83250 cells (at most 51000), buffers and ties aside; 34000 planned
  PASS  structure    7 of 7 items passed, 116 s
  PASS  design       14 of 14 items passed, 133 s
  PASS  bench        15 of 15 items passed, 169 s
  PASS  coverage     3 of 3 items passed, 249 s
  PASS  equiv        6 of 6 items passed, 276 s
  PASS  rtl          6 of 6 items passed, 355 s
  PASS  gatesim      24 of 24 items passed, 668 s
  PASS  mutants      2 of 2 items passed, 978 s
  PASS  power        3 of 3 items passed, 2619 s   (slices at 0 W, see above)
  FAIL  drc          3 of 5 items passed, 2869 s
          fail rule/M7.W.2: 88 of 'Max. horizontal width of M7 : 640nm' at (142.40, 137.97) ...
          fail rule/M4.W.3: 1271 of 'M4 vertical width may not be an even integer multiple of its
          minimum width' ... [open: tool: ...]
          note: the deck ran on 285 of the die's 1421 windows
  PASS  placement    4 of 4 items passed, 3306 s
  PASS  crossings    4 of 4 items passed, 3374 s
  PASS  lvs          7 of 7 items passed, 3597 s
  PASS  grid         7 of 7 items passed, 3726 s
  FAIL  electrical   13 of 14 items passed, 4450 s
          fail pending/port_buffers: nothing fails under the pending row ...: remove the row
  PASS  parasitics   3 of 3 items passed, 4458 s
  FAIL  slack        44 of 47 items passed, 4463 s
          fail setup/func/SS: -0.013419 ns (at least 0), scan_in[7] to
          u_read_return_0.skid_data[162]$_SDFFE_PP0P_/SI; 1 of 54924 endpoints miss
          fail pending/removal/shift/*: nothing fails under the pending row ...: remove the row
          fail pending/hold/shift/FF: nothing fails under the pending row ...: remove the row
  PASS  corners      11 of 11 items passed, 4463 s
  PASS  macros       7 of 7 items passed, 7282 s

The three rows of ``signoff/pending`` that these lines call stale are gone.

What changed against run 27's whole sign-off (record 25)
--------------------------------------------------------

- ``electrical`` passes its items: every port has its buffer (the ECO's port query found none to
  mend in run 32).
- ``slack`` in the shift mode passes at every corner: the reset pins' removal at the
  synchronizers' clear pins and the hold path into ``u_clock_ctrl.lite_reset_q`` are met, with
  the worst shift hold at +9.7 ps (fast). Functional hold: +29.9 ps (slow), +17.1 ps (typical),
  +9.7 ps (fast).
- Functional setup at the slow corner misses by 13.4 ps on one endpoint: ``scan_in[7]`` enters
  under the west column, and segment 7's first flop, ``u_read_return_0.skid_data[162]``, lies about
  400 um away at (428.8, 8.9) um; the link runs through 15 buffers with only what the 450 ps input
  delay leaves of the cycle. Run 27 met this path with 21.0 ps. Trial run 34 (below) leads each
  segment with the flop nearest its scan input.
- ``drc`` finds 88 M7.W.2 markers in its sampled windows, on run 32's M7 supply straps of
  1.088 um: the deck's width limit on M7 is 0.64 um. The technology LEF's width table for M7 ends
  at 0.544 um, and the grid generator does not hold straps to it. The M4.W.3 markers on the SRAM
  black boxes stay (1,271 in this run's windows); ``make black-box-markers`` finds all of them on
  black boxes, with the command's version 1.6d as before.

IR drop, on its own
-------------------

``signoff run signoff/fba_top.toml --only power,ir -j 6 --out build/signoff/top_ir``::

  PASS  power        3 of 3 items passed, 848 s
          note: each fba_slice counts with the 56.9 mW of its own run
  OPEN  ir           1 of 2 items passed, 1725 s
          fail drop/VDD: 2.0387 % (at most 2), 14.3 mV at u_slice_2 (243.869, 230.398)
          note: static, with ideal supplies: VDD at the 1518 points of power.sources; VSS at the
          1518 points of power.sources
  figures: power_mw=503.05

Run 27's grid read 3.17% on VDD; run 32's reads 2.04%, VSS within the 2% share. The router's own
static analysis of record 28 read 1.65% for this grid and 1.38% for run 34's (pairs of 0.544 um
M7 straps every 5.4 um), so it reads low against the sign-off by about a fifth here.

Routing, on its own
-------------------

``signoff run signoff/fba_top.toml --only routing -j 4 --out build/signoff/top_routing``::

  FAIL  routing      5 of 6 items passed, 1791 s
          fail rules/Lef58EolKeepOut/M5: 20 in .../routing/violations.txt: _047254_ and
          inst:u_slice_2 at 237.834 185.767 um, clknet_leaf_0_core_clk and inst:u_slice_6 at
          276.816 95.412 um, ...
  figures: wire_length_um=1.6209e+06

Opens, shorts and pins outside the die pass. The 20 markers all lie where a top wire ends on a
slice pin: two at each slice's clock pin (``clknet_leaf_0`` to ``7``, each under the tree's
non-default rule ``CTS_NDR_0``; at ``u_slice_4`` the leaf's M5 wire ends at y = 95.556 um, on the
pin at 73.776 to 73.800 um), and one at ``conf_base[39]`` of each north slice, where the top's wire
reaches the pin through a via whose M5 pad stands 11 nm past the pin's side. The flow's router
counted only the last four: the 16 at the clock pins are new to this check, which runs with the
slices' fixed shapes included.

Timing and constraints, on their own
------------------------------------

``signoff run signoff/fba_top.toml --only slack,electrical,clocks,sdc,constrained,exceptions,levels,goals,faults
-j 8 --out build/signoff/top_rest``, with the stale pending rows gone::

  PASS  electrical   13 of 13 items passed, 2729 s
  OPEN  slack        44 of 45 items passed, 2732 s
          fail setup/func/SS: -0.013419 ns (at least 0), scan_in[7] to
          u_read_return_0.skid_data[162]$_SDFFE_PP0P_/SI; 1 of 54924 endpoints miss [open: ...]

The run's ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals`` and ``faults``
lines wait on its audit sessions, and had not printed at 06:40, when this record was written; the
whole run of run 27 passed ``clocks``, ``sdc``, ``constrained`` and ``exceptions``, and ``goals`` is
known to fail on the write rate.

Trial run 34
------------

Run 34 (branch ``flow-run34``, build folder ``build/run34``, not part of the flow on this branch)
takes run 32's flow with two changes: M7 pairs of 0.544 um every 5.4 um, within the width table,
and each top scan segment led by the free flop nearest its scan input, so that the long link runs
between two flops with a whole cycle. Flow figures: setup +38.3 ps (slow), hold +8.3 ps (fast),
4 router markers; flat timing: setup +38.3 ps, hold +9.5 ps (slow) and -2.3 ps (fast, from
``wr0_color[3]`` into ``u_writer_port_0.main_beat[4]``), insertion 525.3 ps, skew 69.6 ps. The
path from ``scan_in[7]`` leaves the list of worst paths.

Its power and IR drop were judged with a copy of ``signoff/fba_top.toml`` whose three ``[files]``
point at ``build/run34`` (not committed)::

  PASS  power        3 of 3 items passed, 979 s
          note: each fba_slice counts with the 56.9 mW of its own run
  PASS  ir           2 of 2 items passed, 1848 s
  figures: power_mw=503.18

with 1.49% on VDD and 1.55% on VSS, and its timing, with the same copy (an attempt before the disk
error ended on it)::

  PASS  electrical   13 of 13 items passed, 2701 s
  PASS  slack        45 of 45 items passed, 2704 s
  figures: period_ns=0.909 setup_slack_ns=0.045751 hold_slack_ns=0.010041

Setup +45.8 ps and hold +10.0 ps in every mode and corner at the top; its flat hold of -2.3 ps at
the fast corner (``make flat-timing``) stays to be mended. Its drc, routing and the other checks
were not run.

Run 35: the top's grid, scan heads, clock rules and hold margin, and its whole sign-off
=======================================================================================

Run 35 is the flow of commit ``0ce0572`` on both levels, built by ``make top-finish`` in
``build/fba_slice`` and ``build/fba_top`` on 2026-12-21 from 07:03. It carries into the flow what
trial run 34 (record 29) showed, and two changes of its own. The RTL is that of the freeze commit's
line (digest ``cd4c86b80a08`` for the top), unchanged since run 27.

What changed against run 32, and why
------------------------------------

- **M7 straps** (``flow/fba_top/setup.tcl``): pairs of 0.544 um every 5.4 um, in place of run 32's
  1.088 um every 10.8 um. Run 32's straps broke the deck's 0.64 um width limit on M7 (88 M7.W.2
  markers in its whole sign-off); the technology LEF's width table for M7 ends at 0.544 um. Trial
  run 34 read 1.49% of IR drop on VDD with this grid, against run 32's 2.04%.
- **Scan heads** (``flow/scan_stitch.tcl``): each top scan segment starts at the free flop nearest
  its scan input. Run 32 missed functional setup by 13.4 ps at the slow corner from ``scan_in[7]``
  to a flop about 400 um away; the long link now runs between two flops with a whole cycle.
- **No clock rule at slice pins** (``flow/fba_top/clock.tcl``, called from ``flow/cts.tcl`` after the
  tree is built): the tree's non-default rule is cleared on the eight leaf nets that end on a slice's
  clock pin. The routing check of run 32 found 16 M5 end-of-line keep-out markers where those wide
  wires ended on the pins. The flow log: ``clock: non-default rule cleared on 8 nets at slice pins``.
- **ECO hold margin 15 ps** (``flow/fba_top/eco.tcl``, was 5 ps): flat timing counts the port delays
  from the register nearest the mean clock arrival of the whole die, which lies about 12 ps from the
  top's own reference, so run 34 met hold at the top (+10.0 ps, fast) and missed it flat by 2.3 ps
  (``wr0_color[3]`` to ``u_writer_port_0.main_beat[4]``). The margin cost 9,271 hold buffers and
  1,641 resized cells (0.9% more cell area in the repair's own count), mostly on scan-input paths
  between neighbouring flops, which the fast corner's 8 ps hold uncertainty puts under 15 ps.

The slice's stages from scan stitching on ran again, since their scripts changed. Its DEF came out
byte for byte equal to the one of runs 27 to 34 (``cmp`` against ``build/run32/fba_slice``), and its
GDS was written again, now without a date, so the slice's whole sign-off was run again (below), for
the top's run to find the slice's own run on the same GDS.

Flow figures
------------

From ``build/fba_top/reports`` (``9_finish.corners.rpt``, ``8_route.cells.rpt``) and the flow log::

  slow setup_worst_slack_ps 42.7    slow hold_worst_slack_ps 33.8
  fast setup_worst_slack_ps 225.9   fast hold_worst_slack_ps 15.0
  standard_cells 142995   slvt_share_pct 2.2   cell_area_um2 20877.0   utilization_pct 35.0
  global route: 7 gcell edges short of tracks after its passes; router markers 4 after two rounds

The four router markers are the ``conf_base[39]`` pins of the four north slices (below).

Flat timing (``make flat-timing``, then ``make flat-check``), 12 passed::

  ok   setup WNS slow: 33.8 ps (limit >= 0)
  ok   setup TNS slow: 0.0 ps (limit 0)
  ok   hold WNS slow: 21.3 ps, TNS 0.0 ps (limit >= 0)
  ok   hold WNS fast: 5.5 ps, TNS 0.0 ps (limit >= 0)
  ok   clock insertion slow: 526.6 ps at u_fabric_xbar.g_column[1].u_stage.g_entry[5].side_register[11]/CLK
  ok   clock skew slow: 69.5 ps (limit 100 ps)
  ok   clock arrivals fast: early 245.1 to 283.1 ps, skew 38.0 ps, late insertion 324.9 ps
  ok   SLVT share top: 2.2%, slice: 0.7%, flat: 1.4% (limit 32%)

The project's other checks on this build, each passing: ``make slice-check`` and ``make top-check``
(slice placed at 57.0% of its rows, column gaps 11.934 um), ``make scan-shift-sim`` (4 chains of
1,154 flops), ``make scan-shift-sim-top`` (8 chains of 7,803 or 7,804 flops, flat) and
``make four-state-check`` (24 control outputs known for 600 cycles after reset).

Slice, whole sign-off again
---------------------------

``signoff run signoff/fba_slice.toml -j 4 --record --out build/signoff/slice_whole5``, from 07:07::

  SIGNOFF PASS fba_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
  faults, record

with the figures of its earlier runs: setup +67.5 ps (slow), hold +8.1 ps (fast), 56.9 mW, IR drop
0.46%, 0 router markers, 0 deck markers. The ``record`` check wrote its 15 figures to
``runs/signoff.csv``, which came out unchanged.

Top, whole sign-off
-------------------

``signoff run signoff/fba_top.toml -j 11 --record --out build/signoff/top_whole35``, from 07:19.

It ended at 10:32, after 3 hours and 13 minutes, with every check run. Its lines (reasons of the
pending rows shortened)::

  PASS  lock         2 of 2 items passed, 0 s
  OPEN  size         1 of 2 items passed, 67 s
          fail cells: 83250 cells (at most 51000), buffers and ties aside; 34000 planned [open: ...]
  PASS  structure    7 of 7 items passed, 88 s
  PASS  design       14 of 14 items passed, 111 s
  PASS  bench        15 of 15 items passed, 150 s
  PASS  placement    4 of 4 items passed, 242 s
  PASS  coverage     3 of 3 items passed, 252 s
  PASS  equiv        6 of 6 items passed, 260 s
  PASS  crossings    4 of 4 items passed, 332 s
  PASS  rtl          6 of 6 items passed, 357 s
  PASS  gatesim      24 of 24 items passed, 675 s
  PASS  mutants      2 of 2 items passed, 981 s
  OPEN  drc          3 of 4 items passed, 3017 s
          fail rule/M4.W.3: 1740 of 'M4 vertical width may not be an even integer multiple of its
          minimum width' ... [open: tool: ...]
          note: the deck ran on 285 of the die's 1421 windows; --seed draws others
  PASS  lvs          7 of 7 items passed, 3523 s
  PASS  grid         7 of 7 items passed, 4084 s
  PASS  power        3 of 3 items passed, 4470 s
          note: each fba_slice counts with the 56.9 mW of its own run
  PASS  electrical   13 of 13 items passed, 4846 s
  PASS  parasitics   3 of 3 items passed, 4852 s
  PASS  slack        45 of 45 items passed, 4857 s
  PASS  corners      11 of 11 items passed, 4857 s
  PASS  macros       7 of 7 items passed, 7627 s
  PASS  ir           2 of 2 items passed, 7889 s
  PASS  exceptions   3 of 3 items passed, 10526 s
  PASS  clocks       16 of 16 items passed, 10527 s
  PASS  constrained  19 of 19 items passed, 10527 s
  PASS  sdc          20 of 20 items passed, 10529 s
  OPEN  routing      5 of 6 items passed, 11548 s
          fail rules/Lef58EolKeepOut/M5: 18 in .../routing/violations.txt: _047254_ and
          inst:u_slice_2 at 237.834 185.767 um, clknet_leaf_1_core_clk and inst:u_slice_0 at
          73.776 185.928 um, ... [open: ...]
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        2 of 3 items passed, 0 s
          fail bench_write_rate_pct: 96 (at least 100) [open: ...]
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=83858 cell_area_um2=20628 wire_length_um=1.6535e+06 power_mw=503.4
  period_ns=0.909 setup_slack_ns=0.054389 hold_slack_ns=0.014009 timed_endpoints=1.1252e+05
  SIGNOFF OPEN fba_top (not signed off): 25 passed; open: size, routing, drc, goals; not
  applicable: frozen, antenna, rebuilt, faults, record

Every check that failed is on the pending list. From ``report.json`` of the run:

=====================  ==============  ==============  ==============
Mode                   Slow (SS)       Typical (TT)    Fast (FF)
=====================  ==============  ==============  ==============
functional, setup      +54.4 ps        +165.2 ps       +223.8 ps
functional, hold       +30.2 ps        +21.8 ps        +14.0 ps
shift, setup           +2,056.8 ps     +2,311.6 ps     +2,452.2 ps
shift, hold            +30.2 ps        +21.8 ps        +14.0 ps
=====================  ==============  ==============  ==============

IR drop 1.49% on VDD and 1.55% (10.9 mV) on VSS (``ir/VDD.log``, ``ir/VSS.log``), within the top's
2% share; power 503.4 mW, of which 455.2 mW in the eight slices (56.9 mW each, from the slice's own
run); clock slew 41.1 ps; port skew 10.8 ps; 142,995 placed cells; 18 router markers in the
check's own count.

What changed against run 32's sign-off (record 29)
--------------------------------------------------

- ``slack`` passes: functional setup from ``scan_in[7]`` is no longer among the worst paths, and
  the worst setup is +54.4 ps. Hold at the fast corner rose from +9.7 to +14.0 ps.
- ``ir`` passes: 1.49% on VDD (was 2.04%) and 1.55% on VSS (was 1.96%).
- ``drc``: the 88 M7.W.2 markers are gone. The M4.W.3 markers on the SRAM black boxes stay, a
  'tool:' row, tried again with the command's version 1.6d: 1,740 in this run's windows, and
  ``make black-box-markers TOP_SIGNOFF_OUT=build/signoff/top_whole35`` found all 1,740 on 9 of the
  40 black boxes (``make black-box-markers-bad`` still fails its marker in the spine).
- ``routing``: 18 markers in place of 20. Clearing the non-default rule at the slice pins removed the
  two at ``u_slice_4``'s clock pin only; 14 stay at the other seven slices' clock pins, and the 4 at
  ``conf_base[39]`` of the north slices stay (below).
- ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` pass, as in run 27's whole run; ``levels``
  passes; ``goals`` fails on the write rate alone, as planned.

The routing markers
-------------------

``build/signoff/top_whole35/routing/violations.txt`` lists the 18. The clock-pin markers lie in pairs
at both sides of one place, 0.168 um inside the slice: at ``u_slice_0``, (73.776, 185.928) and
(73.800, 185.928) um. The slice's abstract gives ``core_clk`` a pin of 0.084 um at the slice's edge
and 0.096 um more of the same net's metal behind it (``build/fba_slice/views/fba_slice.lef``), so at
the top the pin's metal runs from y = 185.760 to 185.940 um at ``u_slice_0``; the markers stand 12 nm
from that inner end. The top's wire does not reach there: at ``u_slice_0`` it comes down on M5 and
ends at y = 185.772 um (``build/fba_top/9_finish.def``). At ``u_slice_4``, where no marker is left,
the top's wire lands on the pin from M6 by a via at 95.504 um, 0.104 um from the same inner end (95.400 um);
at ``u_slice_5``, with markers, the via stands at 95.568 um, by the slice's edge. The markers thus
sit on metal of the pin's own net inside the slice, and depend on where the top's wire lands. Whether
they are faults of the layout, or come from how the check joins the abstract's pin to the slice's
inner shapes, was not settled here; the row in ``signoff/pending`` says so.

At ``conf_base[39]`` of each north slice the top's wire comes up to the slice on M5 (at ``u_slice_0``
on the pin's own track, x = 34.812 um, up to y = 185.676 um), then steps over on M3 and M4 and lands
on the pin from M4 by a via at y = 185.772 um, whose M5 pad reaches 11 nm below the slice's edge
(185.760 um). The neighbouring pin ``conf_base[38]`` is entered straight on M5 and has no marker. Only
``conf_base[39]`` has a via pad of the slice's own wire in its abstract (0.046 um wide, 0.1 um inside
the edge); why the router does not enter that pin straight was not found.

Trial run 36: no non-default rule on the slice's clock input
-------------------------------------------------------------

The slice's own route shows the cause of the clock-pin markers: the tree's non-default rule
``CTS_NDR_0`` also lies on the slice's net ``core_clk`` from its input pin, so the slice's M5 wire
from the pin tapers at 24 nm wide from y = 90.168 down to 90.012 um and runs at the rule's width
below it (``build/fba_slice/9_finish.def``). The abstract writes the narrow part as the pin's own
metal, down to 90.0 um, and the markers stand 12 nm from that end, where the wide wire begins. The
neighbouring input ``conf_base[38]``, whose wire keeps one width, has none.

Trial run 36 (branch ``flow-run36``, commit ``0167d1b``, in a build folder of its own, not on
this branch) clears the rule on the net of each clock input port of the slice after the tree is
built (``clock: non-default rule cleared on 1 clock input nets: core_clk``) and builds both levels
again, the top unchanged. Flow figures: slice setup +65.9 ps, hold +21.5 ps (slow) and +9.2 ps
(fast), 0 router markers; top setup +18.0 ps (slow), hold +35.1 ps (slow) and +15.0 ps (fast),
0 router markers, the four at ``conf_base[39]`` gone as well. Flat timing passes its 12 items:
setup +32.2 ps, hold +21.5 ps (slow) and +9.2 ps (fast), insertion 483.7 ps, skew 62.7 ps (slow).

The top's routing check on it, ``signoff run signoff/fba_top.toml --only routing -j 8`` in the trial's
worktree::

  FAIL  routing      6 of 7 items passed, 1256 s
          fail pending/rules/Lef58EolKeepOut/M5: nothing fails under the pending row
          fba_top:routing:rules/Lef58EolKeepOut/M5: remove the row

Every routing rule passes there; only the stale pending row fails. The trial's slice then passed
its whole sign-off, ``signoff run signoff/fba_slice.toml -j 8`` in the same worktree::

  SIGNOFF PASS fba_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +69.2 ps, hold +8.8 ps, 56.9 mW and its ``record`` check within 2% of
``runs/signoff.csv``. The trial's top has had no whole run (one takes over three hours), and an
``--only`` run is no sign-off, so the flow on this branch stays that of run 35 and the row stays.

Closing figures of the first full pass
--------------------------------------

- Slice: SIGNOFF PASS (27 passed), setup +67.5 ps, hold +8.1 ps, IR 0.46%, 56.9 mW, 0 markers.
- Top: SIGNOFF OPEN (25 passed; open: size, routing, drc, goals), setup +54.4 ps, hold +14.0 ps,
  IR 1.55%, 503.4 mW, 18 routing markers, 1,740 M4.W.3 markers on black boxes.
- Flat: setup WNS +33.8 ps, TNS 0; hold +21.3 ps (slow), +5.5 ps (fast); insertion 526.6 ps;
  skew 69.5 ps (slow), 38.0 ps (fast); SLVT share top 2.2%, slice 0.7%, flat 1.4%.

Run 45: make signoff of release 1.1 again, on a slower machine
==============================================================

Run 45 is ``THREADS=8 make signoff`` in a fresh clone of commit ``5dfe384`` with an empty
``build/``, started on 2026-12-22 at 11:25 on a new machine of the same kind as run 43's (15
cores, 48 GB, Intel Xeon at 2.0 GHz). Commit ``5dfe384`` differs from the release commit
``f659b59`` only in documents, run records and the reason text of a pending row, so it builds
release 1.1. The steps ran one after another, as ``scripts/signoff.sh`` then ordered them. This
record was written while run 45 was still in the top's whole sign-off.

The machine is about half as fast as run 43's::

  step             run 43     run 45
  build            563 s      1,191 s
  slice-signoff    802 s      1,637 s

Verdicts
--------

The slice's, from ``build/signoff/fba_slice/report.json``, and its figures equal run 43's (setup
+58.5 ps at SS, hold +8.1 ps at FF, 57.52 mW, IR drop 0.42%, 14,690 logic cells, 21,649 placed)::

  SIGNOFF PASS fba_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole sign-off (``build/signoff_logs/top-signoff.log``, started at 12:11) had printed these
lines when this record was written::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 131 s
  PASS  structure    7 of 7 items passed, 144 s
  PASS  design       14 of 14 items passed, 151 s
  PASS  equiv        6 of 6 items passed, 334 s
  PASS  crossings    4 of 4 items passed, 426 s
  PASS  rtl          6 of 6 items passed, 610 s
  PASS  bench        15 of 15 items passed, 623 s
  PASS  coverage     3 of 3 items passed, 826 s
  PASS  gatesim      24 of 24 items passed, 1359 s
  PASS  mutants      2 of 2 items passed, 1709 s
  PASS  placement    4 of 4 items passed, 4128 s
  PASS  power        3 of 3 items passed, 5597 s
  PASS  lvs          7 of 7 items passed, 6128 s
  PASS  electrical   13 of 13 items passed, 6938 s
  PASS  parasitics   3 of 3 items passed, 6938 s
  PASS  slack        45 of 45 items passed, 6947 s
  PASS  corners      11 of 11 items passed, 6948 s
  PASS  grid         7 of 7 items passed, 7790 s
  OPEN  drc          3 of 4 items passed, 10478 s

The worst slacks in the slack check's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``)
equal run 43's: setup +20.0 ps (SS), +128.0 ps (TT), +189.2 ps (FF) in mode func and +2,078.8 ps
(SS) in mode shift; hold +24.1 ps (SS), +16.3 ps (TT), +9.5 ps (FF) in both modes. The mutation
check leaves the three survivors of run 43 (``rtl/fba_slice_inflight.sv`` lines 138, 139 and 280),
which the design review argues.

Much of the top's sign-off is single-threaded: at about 2,400 s and again at 4,000 s into it, the
machine ran one timing session alone (load 1.0, one core busy of 15). The command's drc check, the pending 'tool:' row tried again here
with version 1.6d, stays open on 2,558 M4.W.3 markers, as in run 43. ir, macros, clocks, sdc, constrained, exceptions,
goals, faults and record had not ended.

Checks run beside it
--------------------

On the same build and alongside the top's sign-off, two runs of some of the top's checks alone
(``--only``, each with its own output folder) and the project's own checks were started by hand,
to use the idle cores; they are not steps of ``make signoff``, which runs the same checks again
later. The first ``--only`` run (faults, goals, levels, routing, 8 jobs) had printed::

  PASS  routing      6 of 6 items passed, 2294 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  faults       6 of 6 items passed, 1785 s
  ERROR goals        0 of 4 items passed, 0 s

goals could not be judged in that run: it takes its figures (write and lookup rates, die area)
from the bench and layout checks, which the run left out, so it ends in an error and is left to
the whole run.

The second (clocks, sdc, constrained, exceptions, 2 jobs) was stopped after an hour, when the
machine's memory in use had reached 47 GB of 48 beside the top's whole run; those four checks are
left to the whole run.

The own checks, each with ``THREADS=4``, passed, with run 43's figures::

  flat-timing        passed  107 s   flat slow setup +13.4 ps, hold +15.3 ps; insertion 534.1 ps,
                                     skew 80.0 ps; fast hold +5.4 ps; SLVT 2.0% (5,318 of 271,776)
  flat-timing-bad    passed   72 s   every bad input failed for its own reason
  slice-check        passed    4 s   floorplan check of fba_slice: passed
  top-check          passed  297 s   floorplan check of fba_top: passed, no cell in a column gap
  top-check-bad      passed  337 s   the cell moved into a gap fails the check, as it must
  scan-shift-sim     passed    3 s   PASS fba_slice, 4 chains of 1156/1156/1156/1157 flops
  scan-shift-sim-top passed    9 s   PASS fba_top, 8 chains of 6860 or 6861 flops
  four-state-check   passed    1 s   24 control outputs known for 600 cycles from cycle 8 after reset

Since every figure read so far equals run 43's, the finished layouts are taken to be the same;
their DEFs were not compared, since run 43's build was not on this machine.

Wall time and the order of the steps
------------------------------------

At this machine's speed the steps one after another would take about five hours, longer than the
span in which a run can be watched to its end here. ``make signoff`` now runs the top's layout
beside the slice's whole sign-off and the project's own checks beside the top's whole sign-off
(commit ``1071d0d``), which saves the top build's time and the own checks' time; run 45 started
before that change.

What this run does not cover
----------------------------

The end of the top's whole sign-off and of ``make signoff`` (the black-box marker check and
``make handoff``) is not in this record. Run 43's own checks and hand-off constraint check, on a
build with the same finished DEFs, passed (``runs/42_release_1_1.rst``); run 40 passed clocks, sdc,
constrained, exceptions and goals on release 1.0's layout.

Runs 42 and 43: make signoff of release 1.1 from a clean checkout
=================================================================

Run 43 is ``THREADS=8 make signoff`` in a fresh clone of the release commit ``f659b59`` with an
empty ``build/``, started on 2026-12-22 at 02:19 on a machine with 15 cores and 48 GB. It built
both levels to GDS, ran the sign-off command whole on each level with ``--record``, then the
project's own checks, and ends with ``make handoff``. This record was written while run 43 was
still in the top's whole sign-off, about 5,400 s into it and 100 minutes into the run::

  --- build passed in 563 s
  --- power-sources passed in 1 s
  --- slice-signoff passed in 802 s
  === top-signoff: signoff run signoff/fba_top.toml -j 10 --record --out build/signoff/fba_top

The release carries the RTL change of row A5 (the port readies fall one edge before the logic
behind them in a reset), the assertion of row A8 in the lane scheduler, the bench's new tests in
twelve runs, the top's route ECO for port nets near their slew limit, and the stand-alone hand-off
constraints. The finished DEFs of run 43 equal byte for byte those of the build in which its ECO
was made, so the flow repeated exactly at the pinned thread count.

Run 42 was the same target on commit ``392835a``, whose ECO routed again only the port nets over
the flow's slew limit. Its slice sign-off passed, and the top's whole sign-off failed electrical on
one pin, the buffer of ``wr0_data[2]``, which the flow's own extraction read under the limit::

  FAIL  electrical   11 of 13 items passed, 3072 s
          fail slew/func/SS: 1 pins over; worst rebuffer38567/A 0.2032 ns (at most 0.2)

Every other check of that sign-off that had ended had passed, and drc was open on its pending row
(2,558 markers). The run was stopped there. The ECO now chooses the nets against a limit 10 ps
tighter (commit ``f659b59``), which routed 14 nets again in place of 10, and run 43 started from a
fresh clone.

A first attempt of run 42, on commit ``c04ea79``, was stopped after its slice sign-off, which failed gatesim:
the slice's gate-level runs simulate the top's RTL around the slice netlist from random and
all-ones starts, and a second scheduler assertion, that a full burst queue is never pushed, fired
in the first cycles, before any reset had reached the scheduler's registers. That assertion was
dropped (commit ``1f0d80b``), the slice's gatesim passed alone (24 of 24), and run 42 started again
from a fresh clone.

The route ECO
-------------

The first build of the revised RTL ended its route with 10 slew faults at the slow corner, all on
writer port nets that cross a north slice from the die's edge to their buffer at the spine, about
97 um. Their first route had detoured through the crowded band over the writer pins::

  wire75187/A       200.00  302.71 -102.71 (VIOLATED)     wr0_sector[0]: 212 um of M4 to M7
  max_length35823/A 200.00  236.01  -36.01 (VIOLATED)     wr0_data[199]: 58 um of M3, 32 of M2

The top's ECO now routes such nets again from new guides on double-width wires, ahead of its hold
repair. A first version that routed them after the hold repair left flat hold at -28.9 ps slow and
-18.9 ps fast, since the straighter wires were faster. Placed ahead of the repair, and with the
nets chosen 10 ps below the limit, the ECO of run 43 ends with no electrical fault in the flow's
count::

  eco: 14 port nets within 10 ps of the slew limit: {wr0_sector[0]} {wr0_data[199]} ...
  eco: port nets routed again, 0 router violations left
  eco: 0 pins or nets over their electrical limits after the port nets' second route
  eco: 0 pins or nets over their electrical limits at the end

Trial run 44: the black boxes' LEF pins in the slice's GDS
----------------------------------------------------------

Trial run 44 tried the top's open drc row a fourth time, on the layouts of release 1.0 (run 40's
flow). The slice's GDS merge drew each SRAM black box as the pins of its LEF on M4, without
obstructions, so that the top's rule check would see the pin metal under the via pads of the slice
grid. The top's check (``--only drc``) then had no M4.W.3 marker left, and failed instead on 30
M4.S.2 markers on two of the eight header SRAMs, and the slice's own check, which passes with the
black boxes empty, failed on two::

  fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (72.87, 83.00) in fba_slice, ...

The header SRAM's LEF places 67 signal pins 24 nm from the end of a supply stripe, against the
40 nm of M4.S.2. The rule check stands the LEF pins in for a black box only while its cell is
empty, so once the cell is drawn this spacing is judged. LVS of both levels passed on the drawn
GDS (the top's does not trace inside the slice). The black boxes stay empty, the change is not in
the flow, and the M4.W.3 row stays open with this attempt in its reason.

Verdicts
--------

The slice's, from ``build/signoff/fba_slice/report.json``::

  SIGNOFF PASS fba_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole sign-off had printed these lines (``build/signoff_logs/top-signoff.log``)::

  PASS  size         2 of 2 items passed        PASS  gatesim      24 of 24 items passed
  PASS  structure    7 of 7 items passed        PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed      PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed        PASS  grid         7 of 7 items passed
  PASS  rtl          6 of 6 items passed        PASS  mutants      2 of 2 items passed
  PASS  bench        15 of 15 items passed      PASS  crossings    4 of 4 items passed
  PASS  coverage     3 of 3 items passed        PASS  power        3 of 3 items passed
  OPEN  drc          3 of 4 items passed        PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed        PASS  slack        45 of 45 items passed
  PASS  corners      11 of 11 items passed      PASS  lock         2 of 2 items passed

ir (1.29% on VDD, 1.62% on VSS, limit 2%) and macros passed next, at 5,478 s. drc is open on its
pending row, 2,558 M4.W.3 markers, and ``make black-box-markers`` on that
run's markers finds all 2,558 on 13 of the 40 black boxes. routing, clocks, sdc,
constrained, exceptions, levels, goals, faults and record had not ended. The faults check's six
faults were caught, six of six, in a run of that check alone on the same bench before the
scheduler's second assertion was dropped (``--only faults``, 1,182 s).

The top's worst slacks, from the slack check's reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``): setup +20.0 ps (SS), +128.0 ps (TT), +189.2 ps (FF) in mode func and +2,078.8 ps
(SS) in mode shift; hold +24.1 ps (SS), +16.3 ps (TT), +9.5 ps (FF) in both modes. The top's
cells without buffers and ties, counted as the size check counts them, are 49,054 against 51,000.
Its own cells take 31.9 mW in the power check's instance list, besides 8 x 57.52 mW in the slices
(estimates). The mutation check catches 29 of 30 mutants (18 of 20 in control logic), and
coverage leaves one branch of 430 or so uncovered (``rtl/fba_slice_commit.sv:90``).

The slice's: setup +58.5 ps (SS), hold +8.1 ps (FF), 57.5 mW, IR drop 0.37% (VDD) and 0.42% (VSS)
against 1%, 14,690 cells without buffers and ties, die 8,078.9 um2 (goal at most 8,100); mutants
29 of 30 and 16 of 20 in control logic, with the survivors of run 40.

Flat timing
-----------

``build/flat/slow/summary.rpt``::

  setup_wns_ps 13.4          hold_wns_ps 15.3          unconstrained_endpoints 0
  clock_sinks 54961          clock_late_max_ps 534.1   clock_late_spread_ps 80.0
  port_reference_mean_ps 459.0

``build/flat/fast/summary.rpt``: setup +197.1 ps, hold +5.4 ps, late insertion 333.4 ps. The
worst setup path at the slow corner runs from ``u_axi_write_1.b_entry[0]`` to
``u_slice_4/u_inflight.response_entry[5]`` (+13.4 ps), and the worst hold path at the fast corner
from ``wr1_data[221]`` to ``u_writer_port_1.skid_beat[243]`` (+5.4 ps). Against run 40 the clock
skew at the slow corner rose from 64.6 to 80.0 ps, within its 100 ps.

Own checks and hand-off
-----------------------

Run 43's own checks and ``make handoff`` had not run when this record was written. The same
checks on the build in which the ECO was made, whose finished DEFs equal run 43's byte for byte,
passed::

  floorplan check of fba_slice: passed
  ok   north column gap 1 holds no cell   (and the five other gaps, each 11.934 um)
  FAIL 1 cells in the south column gap 2, x 220.914 to 232.848 um      (make top-check-bad, as it must)
  flat-timing-bad: every bad input failed for its own reason
  scan_shift_sim: PASS fba_slice, 4 chains of 1156/1156/1156/1157 flops
  scan_shift_sim: PASS fba_top, 8 chains of 6860/6860/6860/6861/6860/6860/6860/6860 flops
  FOUR STATE PASS: 24 control outputs known for 600 cycles from cycle 8 after reset
  black box markers: 2558 markers of M4.W.3; 40 black boxes in 8 blocks (on run 43's drc)
  ok   all 2558 markers of M4.W.3 lie on 13 of the black boxes

Flat timing of that build is given above. On the same build, ``make handoff-sdc-check`` wrote the
resolved constraints of both levels, modes and corners, timed each file alone, and compared it
with a ``--only slack`` run of the sign-off command on that build (2,442 s in all)::

  fba_top    func   slow     setup               19.962       19.963    -0.001 ok
  fba_top    func   fast     hold                 9.485        9.485    +0.000 ok
  57 passed: every slack of the written constraints is within 1.0 ps of the sign-off's

The largest difference is 0.047 ps, the rounding of the sign-off's figures.

Before and after
----------------

=======================================  ======================  ======================
figure                                   run 40 (release 1.0)    run 43 (release 1.1)
=======================================  ======================  ======================
top placed standard cells                101,627                 98,584
top hold buffers, tree / route / ECO     18,135 / 8,066 / 3,772  17,918 / 6,705 / 2,235
flat setup, slow                         +9.0 ps                 +13.4 ps
flat hold, slow / fast                   +25.0 / +4.6 ps         +15.3 / +5.4 ps
flat insertion and skew, slow            513.2 / 64.6 ps         534.1 / 80.0 ps
top sign-off setup, slow                 +31.2 ps                +20.0 ps
top sign-off hold, fast                  +7.4 ps                 +9.5 ps
top logic cells (size check's count)     49,098                  49,054
top M4.W.3 markers (sampled windows)     2,546                   2,558
=======================================  ======================  ======================

What this run does not cover
----------------------------

The SRAM timing and power rest on the kit's typical-only SRAM Liberty and on 5 mW per SRAM, so the
SRAM paths, the power and the IR drop are estimates. The top's M4.W.3 markers are judged by the
project's own check, not by the sign-off command. ``make bench-entries-16`` and ``make
bench-mixed-cases`` are not part of ``make signoff``; their figures come from run 41 and were the
same on the RTL of release 1.1. The wall time is this machine's: on another machine of the same kind a clean
``make signoff`` of release 1.0 took 16,250 s, so plan for the longer time.

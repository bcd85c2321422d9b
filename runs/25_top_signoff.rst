Whole sign-off of both levels on the flow of run 27
===================================================

The finished top of run 27 (``build/run27``, copied to ``build/fba_top``) and the routed slice that
it was built on ran through the whole sign-off, one level at a time:

- ``signoff run signoff/fba_slice.toml -j 4 --record``, on the slice GDS with its SRAM black boxes
  empty, as the flow of commit ``cc2d3cb`` writes it;
- ``signoff run signoff/fba_top.toml -j 8 --record``, with the top's bump array as IR feed points
  (``signoff/fba_top.power.toml``) and ``patience = 3``. It ran for more than two hours; the
  rule check ran on 285 of the die's 1,421 windows.

Two earlier whole runs of the top were stopped once their verdicts on the checks that they had
reached were known: the first, on run 16's layout, found the constant and unread ports that the
configuration now lists, the slices' first scan inputs that led to the scan gates (run 27), the
router's 10 shorts as LVS shorts, and 1,131 M4.W.3 markers on the slices' SRAM black boxes; the
second found its ``[[inserted]]`` entry naming instance pins, which the command does not take.

Slice: SIGNOFF PASS
-------------------

::

  SIGNOFF PASS fba_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
  faults, record

Setup +67.5 ps (SS), hold +8.1 ps (FF), IR drop 0.46% (VSS, limit 1%), power 56.9 mW, 14,744 logic
cells, 22,175 placed, clock insertion 175 ps, skew 26.2 ps, port registers within 12.9 ps of their
mean arrival, lines 100% and branches 99.4% covered, 86.7% of all mutants and 75% of control
mutants caught. The figures equal run 15's; ``runs/signoff.csv`` holds them.

A slice GDS with each SRAM black box drawn as its LEF pins failed the same run's rule check on two
M4.S.2 markers at (72.9, 83.0) um, where the command's own view of an empty black box passes; the
drawing was taken back (commit ``cc2d3cb``).

Top: failing, not ended
-----------------------

At this commit the run had judged 24 checks; routing (the router's checker, run tile by tile),
levels, goals, faults and record had not printed their lines after 3 hours and 12 minutes. Its
report lines so far:

::

  PASS  lock         2 of 2 items passed, 0 s
  FAIL  size         1 of 2 items passed, 82 s
  PASS  design       14 of 14 items passed, 110 s
  PASS  structure    7 of 7 items passed, 126 s
  PASS  bench        15 of 15 items passed, 181 s
  PASS  coverage     3 of 3 items passed, 267 s
  PASS  equiv        6 of 6 items passed, 316 s
  PASS  placement    4 of 4 items passed, 341 s
  PASS  rtl          6 of 6 items passed, 350 s
  PASS  crossings    4 of 4 items passed, 459 s
  PASS  gatesim      24 of 24 items passed, 862 s
  PASS  mutants      2 of 2 items passed, 1288 s
  PASS  lvs          7 of 7 items passed, 1347 s
  PASS  grid         7 of 7 items passed, 1552 s
  PASS  macros       7 of 7 items passed, 2918 s
  PASS  power        3 of 3 items passed, 3422 s
  FAIL  drc          3 of 4 items passed, 4191 s
  FAIL  electrical   12 of 13 items passed, 5454 s
  PASS  parasitics   3 of 3 items passed, 5461 s
  FAIL  slack        41 of 45 items passed, 5466 s
  PASS  corners      11 of 11 items passed, 5466 s
  FAIL  ir           0 of 2 items passed, 5772 s
  PASS  exceptions   3 of 3 items passed, 11150 s
  PASS  constrained  19 of 19 items passed, 11152 s
  PASS  clocks       16 of 16 items passed, 11152 s
  PASS  sdc          20 of 20 items passed, 11155 s

The power check's instance table sums to 48.8 mW in the top's own cells; each slice counts with the
56.9 mW of its own run.

Failing items, each in ``signoff/pending``:

- ``size``: 83,250 cells, buffers and ties aside, against 51,000.
- ``drc``: rule M4.W.3, 1,011 markers. ``make black-box-markers`` places every one of them on one of
  the slices' SRAM black boxes (7 of the 40 lie in the sampled windows), where the slice's own run,
  which takes an empty black box as its LEF pins, passes. The top's run reads the slice's GDS
  without them, so the grid's via pads on the SRAM pins stand alone: a row starting with 'tool:'.
- ``electrical``: ``cfg_araddr[2]`` to ``[5]`` and ``cfg_wdata[25]`` meet logic with no buffer; the
  timing repairs after the tree removed their port buffers.
- ``slack``: in the shift mode, removal at the reset synchronizers' clear pins (-74.9 ps slow,
  -62.1 ps typical, -53.5 ps fast, 4 endpoints) and hold into ``u_clock_ctrl.lite_reset_q``
  (-6.6 ps fast). The shift constraints time the reset pins as inputs on the shift clock; the
  functional constraints drop their hold checks, so the flow never repairs these paths.
- ``ir``: 3.17% (VDD) and 3.11% (VSS) against the top's 2% share, at ``u_slice_2``.
- ``routing``: not judged yet; the router left 4 markers (record 17), which will fail it.
- ``goals``: not judged yet; the bench's write rate is 96% against the goal of 100%.

Timing by mode and corner, worst slack over every path group (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the run):

========  ==========  ==========
mode      setup (ns)  hold (ns)
========  ==========  ==========
func SS   +0.0210     +0.0251
func TT   +0.1084     +0.0173
func FF   +0.1549     +0.0101
shift SS  +2.1397     -0.0749
shift TT  +2.3675     -0.0621
shift FF  +2.4935     -0.0535
========  ==========  ==========

The worst functional setup path runs from ``scan_in[7]`` to ``u_read_return_0.skid_data[68]``
(+21.0 ps); the next from ``u_writer_port_0.main_beat[144]`` into ``u_slice_6`` (+44.8 ps). Each
shift-mode hold figure is the removal at a reset synchronizer's clear pin.

A trial ECO that gives the five ports their buffers again and puts six buffers after each reset
pin's own buffer was written and started on a copy of run 27; it was stopped before its route ECO
ended, and is not part of the flow.

Project's own checks on run 27
------------------------------

================================================  ==========================================
check                                             result
================================================  ==========================================
flat timing (``make flat-timing``)                12 passed: setup +16.8 ps, hold +12.2 ps
                                                  (slow) and +8.1 ps (fast), insertion
                                                  494.1 ps, skew 82.9 ps, SLVT 4.8% top,
                                                  0.7% slice, 2.5% flat
flat check on bad inputs                          the clock held late, the SLVT-heavy and the
                                                  unparsable counts each fail
black box markers                                 1,011 of 1,011 on SRAM black boxes; the
                                                  marker in the spine fails
scan shift simulation, flat top                   8 chains of 7,803 or 7,804 flops pass
scan shift simulation, slice                      4 chains of 1,154 flops pass
four-state check                                  24 control outputs known from cycle 8
floorplan and scan checks                         pass at both levels; six gaps of 11.934 um
rebuild from a clean clone (``make handoff``)     the top's netlist and DEF equal run 27's
================================================  ==========================================

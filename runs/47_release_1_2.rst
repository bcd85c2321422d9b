Runs 47 to 51: release 1.2
===========================

Release 1.2 mends five defects at the ports (a later beat steered by its own tile index, a solid
first beat without ``wrN_last`` committed, ``rdN_sec_error`` on the failing beat alone, lookups
holding a write without bound, and a body's sectors ahead of its header), derates the slices'
SRAMs in the top's constraints as the slice does (run 46), and puts back a burst-queue assertion
that can fail. Each RTL change came with a bench case that fails on release 1.1's RTL. Runs 47
to 50 are ``THREADS=8 make signoff`` in fresh clones with an empty ``build/``, on a 15-core
machine with 48 GB. Each of the first three stopped on a fault of the layout flow, which the
next commit mends; run 50 is the release, and run 51 repeats it in one go.

Run 47: the top stops at its global-route bound
-----------------------------------------------

Commit ``b0aaa03`` (RTL digests: top ``6ef162f3b967``, slice ``0dcf5f9c64d1``, as in every run
here). The slice built and routed. The top reached its global routes at -37.7 ps of setup, and
the flow stops a level whose repaired global routes miss by more than 30 ps::

  timing 8_route_global, slow corner: setup -37.7 ps, tns -75.4 ps, hold -29.3 ps
  [INFO RSZ-9930] The repair is taken back (WNS 19.983, TNS -0.0, area +3.6%): it cost hold slack.
  timing 8_route_repaired, slow corner: setup -37.7 ps, tns -87.1 ps, hold 17.0 ps
  FLOW FAIL: setup slack -37.7 ps on global routes, under -30.0 ps: not routed in detail

The worst path ran from ``u_reader_port_1.main_request[3]`` to ``lk_valid[1]`` of ``u_slice_7``,
through an AND4x1 on a long wire (103.6 ps, slew 178.7 ps). The setup repair had reached +20.0 ps
and was taken back because it cost hold slack while the writer ports' input registers still
missed hold by up to 42.3 ps; the hold repair after it then met hold. Release 1.1's top reached
the same stage at -15.5 ps and +44.7 ps after repair. The route stage now repairs setup a second
time after the hold repair where it still misses (commit ``425cffd``). On the same build the
repaired global routes timed at +15.6 ps setup and +23.8 ps hold, and the route ended at +7.9 ps
setup (slow) and +6.9 ps hold (fast), with three pins at 209 ps against the 200 ps slew limit on
one net from a BUFx2 (``load_slew92564``) to three gates 45 um away. The top's ECO now gives a
buffer that still drives a pin over the limit the six-fold drive (commit ``de85625``), which left
no pin over its limits.

Run 48: the slice fails its goals and electrical checks
-------------------------------------------------------

Commit ``de85625``. Both levels built and routed (top: setup +7.7 ps slow, hold +6.8 ps fast on
the flow's extraction; flat timing +7.6 ps setup slow, +6.8 ps hold fast). The slice's whole
sign-off failed two checks::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 16 pins over; worst rebuffer162/A 0.28 ns (at most 0.2)
  FAIL  goals        0 of 1 items passed
        fail die_area_um2: 8117.8 (at most 8100)
  SIGNOFF FAIL fba_slice (not signed off): 26 passed; failed: electrical, goals

The floorplan sizes the slice from its cell area at 54% utilization; release 1.2's cells took the
outline from 89.586 to 90.018 um wide. At 54.5% it is 89.478 x 90.180 um (8,069 um2). The 16
pins lie on scan_en's tree behind one BUFx2 (``rebuffer1``) that drove 15 loads. Mode func holds
scan_en constant, so the flow's timing never saw them; timed by the flow with the test inputs
free, the same build shows the same 16 pins at up to 282.6 ps. The slice's ECO now repairs slew
and capacitance with the test inputs free and sizes up any buffer left over the limit (commit
``dd9e8f7``). On the new outline the slice's goals, electrical and slack checks passed in a run
of those checks alone, and the flow's count with the test inputs free was 0.

Run 49: router markers and the floorplan check
----------------------------------------------

Commit ``dd9e8f7``. The slice's whole sign-off passed. The top's route kept two Rect Only markers
on M5 at ``u_slice_7``'s pins after the ECO's two rounds of rerouting (7, then 4, then 2), which
the sign-off's routing check does not allow. CI on the same commit failed the slice's floorplan
check, which still held the utilization setting to 54%. Commit ``3c0ba48`` checks 54.5% and gives
the ECO up to four rounds, each over a wider box; CI then passed 9 of 9 steps in 803 s, but the
two markers stayed through the four rounds (4, 5, 6, then 2)::

  violation type: Rect Only
          srcs: net:_025043_
          bbox = (347.4610, 95.4760) - (347.5070, 95.5200) on Layer M5

Each of the two nets drives ``wb_data[i]`` and ``wb_color[i]`` of ``u_slice_7`` (i = 16 and 2),
which the top drives alike, so synthesis gave each pair one net, and the two pins lie side by side
on M5. Before its reroute rounds the ECO now gives each further slice pin of a net at a marker a
buffer of its own (commit ``7489d96``). On the same build it split 39 pins, one round cleared the
last three markers, and the timing stayed at +11.9 ps setup (slow) and +8.6 ps hold (fast).

Run 49's top sign-off was stopped once run 50 began. By then it had passed lock, size,
structure, design, equiv, rtl, crossings, placement, bench 15 of 15, coverage and gatesim 24 of
24, and its own checks had passed, with flat timing at +11.9 ps setup (slow) and +8.6 ps hold
(fast).

Run 50: release 1.2
-------------------

Commit ``7489d96``, started at 03:18. The layouts build and route with no router marker at either
level; the top's ECO split 39 slice pins and cleared the last three markers in one round. The
slice's outline is 89.478 x 90.180 um (8,069.1 um2) and the die 518.94 x 260.82 um.

The slice's whole sign-off (``build/signoff_logs/slice-signoff.log``)::

  SIGNOFF PASS fba_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=14934 die_area_um2=8069.1 ... power_mw=57.471 ... setup_slack_ns=0.065726
           hold_slack_ns=0.008925

The top's whole sign-off had printed these lines when this record was written, about 7,200 s
after it started, much of the later part on one core::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 74 s
  PASS  structure    7 of 7 items passed, 82 s
  PASS  design       14 of 14 items passed, 132 s
  PASS  equiv        6 of 6 items passed, 191 s
  PASS  rtl          6 of 6 items passed, 302 s
  PASS  bench        15 of 15 items passed, 389 s
  PASS  crossings    4 of 4 items passed, 456 s
  PASS  coverage     3 of 3 items passed, 465 s
  PASS  gatesim      24 of 24 items passed, 860 s
  PASS  placement    4 of 4 items passed, 1210 s
  PASS  mutants      2 of 2 items passed, 1810 s
  PASS  power        3 of 3 items passed, 2185 s
  OPEN  drc          3 of 4 items passed, 2889 s
          fail rule/M4.W.3: 2789 of 'M4 vertical width may not be an even integer multiple of
          its minimum width' ... [open: tool: ...]
  PASS  parasitics   3 of 3 items passed, 3041 s
  PASS  electrical   13 of 13 items passed, 3042 s
  PASS  corners      11 of 11 items passed, 3046 s
  PASS  slack        45 of 45 items passed, 3047 s
  PASS  lvs          7 of 7 items passed, 3248 s
  PASS  exceptions   3 of 3 items passed, 5899 s
  PASS  clocks       16 of 16 items passed, 5900 s
  PASS  constrained  19 of 19 items passed, 5900 s
  PASS  sdc          20 of 20 items passed, 5903 s
  PASS  grid         7 of 7 items passed, 6286 s
  PASS  ir           2 of 2 items passed, 6569 s
  PASS  macros       7 of 7 items passed, 6613 s
  PASS  routing      6 of 6 items passed, 7113 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s

faults then passed 6 of 6, and the top's whole sign-off ended::

  SIGNOFF OPEN fba_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, record

``make handoff``, the last step of ``make signoff``, was stopped with the session that ran it
while it wrote the top's six resolved constraint files; the slice's six had been written and
timed alone by then. Run again in the same clone and build (``make handoff THREADS=8 -j4``, about
nine minutes), it wrote and timed the top's six and compared all twelve with the whole sign-off
runs of both levels::

  fba_top    func   slow     setup                7.781        7.781    +0.000 ok
  fba_top    func   fast     hold                 9.790        9.790    +0.000 ok
  fba_top    shift  fast     recovery          2795.259     2795.300    -0.041 ok
  57 passed: every slack of the written constraints is within 1.0 ps of the sign-off's

The largest difference of the 57 is the one shown, 0.041 ps; the slice's largest is 0.031 ps
(shift, slow, output setup). ``make handoff`` then collected the views and the budget sheet
under ``build/handoff`` without error. ``make
black-box-markers``, run by hand on the drc report, found all 2,789 M4.W.3 markers on 13 of the 40
SRAM black boxes. The mutation check's survivors are top 27, 91 and 103 and slice 4, 22, 92, 104,
107 and 110; the design review argues each. The top's IR drop reads 1.24% on VDD (8.66 mV)
and 1.62% on VSS (11.3 mV) in the ir check's logs.

=====================================  ======================  ======================
figure                                 run 43 (release 1.1)    run 50 (release 1.2)
=====================================  ======================  ======================
slice setup (SS) / hold (FF)           +58.5 / +8.1 ps         +65.7 / +8.9 ps
top setup (SS, TT, FF)                 +20.0 / +128.0 /        +7.8 / +133.6 /
                                       +189.2 ps               +200.6 ps
top hold (SS, TT, FF)                  +24.1 / +16.3 / +9.5    +24.0 / +16.3 / +9.8
flat setup (SS), hold (SS, FF)         +13.4; +15.3, +5.4 ps   +11.9; +21.3, +8.6 ps
flat insertion, skew (SS)              534.1, 80.0 ps          480.3, 71.9 ps
placed cells (top, slice, flat)        98,584; 21,649;         100,433; 22,053;
                                       271,776                 276,857
SLVT (top, slice, flat)                3.7%, 1.0%, 2.0%        3.4%, 3.4%, 3.4%
slice outline                          89.586 x 90.180 um      89.478 x 90.180 um
hand-off check, largest of 57 diffs    0.047 ps (run 43 DEFs)  0.041 ps
top port registers from mean (SS)      not read                14.4 ps
M4.W.3 markers (pending 'tool:' row)   2,558                   2,789
=====================================  ======================  ======================

Flat timing of run 50 carries the slices' SRAM derate; run 43's did not. The project's own
checks passed: flat timing 12 of 12, its bad inputs, the floorplan checks of both levels (column
gaps 11.61 um, no cell in a gap), the shift simulations (slice chains of 1,159 and 1,160 flops,
top chains of 6,876 and 6,877) and the four-state check. On release 1.2's RTL ``make
bench-mixed-cases`` and ``make bench-entries-16`` give run 41's write rates (32 entries: case B
writer 0 99%, all else 100%; 16 entries: C6 94%, case A 95%, case B 93% and 94%).

Run 51: make signoff of release 1.2 in one go
---------------------------------------------

Run 50's last step had to be run again after a stop, so run 51 repeats ``THREADS=8 make
signoff`` in a fresh clone of ``05367bf`` with an empty ``build/``, on the same machine.
Between ``7489d96`` and ``05367bf`` only documents and run records changed. The finished DEFs
of both levels are byte-identical to run 50's (sha256 ``d945fb7819b2`` slice, ``d42e4a9528d9``
top), and so is every figure of both levels' sign-off reports but the bench's simulation time.
The script's own summary::

  SIGNOFF PASS fba_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN fba_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, record
  --- black-box-markers passed in 4 s
  ok   all 2789 markers of M4.W.3 lie on 13 of the black boxes
  --- handoff passed in 499 s
  57 passed: every slack of the written constraints is within 1.0 ps of the sign-off's
  17 passed, 0 failed
  wall 8073 s

The 17 steps are the two builds, the power sources, both sign-offs, the project's own checks and
their bad inputs, ``make handoff`` and ``make handoff-sdc-bad``. The top's whole sign-off took
about 6,400 s (drc at 3,530 s, routing at 6,133 s, then faults in 329 s); the hand-off
comparisons equal run 50's to the last digit.

What this record does not cover
-------------------------------

The slice ECO's new slew
repair found run 48's 16 pins in the flow's own timing, but it was not run on that layout, since
run 50's slice had no such pin.

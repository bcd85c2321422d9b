Top routing: slew of the test nets, pin obstructions, crossbar placement and the spine
======================================================================================

Runs 17 to 27 take the top from its synthesized netlist (RTL digest ``4a1b4fa1dd44``, 83,831
cells, the same netlist as runs 14 and 16) to its detailed route, each in a build folder of its
own (``build/run17`` to ``build/run27``) beside the routed slice of run 15, whose finish stage was
held with ``make -o``. They answer the open items of run 16: 254 pins over the slew bound, 48
router markers, and the route's convergence.

Inputs changed before run 17
----------------------------

Slew of the test nets
^^^^^^^^^^^^^^^^^^^^^

Run 16's electrical report had ``u_slice_3/test_mode`` at 1,468 ps and 181 scan enable pins over
the 200 ps bound. The functional constraints hold ``scan_en`` and ``test_mode`` by case analysis, and
the repair leaves a constant net alone. ``flow/fba_top/clock.tcl`` now lifts the case analysis for
one ``repair_design -slew_margin 15 -cap_margin 10`` before the tree and reads the constraints
again. In run 17 it inserted 36 buffers on 18 nets, and the clock tree stage ended with 3 pins over
the bound (run 14 at the same stage: 3), all buffer inputs of 225 to 233 ps, and none on the test
nets.

Router markers at the north slices' pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

22 of run 14's 48 markers were end-of-line spacing on M3 at y = 165.817 um, the inner end of the
north slices' pins. The slice's LEF cut each pin's own wire in its obstruction at the pin's inner
edge, so the obstruction touched the pin. In the north row (MX) the top's wire enters a pin from
the south and ends on that edge, against the obstruction; in the south row the wire ends short of
it. ``flow/abstract.tcl`` now cuts the pin's own wire 0.05 um short of the pin, more than the 0.031 um
end-to-end spacing of the pin layers; the gap can be reached only through the pin, whose net the
real metal is. The slice's views were written again from its unchanged routed database.

Route ECO
^^^^^^^^^

``flow/fba_top/eco.tcl`` now routes again, in up to two rounds, the nets with a wire in a router
marker: their wires are destroyed between ``global_route -start_incremental`` and
``-end_incremental``, and the detailed route runs on the rest as it stands. No run of this record
reached it.

Runs
----

Run 17: as run 14 with the inputs above
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Detailed placement +15.3 ps, clock tree -29.9 ps (TNS -246.2 ps), global route repaired +17.9 ps
setup and +20.1/+10.0 ps hold (slow, fast). The global route warned that 13% of the die asked for
more than the detailed route can fill, up to 130% near (306.7, 148.2) um. The detailed route's
violations fell 41,877, 9,359, 3,305, 1,687, 1,270, 975, 824, 739, 738, 696 in its first ten
iterations (run 14: 243 after six, 45 after ten) and were stopped after 17 minutes. 672 of the 696
lay at x = 280 to 320 um in the spine, 365 on M2 and 219 on M4; 87 were spacing to fixed shapes,
and those read lie beside the M5 logic straps at x = 302.8 and 308.2 um and their vias to the
rails.

The placement showed why. Fabric column 0's stage registers stood from x = 50 to 450 um, column 1's
from 150 to 450 um, column 2's from 350 to 500 um and column 3's from 400 to 500 um, although
column c's slices stand at x = 31 to 118, 133 to 219, 234 to 321 and 336 to 422 um: the placer drew
the burst buffers east towards the AXI masters, and the bursts of four slices crossed the spine to
them.

Run 18: inclusive fences for the crossbar stages
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each column's crossbar stage registers (3,142 to 3,750) were put in an inclusive region over the
spine between that column's slices. Global placement ended at -206.1 ps. Legalization then kept
every cell outside the groups out of the regions as if they were exclusive, moved cells up to
330.4 um, and ended at -2,644.1 ps. The run was stopped and the fences removed.

Run 19: the stage registers of all four columns guided
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``flow/fba_top/place.tcl`` takes the stage registers after a first global placement, scales their
x into their column's span and their y into the spine, fixes them, places the rest again, and
releases them. Detailed placement +14.9 ps, clock tree -20.4 ps, 121,485 cells after the tree
(run 17: 126,578), 14,691 hold buffers (run 17: 16,267), clock wire 46.1 mm (run 17: 73.2 mm). The
global route then stopped (GRT-0116): 9,237 nets had to cross column 3's span, where the spine and
the edge strips offer 7,661 tracks, and the first routes overflowed 177,703 tracks.

Run 20: columns 0 and 1 guided
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Detailed placement +31.7 ps, clock tree -18.4 ps (TNS -61.6 ps), clock wire 54.9 mm. The global
route passed, with 10% of the die over what the detailed route can fill, up to 142% near (197.2,
134.5) um, in column 1's spine where its stage registers now stood. The detailed route's
violations were 102,790, 73,412, 24,342, 21,844 and 17,467 in five iterations, and it was stopped.

Diagnosis
---------

The spine is too narrow for this netlist. It was sized at 70 um for the first netlist's 1,810 wires
at its worst cut (review finding R5), and the top holds 2.5 times its planned cells, nearly all in
the spine: crossbar stages, port registers and the reader ports. Wherever the stage registers
stand, the spine near them asks 130 to 140% of its tracks. Runs 21 and 22 widen it to 90 um
(``flow/fba_top/setup.tcl``), which makes the die 484.380 x 280.800 um (from 484.380 x 260.820),
without and with the guide of columns 0 and 1. Both ran on four threads.

Runs 21 and 22: the 90 um spine
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Neither global route warned of crowding. Run 21 (no guide): detailed placement +31.4 ps, clock tree
-1.2 ps, clock wire 57.4 mm; the detailed route's violations fell 13,752, 4,570, 3,038, 1,412, 869,
86, 52, 39, 17, 14 in ten iterations and stayed at 4 to the end of its 64. Run 22 (columns 0 and 1
guided): detailed placement +36.2 ps, clock tree -3.8 ps; 17,208, 6,635, 4,626 and 2,737 in four
iterations, after which it was stopped. The guide is kept in ``flow/fba_top/place.tcl`` with no
column named.

Run 21 ended its route at -1.6 ps of setup (slow) and -0.1 ps of hold (fast) on extracted wires,
with the 4 markers that the marker ECO, in two rounds of 42 and 34 nets, did not remove. All four
are end-of-line keepout on M5 at the pin ``conf_base[39]`` of a north slice, 0.013 um beside
another net's via pad that ends 0.025 um inside the slice edge.

Run 23: the pin's own metal in the LEF, and the timing ECO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two inputs changed: the slice's LEF writes the metal of a pin's own net that meets the pin into the
pin (989 rectangles on 878 pins), and the top's ECO repairs setup and hold with a 5 ps margin when
either misses. The slice's GDS was merged again with each SRAM black box drawn as its LEF pins
(the slice's flow, rebuilt from its netlist, gave the same views byte for byte). Eight threads for
the tree and the route; the whole flow took 6.4 minutes. Detailed placement -4.3 ps, clock tree
-32.6 ps (TNS -47.1 ps), tree latency 273.5 to 494.5 ps and 57.0 mm of wire, global route repaired
+29.3 ps setup and +21.4/+10.0 ps hold. The detailed route reached 4 violations at its ninth
iteration and kept them: the same four. On extracted wires setup +43.2 ps, hold +7.3 ps (slow) and
+4.5 ps (fast), so the timing ECO had nothing to do; 12 pins over the slew bound, among them a
clock gate's scan enable at 351 ps.

Run 24: the electrical ECO
^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO now first repairs slew and capacitance on the extracted wires, with the test nets' case
analysis lifted (``repair_design -slew_margin 10 -cap_margin 10``: 87 slew faults at the margin,
3,687 buffers on 3,539 nets, 3,253 cells resized), then setup and hold. Run 24 repeated run 23 to
its route, figure for figure. After the electrical repair: 0 pins over their limits, setup +13.8 ps,
fast hold -0.0 ps; after the hold repair: setup +13.7 ps, hold +29.2 ps (slow) and +10.3 ps (fast).
The finished top has 142,137 standard cells (4.2% SLVT), 0 electrical faults and the 4 markers.

Flat timing of run 24 with the slice of run 23 (``make flat-timing``): setup +2.2 ps at the slow
corner (TNS 0), hold +14.8 ps (slow) and +7.4 ps (fast), clock insertion 493.3 ps, skew 72.4 ps,
SLVT 4.2% top, 0.7% slice, 2.3% flat: 12 passed. The two worst setup paths end at output ports
(``m1_axi_araddr[10]`` +2.2 ps, ``m0_axi_arlen[0]`` +14.2 ps): flat, the mean clock arrival that the
port budgets count from takes in the slices' flops and lies 424.8 ps from the source.

Run 25: the marker places blocked
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The second round of the marker ECO blocked each marker's place on its layer, 0.02 um around, while
its nets were routed. The router still brought each wire to ``conf_base[39]`` through the block on
M5: 12 markers (the 4, 4 more keepouts and 4 shorts with the blocks). The pin is reached only
along that column, so the change was taken back.

The first whole top sign-off, on run 16's layout, had failed equiv and rtl on the eight slices'
first scan inputs, which the stitch joins to the last flop of the top's segment k (see
``25_top_signoff.rst``).

Run 26: the top segments after the slices
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With each top segment stitched from slice k's last scan output to ``scan_out[k]``, the slice's first
scan input stays on ``scan_in[k]``, but that port then reaches the far slices with no register
between: the clock tree stage ended at -133.6 ps and the repaired global route at -81.8 ps, on the
paths from ``scan_in[3]``, ``scan_in[7]`` and ``scan_in[2]`` into the slices' timing models, and the
route stopped at its -30 ps bound. The change was taken back.

Run 27: the scan gates
^^^^^^^^^^^^^^^^^^^^^^

The RTL now holds each slice's first scan input low outside shift with ``fba_scan_gate``, an AND of
``scan_en`` from a kit cell, and the stitch ends each top segment on the gate's data input. The
netlist has 83,866 cells (1.4% SLVT). Detailed placement -76.0 ps, clock tree -65.6 ps (TNS
-73.1 ps), tree latency 265.0 to 485.0 ps and 58.0 mm of wire, global route repaired +10.8 ps
setup. The detailed route reached 4 violations at its tenth iteration, the same four. The ECO
repaired 12 electrical faults to 0, and the timing repair, which now starts below 5 ps of slack,
took the fast corner's hold from +0.8 ps to +10.4 ps. Finished: setup +23.3 ps, hold +26.5 ps
(slow) and +10.4 ps (fast), 0 electrical faults, 140,632 standard cells (4.8% SLVT, 34.8% of the
rows), 4 markers. The whole flow ran in about 9 minutes on eight threads. The global route's final
report gives no gcell edge over capacity and uses M2 18.3%, M3 16.2%, M4 30.0%, M5 14.0%, M6 28.1%
and M7 9.9% of the tracks; it warned of no crowded region.

Flat timing of run 27 with the slice of run 23 (``make flat-timing``, 12 passed): setup +16.8 ps
(TNS 0), hold +12.2 ps (slow) and +8.1 ps (fast), clock insertion 494.1 ps, skew 82.9 ps (411.2 ps
inside ``u_slice_4`` to 494.1 ps in the top), SLVT 4.8% top, 0.7% slice, 2.5% flat. The shift
simulation of the flat design passes through every chain (7,803 or 7,804 flops a chain), and the
floorplan and scan checks pass at both levels.

Results
-------

==================================  ===============  ================  ===============  ===============
Top                                 Run 16 (70 um)   Run 23 (90 um)    Run 24 (90 um)   Run 27 (90 um)
==================================  ===============  ================  ===============  ===============
router markers                      48               4                 4                4
setup, slow, extracted (flow)       +29.9 ps         +43.2 ps          +13.7 ps         +23.3 ps
hold, slow and fast (flow)          +13.1, +6.2 ps   +7.3, +4.5 ps     +29.2, +10.3 ps  +26.5, +10.4 ps
pins over the slew bound            254              12                0                0
standard cells                      140,373          135,444           142,137          140,632
die                                 484.4 x 260.8    484.4 x 280.8     484.4 x 280.8    484.4 x 280.8
==================================  ===============  ================  ===============  ===============

Open: the four M5 markers at ``conf_base[39]`` of the north slices. The fix lies in the slice: a
band that kept the slice's wires 0.06 um back from its pin edge between the pins, tried on M3 and
M5 and on M5 alone, left the slice with 565 and 236 router markers, and was taken back.

Edge strips closed to every cell
================================

Run 13 B stopped at the first global route after the clock tree with ``GRT-0116``: 65 gcell edges
short, all in the north edge strip at x = 130 to 141 um, where it meets the column 1 gap. Most of
the nets there ran from a writer pin west along the strip to a buffer that the placement repair had
put in the strip, since the strip had only a soft blockage, which steers global placement alone.
This run keeps every cell out of the north and south edge strips, so that the writer wires drop
over the slices to the spine, and judges the change at that global route. It takes the
synthesized netlist of run 12 (``42119f2`` + 2 files, top RTL digest ``4a1b4fa1dd44``) and the
routed slice's views, held with ``make -o``, through ``make top-route`` on eight threads from the
floorplan on, with the pins of run 13 B.

Floorplan
---------

``floorplan_edge_strips`` in ``flow/fba_top/floorplan.tcl`` finds the strips from the placed
slices: from the west edge of column 0 to the east edge of column 3, and from the north row's top
to the die's north edge and from the die's south edge to the south row's bottom. As in the column
gaps (run 03), it takes the strips' rows and taps away before it puts a hard placement blockage
over each strip. The rows above the slices' halo run the whole die width, so each is cut into a
piece in the west column and one in the east column on whole sites; the halo rows' pieces over the
column gaps lie wholly in the strip and are removed. Every tap that reaches into a strip is removed.
The soft blockages of the strips are gone.

::

  edge strips: removed 24 row pieces, cut 30 rows and removed 388 taps over x = 29.808 to 423.954 um, and blocked both strips

A query of ``7_cts.odb`` found no standard cell in either strip after the tree and its repairs.
The cut rows end at the strip without an end cap; no check looks for one. The rows' area is
50,037.6 um2 (run 13 B: about 53,300 um2, from its cell area and utilization).

Of the 608 writer pin nets, 576 load a cell in the spine (y = 95.58 to 165.78 um) after the tree,
32 one in the west column and none a cell elsewhere, at a mean Manhattan distance of 99.1 um from
the pin (query of ``7_cts.odb``). Which of them run along the strip to the west column was not
looked at.

Results
-------

==========================================  ==============  ==============  ==========
Slow corner                                 Run 13 B        This run        Limit
==========================================  ==============  ==============  ==========
setup after global placement repair         -38.9 ps        -65.9 ps        0
placed setup slack                          +59.5 ps        +21.2 ps        0
setup after the tree, before repair         -110.5 ps       -100.7 ps       0
setup after the tree, repaired              +4.3 ps         -24.5 ps        0
TNS after the tree, repaired                0               -211.4 ps       0
hold after the tree (SS, FF)                +12.6, +10.0    +15.0, +10.0    0
top registers after the tree                498.6-520.4 ps  511.4-529.4 ps  600 ps
slice clock pins after the tree             up to 298.5 ps  up to 312.0 ps  330 ps
flat skew estimate SS, FF                   91.0, 49.0 ps   91.6, 44.1 ps   100 ps
gcell edges short, first global route       65              0               0
tightest gcells, first global route         180%            125%
total wirelength, first global route        2,315,860 um    2,235,041 um
standard cells after the tree               128,046         128,325
==========================================  ==============  ==============  ==========

The first global route after the tree left no gcell edge short (``Max H / Max V / Total`` 0 on
every layer). Its tightest area moved from the north strip at (131.1, 253.1) um to the spine at
(302.1, 112.9) um, and 12.5% of the die is above 100% of what the detailed router can fill (12.9%
in run 13 B). ``reports/8_route.congestion.rpt`` was not written again by a route without
overflow, so the copy in the build is run 13 B's.

After the tree the two worst ends were scan inputs in the southwest to the first flops of their
chains in the read returns in the east (``scan_in[7]`` to ``u_read_return_0.sec_data[145]``,
-24.5 ps, and ``scan_in[6]`` to ``u_read_return_1.sec_data[87]``, -23.3 ps), which the south strip
no longer gives a short way, then the ``m0_axi_araddr`` outputs (-17.8 ps). The repair after the
tree did not meet them.

On global routes
----------------

==========================================  ==============  ==========
Slow corner                                 This run        Limit
==========================================  ==============  ==========
setup on global routes                      -118.2 ps       0
TNS on global routes                        -10,646.4 ps    0
setup on global routes, repaired            +13.7 ps        -30 ps to route
hold on global routes, repaired (SS, FF)    +27.1, +10.0    0
top registers on global routes              561.4-660.7 ps  600 ps
slice clock pins on global routes           up to 364.5 ps  330 ps
flat skew estimate on global routes SS, FF  178.2, 95.3 ps  100 ps
==========================================  ==============  ==========

On global routes the tree reads much worse than on the placement's estimate, as run 11 recorded for
its placement E (slice pins up to 341.2 ps and flat skew 160.4 ps on global routes, up to 274.4 ps
and 89.2 ps on the extracted wires of its detailed route trial). Here the slice pins reach 364.5 ps
and the top's latest register 660.7 ps, over their bounds, on these wires. The incremental global
route after the repairs began at an overflow of 942, rerouted the nets around it and ended without
``GRT-0116``. The repaired setup passed the level's bound of -30 ps, so the stage went on to the
detailed route.

Detailed route
--------------

The detailed route, the antenna check and the extraction of ``flow/route.tcl`` ran to the end of
the stage (``make top-route`` exited 0, 465 s for the stage). The router stopped with 48 markers
after 15 iterations: 27 end-of-line spacing (22 on M3, 5 on M2), 10 end-of-line keep-out on M2,
10 shorts (8 on M2, 2 on M4) and one cut spacing on V3. 22 of the M3 end-of-line markers lie on
the pin edge of the north slices (y = 165.817 um), each between a top net's wire and the slice
itself (``u_slice_0`` to ``u_slice_3``, 3 to 7 each), so the north slices' pins are not yet clean
at the top's router. The other 26 lie in the spine, 17 of them at x = 300 to 310 um, near the
global route's tightest gcells; every short is between two signal nets, and none touches a
supply or lies in an edge strip. No antenna violation was found.

==========================================  ==============  ==============  ==========
Extracted wires                             Run 11 E trial  This run        Limit
==========================================  ==============  ==============  ==========
setup slack SS (TNS)                        +14.2 ps (0)    +29.9 ps (0)    0
hold slack SS, FF                           +8.7, +1.8 ps   +13.1, +6.2 ps  0
top registers, SS                           456.8-495.7 ps  483.0-515.3 ps  600 ps
slice clock pins, SS                        up to 274.4 ps  up to 294.7 ps  330 ps
flat skew estimate SS, FF                   89.2, 44.3 ps   101.6, 49.8 ps  100 ps
router markers (shorts)                     419 (159)       48 (10)         0
antenna violations                          0               0               0
standard cells                              134,760         140,373
==========================================  ==============  ==============  ==========

The flat skew estimate at the slow corner is 1.6 ps over its bound of 100 ps, and 48 markers are
left, so the routed top is no sign-off candidate. The stage's ECO script applies nothing on this
level, and the finishing stage was not run.

What was not checked
--------------------

No sign-off check and no finishing stage ran on the top. The cut rows were not given end caps. The
placed and post-tree setup slack fell against run 13 B (+21.2 against +59.5 ps placed, -24.5 against
+4.3 ps after the tree); whether the scan input paths would be better served by a chain order that
starts near the scan pins was not tried. The clock figures on global routes over their bounds were
not looked into, nor the skew over its bound after the detailed route, nor why the router leaves
end-of-line markers at the north slices' pins and none at the south ones.

The floorplan check (``make top-check``) bounded the writer pins to columns 1 and 2, where the
floorplan has placed them from the middle of column 0 to the middle of column 3 since run 13 B.
It failed on this run's pins (75 of 608 off), and by run 13's pin counts (12 between 100 and
120 um) it would have failed on B's; it was not run on B. ``scripts/check_floorplan.tcl`` now
bounds them to the floorplan's span, and the check passed on this run's ``6_detail_place.def``. On
a copy of that DEF with ``wr0_color[12]`` moved to x = 40.0 um it failed as it should:
``FAIL pins writers: 1 of 608 off the north edge from 74.601 to 379.161 um``. The check does not
look for cells in the edge strips.

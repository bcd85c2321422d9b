Top pins on M5 alone and a wider writer pin region
==================================================

Run 12 stopped at the first global route after the clock tree with ``GRT-0116``: 244 gcell edges
short of tracks, all horizontal, in the north edge strip at x = 131 to 160 um, on the writer buses.
Its exclusions kept every pin clear of the M5 and M7 strap pairs on the north and south edges, and
since an exclusion holds for every pin layer of its edge, they took about 29% of the north edge.
This run tries two changes to the top's pins, one after the other, and judges each at that global
route. Both take the synthesized netlist of run 12 (``42119f2`` + 2 files, top RTL digest
``4a1b4fa1dd44``) and the routed slice's views, held with ``make -o``, through ``make top-route``
on eight threads from the floorplan on. Neither reaches 0 gcell edges short, so the stage stops at
``GRT-0116`` in both and nothing after the first global route was run.

* A: the north and south pins stand on M5 alone (``pin_ver_layers`` in ``flow/fba_top/setup.tcl``).
  The floorplan now excludes a strap layer's pairs only from the edges whose pins use that layer,
  so the M7 exclusions are gone and the M5 ones take about 12% of the north and south edges (0.644 um every 5.4 um).
* B: as A, with the writer pin region widened from the two middle columns (131.3 to 322.4 um) to
  the span from the middle of column 0 to the middle of column 3 (74.6 to 379.2 um), still centred
  on the middle column gap. This is what the scripts now do.

::

  pins wr*                                       608 at top:74.601-379.161
  pins: 90 M5 strap pairs kept clear on the top and bottom edges
  pins: no M7 pins on the top and bottom edges, so no M7 exclusions
  pins: 49 M6 strap pairs kept clear on the right edges
  pins: none within 0.150 um of a supply strap

The last line is the pin-to-strap check of the grid stage, which passed in A and B. The 520 sector
return pins still fit their 58.4 um of the south edge on M5 alone.

Results
-------

==========================================  ==============  ==============  ==============  ==========
Slow corner                                 Run 12          A               B               Limit
==========================================  ==============  ==============  ==============  ==========
placed setup slack                          +63.9 ps        n.r.            +59.5 ps        0
setup after the tree, before repair         -85.3 ps        -180.0 ps       -110.5 ps       0
setup after the tree, repaired              +14.0 ps        +3.7 ps         +4.3 ps         0
hold after the tree (SS, FF)                +18.8, +10.0    +17.2, +9.9     +12.6, +10.0    0
top registers after the tree                506.2-523.9 ps  564.6-582.1 ps  498.6-520.4 ps  600 ps
slice clock pins after the tree             up to 314.7 ps  up to 356.8 ps  up to 298.5 ps  330 ps
flat skew estimate SS, FF                   79.8, 48.8 ps   88.8, 39.3 ps   91.0, 49.0 ps   100 ps
gcell edges short, first global route       244             67              65              0
tightest gcells, first global route         162%            146%            180%
standard cells after the tree               127,247         125,085         128,046
==========================================  ==============  ==============  ==============  ==========

The placement of A was overwritten by B before its figures were taken, so its placed slack is not
recorded. A's tree reached the slice clock pins at up to 356.8 ps, over the 330 ps bound, and B's
met it. Both placements come from the same netlist, so the spread of the tree between them is the
placement's.

Global route
------------

A cut the short gcell edges from 244 to 67 and B to 65, but the congestion did not move. In both
runs all 41 regions of ``reports/8_route.congestion.rpt`` are horizontal congestion in the same
place, x = 130.5 to 140.8 um and y = 251.4 to 260.8 um, where the north strip meets the column 1
gap (x = 119.4 to 131.3 um). Most lie in the strip above the slice, with capacities of 24 to 47
tracks against one to three more in use. A few gcells over the slice's west edge, below the strip,
have no horizontal capacity and one or two wires.

Widening the region did not spread the writer pins far. The pin placer put all 608 of them between
x = 100 and 240 um in B (12 from 100 to 120 um, 122 from 120 to 140 um, then 121, 114, 113, 79
and 47 in the 20 um bins up to 240 um), and none east of it, near their registers in the spine.

The wires that fill the strip run west along it to the column 1 gap. Of the net names listed in
the congested gcells, 882 of 1,099 in B (1,189 of 1,245 in A) are writer port nets, which run from
a pin to a buffer of the placement repair in the strip, and most of the rest join such buffers to
each other. In B, for example, ``wr1_data[10]`` runs from its pin at x = 133.7 um to
``rebuffer1834`` at (121.5, 258.7) um and ``wr0_tile[8]`` from x = 190.8 um to ``load_slew28313``
at (144.2, 258.1) um, and ``rebuffer1719`` at (137.2, 260.0) um drives ``rebuffer41804`` at
(115.6, 257.6) um. The repaired placement of B has 495 cells other than taps in the north strip
between x = 110 and 160 um, and 149 more between 220 and 230 um, at the middle gap. The soft
blockage of the strip steers global placement alone, so the repairs after it place these buffers
in the strip, and the wires from the pins and between the buffers crowd its west end on their way
to the gap. The loss of pin slots to the exclusions was therefore not the whole cause of run 12's
overflow. The strip of run 11 was not counted by the same query, so why it had no overflow is not
confirmed.

The crowding is already in the placement. The exploratory global route of B's detailed placement
(``make top-global-route``, which accepts overflow, before the tree and its repairs) left 200 gcell
edges short, in 93 regions of horizontal congestion at x = 130.5 to 140.8 um and y = 249.7 to
260.8 um, up to 194% near (132.2, 253.1) um, at -60.0 ps setup on those wires. The scripts as they
now stand were run once more through ``make top-route`` after a last edit to the exclusion loop,
and gave B's figures again (+59.5 ps placed, +4.3 ps after the tree, 65 edges short).

What was not checked
--------------------

No variant reached 0 gcell edges short, so none was repaired on global routes or routed in detail,
and no sign-off check ran on the top. The pin-to-strap check passed but was not shown failing again
on the changed exclusions (it failed on run 11's grid, as run 12 records). The wider region was not tried without the M5 change, and
the pins of A were not counted by position. Keeping the repairs' buffers out of the north strip
(for example a hard blockage over the strip apart from the port buffers' rows) is untried.

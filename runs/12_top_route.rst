Top route with open slice pins and pins off the top's straps
============================================================

This run takes the top of commit ``42119f2`` with two changed files in ``rtl/``
(``fba_writer_port.sv`` below, and ``fba_lite_slave.sv`` as it stood in the working tree; top
RTL digest ``4a1b4fa1dd44``) through ``make top-finish`` on eight threads, from synthesis on. It
stopped at the first global route of ``flow/route.tcl`` with ``GRT-0116``, so the top was neither
routed in detail nor finished, and no sign-off check was run on it.

Slice pins
----------

The routed slice's LEF was written with ``write_abstract_lef -bloat_occupied_layers``, whose
obstruction on M1 to M6 ran from y = -0.023 to 90.203 um, past the pin edge at 90.18 um, and
covered every pin (``DRT-0073`` on 2,016 pins in run 11). ``flow/abstract.tcl`` now rewrites the
obstruction of M3 to M6, the pin layers and the layers beside them. Each is a solid body up to
0.1 um below the deepest pin (89.996 um), and above it the slice's own shapes in that strip, found
by query in the routed database: signal wires and vias, and the supply rails, straps and their
vias. A wire of a pin's own net stops below that pin. M1, M2 and the implant layers keep the
bloated obstruction. The script then fails if any signal pin lies under the obstruction of its
own layer.

::

  obstruction: body up to 89.996 um on M3 M4 M5 M6, and 3247 shapes of the strip above it

With the body raised above the die edge as a bad input (a run-time copy of the script outside
the flow), the check failed as it should: ``FLOW FAIL: obstruction covers 881 signal pins on their
own layers``. The slice itself was not routed again. Its finishing stage reran because
``flow/finish.tcl`` changed, and its three views were written again.

Top pins and straps
-------------------

The top's pins were placed at the floorplan without regard to the straps that the grid lays
later. In run 11's trial route of placement E, 90 of 159 shorts joined port or signal wires to
VDD or VSS on M5 or M6. The strap settings of M5, M6 and M7 now stand in
``flow/fba_top/setup.tcl``, where both the grid and the pin placement read them. The floorplan
excludes each strap pair, with 0.15 um and half the widest pin on either side, from the edges that
the straps reach: M5 and M7 on the north and south edges, M6 on the east edge.

::

  pins: 90 M5 strap pairs kept clear on the top and bottom edges
  pins: 45 M7 strap pairs kept clear on the top and bottom edges
  pins: 49 M6 strap pairs kept clear on the right edges
  pins: none within 0.150 um of a supply strap

The last line is a check that the grid stage now runs on the laid grid. On the grid of run 11
(its ``3_pdn.odb``, read in a session outside make) it failed with 180 pins, for example
``cfg_wdata[14]`` on M5 and ``m0_axi_araddr[0]`` on M6. A first version of the exclusions, which
bounded only the pins' centres, left 12 pins within the clearance and was failed by the same
check at the grid stage.

Writer port clock gates
-----------------------

The enables of ``u_main_gate`` and ``u_skid_gate`` took ``wr_valid`` from the pin. Each gate drives
302 registers and is clocked 175 to 300 ps ahead of them, so that path failed by up to -92.4 ps
after the tree in run 11. The main register is now clocked whenever it may load
(``main_load``), and the skid register whenever it is empty while the main register stalls.
``main_valid`` and ``skid_valid`` say what they hold, and both enables keep the reset. Lint with
Verilator gave no warning on the module beyond the latch of the clock gate cell's model, and
``signoff run signoff/fba_top.toml --only lock,design,bench`` passed all three checks (bench 15 of
15 runs; write rate 96%, lookup rate 100%, lookup latency 9 cycles; out
``build/signoff/bench_writer``). No writer port gate appears among the failing ends after the tree
in this run, before or after repair.

Results
-------

==========================================  ==============  ==============  ==========
Slow corner                                 Run 11, E       This run        Limit
==========================================  ==============  ==============  ==========
placed setup slack                          +64.3 ps        +63.9 ps        0
setup after the tree, before repair         n.r.            -85.3 ps        0
setup after the tree, repaired              +0.2 ps         +14.0 ps        0
hold after the tree (SS, FF)                +12.9, +10.0    +18.8, +10.0    0
top registers after the tree                494.9-515.0 ps  506.2-523.9 ps  600 ps
slice clock pins after the tree             up to 300.1 ps  up to 314.7 ps  330 ps
flat skew estimate SS, FF                   79.7, 40.7 ps   79.8, 48.8 ps   100 ps
gcell edges short, first global route       0               244             0
standard cells after the tree               125,427         127,247
==========================================  ==============  ==============  ==========

After the tree and before repair, the worst ends were the beat gates of the fabric crossbar's
column 0 (``grant_valid`` to ``g_entry[3].u_beat_gate``, -85.3 ps); repair met them. The worst
end after repair is ``m1_axi_rvalid`` to ``u_axi_read_1.r_data[150]`` (+14.0 ps).

Global route
------------

The first global route, before any repair on its wires, ended with 244 gcell edges short of
tracks (44,506 tracks over on the first routes) and ``GRT-0116``. All 147 regions of
``reports/8_route.congestion.rpt`` are horizontal congestion in the north edge strip,
x = 131 to 160 um and y = 240 to 260 um, at the west end of the writer pins over column 1, and
their nets are the writer buses (``wr0_data``, ``wr1_data``, ``wr*_color``, ``wr*_tile``), for
example capacity 29 against 32 at (131.1, 255.9) um. The exclusions take about 29% of the north
edge (M5 pairs every 5.4 um and M7 pairs every 10.8 um, each for every pin layer, since a pin
exclusion holds for all layers of its edge), and this is the only change to the writer pins since
run 11, so the loss of pin slots is the likely cause. It was not confirmed. The route stage stops
there, as the level's bound asks, and nothing after it was run.

What was not checked
--------------------

The top was not routed in detail, so the slice LEF's open pins are not yet proven at the top's
router, and the shorts of run 11 are not recounted. No extraction, hold at FF after routing,
finishing stage, GDS merge (``flow/finish.tcl`` now adds the routed slice's GDS for the top) or
sign-off ran on the top. The strip of the slice LEF leaves out the part of a pin's own wire that
lies under the pin column, and the cells (which have no shapes above M2). Two ways to clear the
north strip are untried: pins on M5 alone on the north and south edges, which would need only the
M5 exclusions, and a wider writer pin region.

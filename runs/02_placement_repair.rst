Timing repair after global placement
====================================

``flow/global_place.tcl`` now runs ``repair_design`` and then ``repair_timing -setup`` with a
setup margin of 20 ps (``setup_margin`` in each level's settings), which is kept for the clock tree
and the routes still to come. The run used the committed constraints, the slice abstract written
from an SDC without ``set_driving_cell``, and the unconstrained-endpoint check in force; the top
now lets pass only ``lite_clk_out`` (a clock) and, until the chains are stitched, ``scan_out``,
each named in the log.

Top, after ``repair_design`` and after ``repair_timing``:

==================  ===============  ==============
Top                 Before repair    After repair
==================  ===============  ==============
worst slack         -247.4 ps        +87.8 ps
TNS                 -224,153 ps      0
failing endpoints   6,796            0
==================  ===============  ==============

Before the repair the worst endpoint was ``u_config.u_config_regs.column_error[22]``, reached
from ``core_rst_n`` through the reset bypass; after it, ``u_fabric_xbar.g_column[2].u_stage.reserved[2]``.

The repair sized 52,615 cells (13,932 threshold swaps, most of them back to LVT), removed 4,329
buffers, added 2,888 and rebuilt 306 cones. The reset bypass path now meets its 909 ps bound with
120 ps to spare, and the fabric lane paths met.

What failed
-----------

The floorplan check failed this placement: the middle column gap was 12.042 um, over the 12 um
limit, because each column position was snapped to the site grid on its own, and logic cells
(an AND2, two AO32, an AND3 and a writer port flop) stood in four gaps, because a soft blockage
steers only global placement. Run 03 fixes both.

Figures: top 77,366 synthesis cells, 104,881 placed standard cells, SLVT 9.5%, rows 29.9% used,
hold +7.8 ps (ideal clocks).

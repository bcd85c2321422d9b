Top clock tree and global route on the routed slice's views
============================================================

The top of commit ``a2de2c4`` (top RTL digest ``8e15cbe7b965``, the placement that gave +45.9 ps
placed and -57.6 ps on global routes) was taken through ``flow/cts.tcl`` and the global route of
``flow/route.tcl`` by ``make top-cts`` and ``make top-route`` (8 threads). The top now reads the
routed slice's views in ``build/fba_slice/views`` (LEF and a slow, typical and fast Liberty, each
written in a session of its own from constraints without ``set_driving_cell``) in place of the
placed slice's abstract. The repairs after the tree and on the global routes load the slow view
at SS and the fast view at FF. The synthesized netlist and the slice views were held with
``make -o``, so neither was rebuilt. Five placements were used:

* A: the placement of ``a2de2c4`` as it stood, with the views of the routed slice of run 08.
* B: the same netlist placed again with the north and south edge strips held to 25% density
  (below), the same views.
* C: as B, on the slice's views written again at 17:07 from a slice with moved pins (slice RTL
  ``9ac3773`` + 1 file, ``f9cb07503671``; LEF ``9152665a``, slow Liberty ``68a31900``). The LEF
  changed, so the top was placed again.
* D: as C, with the slice columns snapped to 0.432 um (below).
* E: as D, with the edge strips closed to global placement (below). This is what the scripts
  now do.

Clock tree
----------

The tree is built by the tree builder from the ``core_clk`` pin at the southwest corner, with the
slices left on the tree as sinks. The builder takes each slice's internal latency from the
``max_clock_tree_path`` arc of its timing view and balances the top's registers against it, so no
slice pin is taken off the net. ``lite_clk`` is built behind its gate on the same tree. Clock wires
are priced on M5 (``set_wire_rc -clock -layer M5``), the skew bound is 30 ps (the top's
``clock.tcl`` gave 0.030, which is 0.03 ps in the SDC's units), and the slew aim 50 ps.

``clock_report_levels`` (``flow/corners.tcl``) lists after each step the arrival at the top's own
registers and at each slice's clock pin, and estimates the flat spread by adding the slice's
internal latency at a 40 ps clock slew (slow view 144.7 to 211.5 ps for A and B, 145.4 to
203.4 ps for C; these carry the 5% derates). On placement estimates the tree meets every target:

==========================================  ==============  ==============  ==============  ==============  ==============  ==========
Slow corner, after the tree                 A               B               C               D               E               Limit
==========================================  ==============  ==============  ==============  ==============  ==============  ==========
top registers (25,507)                      515.8-537.8 ps  476.8-501.0 ps  490.0-511.4 ps  506.8-524.2 ps  494.9-515.0 ps  600 ps
slice clock pins                            299.7-315.0 ps  up to 292.7 ps  up to 297.4 ps  up to 307.3 ps  up to 300.1 ps  330 ps
flat estimate, top and slice registers      444.4-537.8 ps  416.3-501.0 ps  439.2-511.4 ps  437.1-524.2 ps  435.2-515.0 ps
flat skew estimate                          93.4 ps         84.7 ps         72.2 ps         87.2 ps         79.7 ps         100 ps
flat skew estimate, fast corner             50.6 ps         43.2 ps         39.0 ps         46.1 ps         40.7 ps         100 ps
clock buffers                               1,537           1,559           1,585           1,642           1,668
==========================================  ==============  ==============  ==============  ==============  ==============  ==========

The top's registers lie within 25 ps of each other in every placement, so the port registers are
within 30 ps of the mean. The builder aims the top's registers at the slice's
``max_clock_tree_path``, not at its mean (172 ps in run 08), which puts them later than a balance
to the mean would.

On global routes the tree reads much worse. In E the top's registers spread over 527.7 to
625.0 ps, the slice pins reach 341.2 ps and the flat estimate is 160.4 ps at SS (86.6 ps at FF);
D gave 565.9 to 618.9 ps, 359.0 ps and 144.8 ps. Extraction after the detailed route (below) puts
the clock back near its placement figures, so the global-route estimate of the clock wires is
the pessimistic one. The latest branch of one tree on B's netlist (with the buffering of the
case-analysis nets that `Slews`_ describes) had one net of 148 ps:

::

  clkbuf_leaf_10_core_clk/Y (BUFx12f_ASAP7_75t_L)        35.81   368.23
  clkbuf_7_2__f_core_clk/Y (BUFx12f_ASAP7_75t_L)        148.23   516.46
  ...
  u_write_xbar.g_column[0]...beat_register[275]/CLK        2.55   647.08

The top routes only on M7 across a slice, and M7 runs north to south, so a net between cells on
either side of a slice row goes round it through the spine or an edge strip. The tree builder and
the placement estimates take the straight way, and the branches that cross a slice come out late.
``repair_clock_tree`` on the global routes changed the skew from 125.2 to 121.0 ps and was not
kept.

Edge strips
-----------

In A the global route after the repairs failed with ``GRT-0232``: 441 gcell edges short of
tracks, 13% of the die over capacity, up to 176% near (79.8, 254.2) um. That is the 4.9 um strip
between the north slice row and the die edge, where the placer had put 6,106 cells, the writer
ports' registers among them (``u_writer_port_0`` spread over y = 133 to 261 um). The floorplan now
holds both edge strips over the slice array to 25% density with a soft blockage, which only steers
global placement, so the taps and the port buffers stay. In B 1,973 cells stood in the north strip,
the writer port 0 registers lay in the spine (y = 124 to 165 um), and the global routes of B to D
had no gcell edge short of tracks. The DEF of a blockage that is both soft and partial cannot be
read back (``DEFPARS-6543``, met when sign-off read D's DEF), so E closes the strips to global
placement with a soft blockage alone. Both writer ports' registers then lie in the spine (y = 127
to 165 um) and 1,433 cells, mostly taps and port buffers, stand in the north strip.

Slice pins and tracks
---------------------

C, at -42.6 ps on global routes, was taken on to the detailed route as a trial outside make. The
router stopped before routing:

::

  [ERROR DRT-0073] No access point for u_slice_4/conf_base[2] (fba_slice). 5960 pins have none

Two faults lie behind it. The columns were snapped to the site grid (0.054 um) alone, and a
slice's origin at x = 29.97 um puts its M3 pins half a track (0.018 um) off the top's M3 tracks
(offset 0.009, pitch 0.036 um). The floorplan now snaps the columns to 0.432 um, the common pitch
of the sites and the M3 and M5 tracks, which gives D column gaps of 11.934 um. Second, the slice
view's obstructions on M1 to M6 reach from y = -0.023 to 90.203 um, past the pin edge at
90.18 um, so they cover every pin (``write_abstract_lef -bloat_occupied_layers`` in
``flow/abstract.tcl``). With the columns on the grid and the view as written, 2,016 pins of the
south row still had no access point in D and in E. That is a fault of the slice's views and is
not mended here.

Timing
------

``repair_design`` on the global routes found 8,410 long wires and put 35,862 buffers on 30,606
nets, which took B from -86.8 ps to -380.6 ps. Timing repair won back only to -139.0 ps, and
7,945 hold buffers left -137.9 ps (TNS -41,329.9 ps). The top now leaves that step out
(``route_repair_design 0``). On the same tree without it, repair reached -71.8 ps with two ends
failing by more than 3 ps.

The fabric crossbar path of the earlier global route (column 1 ``grant_row`` to a lane
``main_register``, -57.6 ps) is mended by the repair on global routes: in C no fabric crossbar end
fails. What is left is the clock gates of writer port 1:

::

  wr1_valid (in)                                         12.71  1034.95
  rebuffer42953/Y (BUFx12f_ASAP7_75t_SL)                 24.39  1059.35
  remap43658/Y (AOI21x1_ASAP7_75t_SL)                    26.70  1086.05
  remap43329/Y (INVx4_ASAP7_75t_SL)                      16.90  1102.95
  rebuffer43082/Y (BUFx12f_ASAP7_75t_SL)                 24.79  1127.74
  u_writer_port_1.u_main_gate.u_icg/ENA                  11.91  1139.64
  ...
  u_writer_port_1.u_main_gate.u_icg/CLK                   7.77  1181.15
  library setup time                                    -54.06  1097.09
  slack (VIOLATED)                                               -42.56

The input delay counts from the register nearest the mean arrival (572 ps here), and the gate's
clock pin arrives at 272 ps, because the gate drives all 302 registers of the port beat and the
builder puts the buffers that balance them behind it. The enables of ``u_main_gate`` and
``u_skid_gate`` in ``rtl/fba_writer_port.sv`` both hold ``accept = wr_valid & wr_ready`` from the
pin. Rebuilding the four writer port subtrees alone in a trial gave them 148 ps (port 0, registers
over 240 um of the spine) and 222 to 240 ps (port 1, over 400 um), so a gate can be clocked at most
about 27 ps later, and the path cannot be mended in the tree. Copying the gates next to their
registers (``-clone_clock_gates``, 125 copies) gave -109.0 ps after the tree instead of -92.4 ps
and was not kept. Taking ``wr_valid`` out of both enables (load the main and skid registers
whenever they may load, and let ``main_valid`` and ``skid_valid`` alone say what they hold) would
leave the gates with registered state and ``beat_ready``.

================================  ============  ============  ============  ============  ============  ============  ==========
Slow corner                       A             B             B, no route   C             D             E             Limit
                                                              repair_design
================================  ============  ============  ============  ============  ============  ============  ==========
placed setup slack                +45.9 ps      +40.1 ps      +40.1 ps      +17.3 ps      +21.7 ps      +64.3 ps      0
setup after the tree, repaired    -1.4 ps       -92.4 ps      -92.4 ps      -38.7 ps      -37.8 ps      +0.2 ps       0
hold after the tree (SS, FF)      +11.1, +10.0  +13.7, +10.0  +13.7, +10.0  +14.7, +10.0  +11.0, +7.6   +12.9, +10.0  0
setup on global routes            -297.1 ps     -86.8 ps      -86.8 ps      -92.9 ps      -153.9 ps     -129.5 ps     0
setup on global routes, repaired  -89.3 ps      -137.9 ps     -71.8 ps      -42.6 ps      -9.9 ps       +3.2 ps       0
TNS on global routes, repaired    n.r.          -41,329.9 ps  -105.4 ps     -58.1 ps      -13.2 ps      0
hold on global routes, repaired   n.r.          +16.7, +10.0  +19.1, +10.0  +18.8, +10.0  +17.6, +10.0  +24.5, +10.0  0
gcell edges over capacity         441           0             0             0             0             0             0
================================  ============  ============  ============  ============  ============  ============  ==========

Setup at FF held between +81.9 and +165.6 ps in every row. In D the ends that fail on the
repaired global routes are the two writer port 1 gates (-9.9 and
-2.5 ps) and one AXI read register (-0.8 ps). E, with both writer ports' registers in the spine,
meets setup and hold on the repaired global routes. Both passed the bound of -30 ps and went on to
the detailed route, where the router stopped at the slice pins as above. The writer port gate
path therefore depends on placement: it needs the port's 302 registers packed in the spine, and
it has little margin even then.

In A the placement repair and the tree repair ran on the same netlist, so its setup after the tree
reads better than B's: A's writer port gates sat 175 to 225 ps ahead of their registers, B's and C's
175 to 235 ps, and which of them fails most depends on where the port's registers land. The
column "B, no route repair_design" was run in a session outside make on B's tree, with the same
steps as ``flow/route.tcl`` without ``repair_design``.

Detailed route
--------------

Because the router cannot reach the slice pins through the view as written, D and E were routed in
detail as trials outside make, each from its repaired global routes (``8_route_global.odb``
written out as DEF), with a copy of the slice LEF whose obstructions stop at y = 90.10 um, and with
the steps of ``flow/route.tcl`` from the detailed route on (global route again, detailed route on
eight threads, antennas, extraction). The copy hides whatever the slice has within 0.08 um of its
edge, so neither database is a sign-off candidate. The router found access points for every pin.

=======================================  =================  =================  ==========
Trial route, extracted wires             D                  E                  Limit
=======================================  =================  =================  ==========
setup slack SS (TNS)                     -39.8 ps (-59.2)   +14.2 ps (0)       0
hold slack SS, FF                        +0.9 ps, -0.7 ps   +8.7 ps, +1.8 ps   0
top registers, SS                        467.3-504.8 ps     456.8-495.7 ps     600 ps
slice clock pins, SS                     up to 278.4 ps     up to 274.4 ps     330 ps
flat skew estimate SS, FF                95.5 ps, 45.7 ps   89.2 ps, 44.3 ps   100 ps
router markers (shorts)                  267 (104)          419 (159)          0
antenna violations                       0                  0                  0
standard cells                           139,798            134,760
detailed route, wall (CPU)               186 s (874 s)      87 s (488 s)
peak memory of the session               3.9 GB             4.0 GB
=======================================  =================  =================  ==========

The clock on extracted wires lies well under its global-route estimate (E's top registers read
527.7 to 625.0 ps there). In D the worst setup end was a writer port 1 data bit (``wr1_data`` to
``u_writer_port_1.main_beat[129]``, -39.8 ps) and the worst hold ends writer port 0 skid bits at
FF (-0.7 ps); E meets both. Most markers lie beside the top's supply straps: of E's 159 shorts, 90
join a port or signal wire to VDD or VSS on M5 or M6 (in D, 88 of 104, for example ``cfg_wdata[23]``
and ``wr0_data[18]``), and most of the end-of-line and spacing markers on M5 and M6 are there too.
E's other 69 shorts join signal wires on M2, M4 and M6 and were left by the router. The top's
pins are placed at the floorplan on M4 to M7 without regard to the straps that the grid lays
afterwards, as in the slice before run 10. No ECO ran on the trials.

The trial of E was read by sign-off with ``--only slack,clocks,electrical -j 8`` (out
``build/signoff/top_timing``), from a run-time copy of ``signoff/fba_top.toml`` whose ``[files]``
name the trial's DEF and whose ``fba_slice`` macro names the trimmed LEF and the routed slice's
Liberty views. The functional mode met setup and hold at every corner; the shift mode and the slews
did not. The ``clocks`` check had not ended after 26 minutes (two timing sessions at one thread
each) and was stopped, so it gave no verdict:

===============================  ===============================================  ==========
Sign-off of E's trial            Figure                                           Limit
===============================  ===============================================  ==========
setup func SS                    +19.0 ps (``u_slice_5/bo_len[0]`` to column 1)   0
hold func SS, TT, FF             +11.9, +6.3, +1.9 ps (writer port skid bits)     0
removal shift SS                 -66.1 ps, ``lite_rst_n`` to its synchronizer     0
hold shift FF                    -4.0 ps, ``lite_rst_n`` to ``lite_reset_q``      0
slew (SS)                        327 pins over 200 ps, ``u_slice_3/test_mode``    200 ps
                                 at 1,398 ps
===============================  ===============================================  ==========

The flow repairs the functional mode only, so the reset pins' shift-mode paths (``test_mode``
bypasses the synchronizers) were never repaired.

Slews
-----

The repaired global routes of E leave 224 slew violations (D 118, C 70), nearly all on the nets
under case analysis: ``scan_en`` at the scan and clock gate enables of the fabric crossbar, and
``test_mode`` at the slices and the reset synchronizers (``u_slice_3/test_mode`` at 1,496 ps
against 200 ps in C). The trial route of E has 300 on extracted wires.
Neither ``buffer_ports`` nor the repairs buffer these nets, and the placement estimates see none
of their detours round the slices. ``repair_design -case_ports -slew_margin 50`` after the tree
added 591 buffers and left 113 violations on the global routes, so it was not kept.

What was not checked
--------------------

No equivalence check or netlist simulation was made after the tree. The flat skew is an estimate
from the slice view's arcs, which carry the 5% derates, not flat timing. The tree's balance
against the slice mean (rather than its ``max_clock_tree_path``) was not tried. The make stage
``top-route`` stops at ``DRT-0073`` on D and E, so the flow has no routed top; the finishing stage and
the GDS merge with the slice's GDS were not run. The global-route figures of B without
``repair_design``, the gate trials and the detailed routes of C, D and E were run in sessions
outside make, as named above.

Slice clock tree, routing and sign-off
======================================

The slice was taken from its placed database to a routed one by ``make slice-routed``:
``flow/cts.tcl`` (port buffers, clock tree, repair), ``flow/route.tcl`` (global route on M2 to
M6, repair on its wires, detailed route on eight threads, antennas, the ECO of
``flow/fba_slice/eco.tcl``) and ``flow/finish.tcl`` (fillers, DEF, netlist, GDS merged by KLayout,
SPEF), then ``flow/abstract.tcl`` once for each corner on ``9_finish.odb``. The repairs load the
slow (SS) and fast (FF) Liberty together, so that setup and hold are repaired at both.

Run 08 went through the backend twice: first from the placement without scan chains (synthesis
at ``058cbe7``, digest ``96794b2f6a17``), then from the stitched placement (``9ac3773`` + 1 file,
``f9cb07503671``). Each was signed off with ``signoff run signoff/fba_slice.toml -j 8 --out
build/signoff/slice_full``: A and B on the first pass, before and after the port buffers, and C
on the stitched one.

SRAM clocks
-----------

The SRAMs' clock pins are taken off the clock net before the tree is built and put back after it.
In the first try they were hung straight on the nearest leaf net. Two leaves then carried three
SRAMs each, 25 fF a pin, and one BUFx4 leaf took 198 ps:

::

  clkbuf_leaf_82_core_clk/Y (BUFx4_ASAP7_75t_L)     198.05   338.01
  u_sector_ram.u_ram_2/wclk (fakeregfile_64x64)       75.72   413.73
  library hold time                                   50.00   463.53
  slack (VIOLATED)                                            -201.53

Each SRAM now gets a BUFx8 of its own beside its clock pins, fed from the net that feeds the
nearest ungated leaf buffer, so that it is clocked at the registers' level. Hold before repair
then missed by 28 ps instead of 202 ps, and the largest arrival of the tree fell from 414 to
226 ps. The SRAMs' 50 ps hold time still takes most of the hold buffers.

Timing on the routes
--------------------

Two faults of the flow were found on the way and mended before the runs below.
``extract_parasitics`` alone does not hand its result to the timer, so a first finishing stage
timed wires without load (setup +93 ps, hold -9 ps, against +56 and +13 ps with them). The stages
now extract with ``-for_timing``, and the finishing stage reads back the SPEF that it writes. The
constraints are also read again after each new kind of wire, because ``at_mean_arrival`` picks the
register nearest the mean arrival on the wires at hand. Read before extraction, it had picked a
register 13 ps early and left hold at -18.7 ps.

Sign-off A failed ``electrical:port_buffers`` with 189 ports that met logic directly. The clock-tree
stage now runs ``buffer_ports`` (480 input and 387 output buffers on the stitched pass) and buffers
``scan_en`` by hand, since ``buffer_ports`` leaves out inputs under case analysis.

===============================  =====================  =====================  ==========
Figure                           First pass, B          Stitched pass, C       Limit
===============================  =====================  =====================  ==========
clock buffers (leaves)           339 (300)              309 (269)
hold buffers, tree and route     2,789 and 376          4,759 and 460
setup slack SS, flow             +44.0 ps               +36.9 ps               0
hold slack FF, flow              +9.9 ps                +7.0 ps                0
setup slack SS, sign-off         +45.1 ps               +37.1 ps               0
hold slack, sign-off (FF)        +9.4 ps                +6.8 ps                0
clock latency SS, sign-off       174.8 ps               172.5 ps               210 ps
clock skew, sign-off             22.8 ps                23.6 ps
port registers from the mean     11.9 ps                13.0 ps                30 ps
clock slew TT, sign-off          34.8 ps                36.3 ps                60 ps
router markers                   44                     44                     0
antenna violations               0                      0                      0
rows used (flow)                 64.9%                  68.3%
placed cells, sign-off           20,252                 22,231
power, sign-off                  56.8 mW                56.9 mW
===============================  =====================  =====================  ==========

The stages took 10 s (tree), 36 to 66 s (route) and 12 s (finish), and the three views 15 s.
Detailed routing took 24 to 48 s at a peak of 911 MB. Global routing left no gcell edge over
capacity (22% of the tracks used). Each whole sign-off took 14 to 15 minutes, with at most 3.9 GB
in one process.

Router markers
--------------

Both passes leave the same 44 markers, all on the spine edge or between the buffer SRAM pairs, and
none from the backend's own cells:

- 19 shorts and 19 spacing or end-of-line markers where pins on M3 and M5 at the spine edge
  (y = 90.18 um) lie on the M5 supply straps or on their via stacks to the VSS rail along that
  edge. The pins are placed at the floorplan, before the grid, with no knowledge of the straps.
- 6 M1 to M3 spacing markers between the obstructions of each back-to-back buffer SRAM pair, which
  stand 0.01 um apart because the pair's first SRAM is snapped down to the site grid.

A trial outside the repository kept the spine-edge pins 0.15 um clear of each M5 strap pair
(``place_pins -exclude``) and snapped the first SRAM of a pair 0.036 um further west. On the
stitched placement it routed with 0 markers, setup +61.9 ps at SS and hold +8.3 ps at FF in the
flow. These are changes to the slice's floorplan script and settings, which these runs did not
make, and the trial was not signed off.

Sign-off
--------

Sign-off C ended ``SIGNOFF FAIL``, with 18 checks passed:

::

  FAIL  routing      rules/Short/M3: 8, rules/Short/M6: 3, shorts: 19 (VSS to conf_base[96] on M3 at 5.697 90.171 um ...)
  FAIL  lvs          shorts: 1 shorts: VSS to bo_data[157] to bo_data[188] to bo_data[197]
  FAIL  drc          rule/M5.AUX.3: 2 of 'M5 may not bend' at (38.04, 90.10) in fba_slice, (38.04, 90.18)
  FAIL  ir           drop/VDD: 2.1689 % (at most 1), 15.2 mV at u_sector_ram.u_ram_3 (53.752, 67.92)
  FAIL  ir           drop/VSS: 1.95 % (at most 1), 13.7 mV at u_sector_ram.u_ram_3 (53.752, 67.92)
  FAIL  bench        run/test=core_reset: ... lite_write_across_core_reset: SURFACE_ENABLE(2) reads 0x00000001 after a core reset
  FAIL  structure    listed: 2 [[allow]] names that match no finding: constant_output scan_out, unread_input scan_in
  ERROR record       runs/signoff.csv has no row for fba_slice

The scan entries under ``[[allow]]`` were needed on the first pass and are taken out for the stitched
slice; ``--only structure`` then passed. ``coverage``, ``mutants`` and ``gatesim`` stop on the
same ``test=core_reset`` failure as ``bench``, which comes from the testbench's core-reset cases
of that day and not from the layout; sign-off B, on the testbench before them, passed all four.
Timing (setup, hold, clocks, port skew, electrical, SDC) passed in B and C. The routing, LVS and
DRC faults are the spine-edge pins above, and the drop comes from the slice's grid. The open rows
stand in ``signoff/pending``.

Not run or not judged: the trial layout's sign-off; metal density fill, which the kit does not
define; the DRC deck ran on 36 of the die's 90 windows.

Run 38: the revised top, its floorplan at 70 um of spine, and both levels routed
================================================================================

Run 38 is the first layout of the revised top architecture (data registers without reset behind
clock gates, credits in place of skid registers inside the top, the lane scheduler in the fabric
crossbar, reader queues sized from the lookup loop). It was built on 2026-12-21 with
``make top-finish THREADS=8``, ``make power-sources`` and ``make flat-timing`` from the branch that
became commit ``e79090c``, in two passes: a first pass judged the floorplan at global route and
routed it on the flow of run 35, and the second took in run 37's flow changes and is the one whose
figures stand below.

Size
----

The size check counts the synthesized cells without buffers and ties against 51,000 (1.5 times the
planned 34,000). The revised RTL first synthesized to 51,138 such cells. Two causes were mended in
the RTL, with the function kept whole:

- The configuration registers formed base plus slice number for each slice and surface, 28 adders
  of 30 bits (1,035 cells). Each slice now adds its own number, which the top ties to its new
  ``conf_slice`` pins, in the adder it already has for base plus 8 times the local tile.
- The solid colour travelled beside the 256 data bits through the writer ports' port and spare
  registers and the write crossbar (about 570 cells). A solid tile has no body, so the writer port
  puts the colour of a solid first beat into the low 24 data bits, and each slice takes its colour
  pins from those bits.

The flow's synthesis of the committed RTL then gives 49,450 standard cells and 8 slices (17,889
flops), and the size check of the sign-off command passes (``--only size``)::

  PASS  size         2 of 2 items passed, 34 s

.. list-table:: Synthesized cells per top unit, each unit kept as a module
   :header-rows: 1
   :widths: 50 25 25

   * - unit
     - former top
     - revised top
   * - fabric crossbar
     - 36,243
     - 10,618
   * - reader ports (2)
     - 24,376
     - 15,520
   * - AXI write (2), with the W queues of 8
     - 3,956
     - 10,736
   * - write crossbar
     - 5,189
     - 4,791
   * - configuration
     - 4,048
     - 2,422
   * - writer ports (2)
     - 3,802
     - 3,007
   * - read returns (2)
     - 3,161
     - 2,678
   * - AXI read (2)
     - 3,637
     - 536
   * - clock controller, reset synchronizers and pipes, scan gates, glue
     - 245
     - 261
   * - total
     - 84,657
     - 50,569

Floorplan
---------

With 49,450 cells in the top, the spine goes back to the 70 um that its east-west track count asks
for, and the east column grows to 95.4 um so that the die is near 2:1 within the die-area goal:
519.37 x 260.82 um (1.99:1, 135,462 um2 against at most 136,100 um2), in place of 484.38 x 280.80
um (1.73:1). The first pass's global route converged with no overflow::

  [INFO GRT-9011] Tightest area (275.9, 95.8) (278.2, 98.0) um: 119% of what detailed routing can fill; 3.8% of the die is above 100%.

The tightest gcells lie at the spine's south edge between slice columns 1 and 2, where the reader
ports meet the crossbar stages. The congestion map showed the spine warm from column 0 to column 2,
the east column cool, and no hot spot at the slice pins. Run 38's own global route read 118% and
4.3% of the die above 100%, also with no overflow.

Results
-------

From ``build/fba_top/reports`` (``9_finish.corners.rpt``, ``8_route.cells.rpt``), the flow log and
``make flat-timing``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first pass (flow of run 35)
     - run 38
   * - top setup, slow / fast (ps)
     - +36.4 / +209.5
     - +9.0 / +203.2
   * - top hold, slow / fast (ps)
     - +31.7 / +14.9
     - +28.2 / +4.6
   * - router markers
     - 0
     - 0
   * - placed standard cells
     - 108,900
     - 101,627
   * - hold buffers, tree / route / ECO
     - n.r.
     - 18,135 / 8,066 / 3,772
   * - SLVT share of the top
     - n.r.
     - 3.5%

The worst setup path at the slow corner runs from ``u_reader_port_0.answer_surface[0]`` through the
surface base select and the slot address adder to ``u_reader_port_0.g_ar_entry[3].entry[34]``
(+9.0 ps). The first pass repaired hold with the ECO margin of 15 ps, run 38 with 5 ps against the
top's own port reference (run 37).

Flat timing, 12 checks passed::

  ok   setup WNS slow: 9.0 ps (limit >= 0)
  ok   hold WNS slow: 25.0 ps, TNS 0.0 ps (limit >= 0)
  ok   hold WNS fast: 4.6 ps, TNS 0.0 ps (limit >= 0)
  ok   clock insertion slow: 513.2 ps at u_reader_port_0.answer_length[4]$_DFF_P_/CLK (top, 54961 pins; limit 600 ps)
  ok   clock skew slow: 64.6 ps, 448.6 ps at u_slice_5/g_reader[0].u_lookup.slot_tile[4][2]$_SDFFE_PP0P_/CLK to 513.2 ps at u_reader_port_0.answer_length[4]$_DFF_P_/CLK (limit 100 ps)
  ok   SLVT share flat: 1.9% (5221 of 274819 cells; limit 32%)

The slice, routed again for its three ``conf_slice`` pins, has 21,649 standard cells and
setup +58.4 ps and hold +8.9 ps; its whole sign-off gives SIGNOFF PASS (28 passed). The project's own
checks pass: floorplan checks of both levels, the scan shift simulation of the slice (4 chains of
1,156 or 1,157 flops) and of the flat top (8 chains of 6,860 or 6,861 flops), and the four-state
check.

The top's sign-off on this layout ran as ``--only`` checks first: size, structure, crossings,
placement, electrical, parasitics, slack (45 items), corners and grid passed. Its whole sign-off
comes from the clean build of run 39.

Hold buffers are about 30% of the top's placed cells, most of them on scan inputs between
neighbouring flops, where the fast corner's 8 ps of hold uncertainty and the clock-tree stage's
10 ps margin ask for more than the flop's own clock-to-output gives. No limit binds them, and they
are counted in the plan's total against the requirements' estimate.

=========================
grenadier-fba integration
=========================

grenadier-fba is delivered as the top ``fba_top``, a hard block of
518.94 x 260.82 um in ASAP7 that holds eight placements of one hardened
slice, ``fba_slice``. You place ``fba_top`` as a block, with the ports and
behaviour given in *grenadier-fba ports and registers*. The slice's own
ports, which the top and the slice's timing model use, are given at the end.

The design is not signed off. Run 50 is ``THREADS=8 make signoff`` from a
clean checkout of commit ``7489d96``, release 1.2. In run 50 the slice's
whole sign-off ends SIGNOFF PASS with 28 checks passed. The top's whole sign-off ended
SIGNOFF OPEN with 29 checks passed and drc open on its pending row alone
(faults 6 of 6), and ``make handoff`` on that build passed its hand-off
constraint check (57 of 57). Run 51 repeated ``make signoff`` in one go on a
later commit that changes documents only; its finished DEFs are
byte-identical to run 50's, and so are its sign-off figures and hand-off
comparisons. Run 50's layout figures below are read from its finished
DEF and the flow's reports, and its flat timing from ``make flat-timing`` on
the same build. The project's own checks of run 50 (the floorplan check of
the top, the scan shift simulation and the four-state simulation) passed.
The write rates come from run 41 and were measured again with the same
figures on the RTL of release 1.2. Every figure names the run that gave it.
Figures marked as estimates rest on the kit's SRAM models, which have a
typical Liberty view only and no layout, or on the specification's 5 mW for
each SRAM.

Integrating the top
===================

Outline and layers
------------------

The origin is the die's southwest corner. The slices stand in two rows of
four around a spine of 70.2 um (y 95.58 to 165.78 um). A west column of
29.81 um holds the AXI4-Lite slave and the clock gate of ``lite_clk``, and
an east column of 96.39 um (x 422.55 to 518.94 um) holds the AXI masters and
the read return. The south row spans y 5.40 to 95.58 um and the north row y
165.78 to 255.96 um. These are the coordinates of run 50's finished DEF. The
block routes its signals on M1 to M7 and carries its power grid on M8 and
M9, so it has room for no wires of yours across it.

Port nets that come within 10 ps of the 200 ps transition limit after the
electrical repair, at the pin or at the input of their first cell, are
routed again on wires of double width by the top's ECO, ahead of the hold
repair. In run 50 these were two writer nets (``wr0_data[107]`` and
``wr0_color[11]``), which cross a north slice from the pin to their buffer
at the spine, and the flow's own extraction then found no pin or net over
its electrical limits.
The margin covers the difference between the flow's extraction and the
sign-off's. Run 42 routed again only the ten nets that were over the limit,
and its sign-off then found the input of the buffer of ``wr0_data[2]`` at
203.2 ps, on a net that the flow's extraction had read under the limit.

Pins
----

Every signal pin lies on the die's edge. The table gives the 2,756 signal
pins of the finished top of run 50, as its DEF places them. The hand-off DEF
holds the exact shape of each pin.

.. list-table:: Top pins by interface (run 50)
   :header-rows: 1
   :widths: 22 34 8 10 8 18

   * - interface
     - ports
     - pins
     - edge
     - layer
     - extent (um)
   * - writers (render back-ends)
     - ``wr0_*``, ``wr1_*``
     - 608
     - north
     - M5
     - x 152.36 to 255.08
   * - reader requests and headers (display engine)
     - ``rd0_req_*``, ``rd0_hdr_*``, ``rd1_req_*``, ``rd1_hdr_*``
     - 104
     - south
     - M5
     - x 201.04 to 250.96
   * - reader sectors (display engine)
     - ``rd0_sec_*``, ``rd1_sec_*``
     - 520
     - south
     - M5
     - x 460.62 to 516.88
   * - fabric masters
     - ``m0_axi_*``, ``m1_axi_*``
     - 1,396
     - east
     - M4, M6
     - y 2.03 to 258.73
   * - AXI4-Lite
     - ``cfg_*``
     - 106
     - south
     - M5
     - x 1.07 to 29.77
   * - clock, resets and test
     - ``core_clk``, ``core_rst_n``, ``lite_rst_n``, ``lite_clk_out``,
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 22
     - south
     - M5
     - x 16.14 to 18.83

The writer pins lie over slice columns 1 and 2, above the writer port
registers at the spine centre. The reader request and header pins are
centred on the middle channel between slice columns 1 and 2, and the sector
pins lie under the east column. The clock, reset and test pins sit together
under the west column, among the ``cfg_*`` pins.

.. list-table:: Clock, reset and test pins on the south edge (run 50)
   :header-rows: 1
   :widths: 30 20 50

   * - pin
     - x (um)
     - use
   * - ``test_mode``
     - 16.14
     - scan capture, 0 in functional use
   * - ``scan_out[7:0]``, ``scan_in[7:0]``
     - 16.24 to 18.35
     - scan chains, ``scan_out[7]`` westmost and ``scan_in[0]`` eastmost
   * - ``scan_en``
     - 18.44
     - scan shift enable, 0 in functional use
   * - ``lite_rst_n``
     - 18.54
     - AXI4-Lite slave reset
   * - ``lite_clk_out``
     - 18.64
     - AXI4-Lite clock out
   * - ``core_rst_n``
     - 18.73
     - core reset
   * - ``core_clk``
     - 18.83
     - core clock in

Port timing
-----------

The block's constraints come in two modes, func and shift, and both are part
of the hand-off. Every core-clock port delay counts from the ``core_clk``
edge as it arrives at the block's register nearest the mean clock arrival,
not from the edge at the ``core_clk`` pin. The ``cfg_*`` delays count from
the edge of ``lite_clk_out`` at its pin.

.. list-table:: Port delays outside the block, mode func
   :header-rows: 1
   :widths: 30 14 14 12 30

   * - ports
     - input, max
     - output, max
     - min
     - counted from
   * - ``wr0_*``, ``wr1_*``
     - 450 ps
     - 450 ps
     - 0
     - ``core_clk`` at the reference register
   * - ``rd0_*``, ``rd1_*``
     - 380 ps
     - 380 ps
     - 0
     - ``core_clk`` at the reference register
   * - ``m0_axi_*``, ``m1_axi_*``
     - 320 ps
     - 320 ps
     - 0
     - ``core_clk`` at the reference register
   * - ``scan_in*``, ``scan_out*``
     - 450 ps
     - not timed
     - 0
     - ``core_clk`` at the reference register
   * - ``cfg_*``
     - 800 ps
     - 800 ps
     - 0
     - ``lite_clk_out`` at its pin

In mode func ``scan_en`` and ``test_mode`` are held at 0. Nothing samples
``scan_out`` while ``scan_en`` is low, so its paths are false in mode func.
``core_rst_n`` and ``lite_rst_n`` are asynchronous. Each must reach its
synchronizer within one core period (909 ps from the pin, clock latency
aside), and neither has a hold check.

In mode shift ``core_clk`` runs at 5.0 ns and ``scan_en`` and ``test_mode``
are held at 1. Every port then gets 2,000 ps outside the block, in and out,
with a min of 0. That holds for the scan pins, the writer, reader and fabric
ports, and the reset pins (from the reference register), and for ``cfg_*``
(from ``lite_clk_out``).

In both modes every input is driven by a ``BUFx4_ASAP7_75t_L``, every output
drives 10 fF, and no transition may exceed 200 ps. The margins are 30 ps for
setup and 8 ps for hold, with 5% on-chip variation on cells and wires. The
constraints of both levels derate the slices' SRAMs (``fakeram_256x128``,
``fakeregfile_64x64``) by 10%, early and late, because the kit gives them a
typical view only. The top holds no SRAM, so these lines act only where you
time the top with the slices' netlists. Both
top constraint files take the reference register from SDC procedures that
the sign-off command installs. Where you time the block without them, use
the hand-off's constraints of each corner, in which every such delay is a
number (see `Constraints by corner`_). For run 50's finished top the
procedures chose the clock pin of
``u_fabric_xbar.u_scheduler.g_queue[6].g_entry[15].entry_len[4]`` in the
flow's own timing.

The reference matters to your budget as follows. Balance your clock so that
the registers that face these ports see the ``core_clk`` edge when the
block's port registers do. In run 50's flat timing the mean arrival at the
block's registers is 413.2 ps after the edge at the ``core_clk`` pin at the
slow corner, 320.0 ps at the typical corner and 267.3 ps at the fast corner
(estimates). Then your share of the cycle is the delay in the table. If your
edge arrives later than the block's mean, the difference comes out of your
share on the block's inputs and adds to it on the block's outputs. For hold,
the block expects its inputs to change no earlier than the reference edge,
and its outputs change no earlier than that edge either. Any hold time of your
capture registers, and any lateness of their clock against the reference,
must be covered by your own path.

The sign-off's clocks check measures how far each port register's clock
arrival lies from the mean arrival of its clock's port registers. It allows
45.45 ps for ``core_clk`` and 90.9 ps for ``lite_clk`` (5% of each period),
and the plan balances the port registers within 30 ps of the mean. The top's
clocks check of run 50 passed: in mode func its 3,680 ``core_clk`` port
registers lie within 14.4 ps of their mean arrival at the slow corner
(436.6 ps), 12.7 ps at the typical corner (338.7 ps) and 13.8 ps at the fast
corner (283.1 ps), and its 95 ``lite_clk`` port registers within 4.9, 7.8
and 8.7 ps; in mode shift the 3,841 ``core_clk`` port registers lie within
16.3 ps at the slow corner (estimates). In the slice's own sign-off of run 50
its 1,774 port registers lie within 15.4 ps of their mean arrival of
``core_clk`` at the slow corner (177.4 ps), 14.9 ps at the typical corner
(131.4 ps) and 14.5 ps at the fast corner (105.5 ps), all estimates. Note
that the top's check times the slices by their timing models, while the flat
run above reads them with their own parasitics.

Clock entry and insertion
-------------------------

``core_clk`` enters at the south edge under the west column, 18.83 um from
the southwest corner. The block's own tree runs from that pin to every
register and SRAM of the top and, through each slice's clock pin, inside the
slices. Treat the block as one clock sink whose registers see the edge about
the mean arrival above.

.. list-table:: Core clock insertion from the ``core_clk`` pin (run 50, estimates)
   :header-rows: 1
   :widths: 40 16 22 22

   * - figure
     - limit or budget
     - measured
     - source
   * - insertion to the latest register or SRAM, slow corner
     - 600 ps
     - 480.3 ps
     - flat timing
   * - insertion to the latest register or SRAM, fast corner
     -
     - 309.3 ps
     - flat timing
   * - skew across the top and all slices
     - 100 ps
     - 71.9 ps (slow), 46.9 ps (fast)
     - flat timing
   * - top share, from the pin to a slice clock pin, slow corner
     - 330 ps
     - 243.9 to 262.4 ps
     - the top's clock report after detailed route
   * - slice share, from its clock pin to a flop or SRAM, slow corner
     - 210 ps
     - 148.8 to 203.9 ps
     - the slice's slow timing model

All these figures are estimates because the SRAM clock pins load the tree
with the SRAMs' typical-only Liberty at every corner. The budget shares come
from *grenadier-fba plan*, section Insertion and skew, and the budget sheet
of the hand-off repeats them.

The AXI4-Lite clock at the boundary
-----------------------------------

The AXI4-Lite port runs on ``lite_clk``, which the block derives from
``core_clk`` by a clock gate whose enable is a toggle flop, so the gate
passes every second pulse. The block drives that clock out on
``lite_clk_out``, and you must clock your AXI4-Lite master from it.
``lite_clk_out`` runs at 550 MHz with a high phase of one half core period
(25% duty), so use its rising edges only.

The toggle flop has no reset and toggles on every rising edge of
``core_clk``, so ``lite_clk_out`` keeps 550 MHz through a reset of either
domain and of both at once. Which core edges it rises with after power-up is
not defined. The gate's test enable is ``scan_en``. While ``scan_en`` is
high the gate stays open and ``lite_clk_out`` follows ``core_clk`` at its
full rate (200 MHz in scan shift), and with ``scan_en`` low in scan capture
it passes every second pulse again. In run 50's bench check ``lite_clk_out``
rose 8 times in 16 cycles of ``core_clk`` with both resets held.

``lite_clk_out`` is a sink of the block's balanced tree, and every ``cfg_*``
delay counts from its edge at the pin. Any insertion of your own tree from
that pin to your master's registers therefore comes out of your 800 ps on
the block's inputs and adds to it on the block's outputs.

Resets
------

Each reset is active low, asserted asynchronously and released through a
synchronizer on ``core_clk``. ``core_clk`` must run while either reset is
asserted, and each reset must stay low for at least 4 cycles of
``core_clk``. A reset may be asserted in any cycle. Reset the render
back-ends, the display engine and the fabric with ``core_rst_n``, and your
AXI4-Lite master with ``lite_rst_n``. The fabric must drop what it holds of
the block's requests, since the block expects every B and R response to
answer a request issued since the last core reset.

.. list-table:: Reset of each domain (*grenadier-fba ports and registers*, section Resets in mid-traffic)
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - what you see
     - what continues
   * - ``core_rst_n`` alone
     - the writer, reader and fabric readies are low from the third rising
       edge of ``core_clk`` after the fall, and the valid outputs from the
       fourth. The ``cfg_*`` readies are low from the first rising edge of
       ``lite_clk_out`` after the second edge of ``core_clk`` (the third or
       fourth, depending on its phase), and the configuration registers
       enter reset on the sixth. Every tile and
       lookup in flight, every AXI burst in progress, every header (all
       become clear) and every register (surfaces disabled, ``ERROR`` 0) is
       lost.
     - the AXI4-Lite slave and ``lite_clk_out`` at 550 MHz. A write that
       the slave took before its readies fell but has not applied gets its
       OKAY response and is dropped. A read that it still holds returns the
       register's value from before the reset.
   * - ``lite_rst_n`` alone
     - the ``cfg_*`` readies are low from the second rising edge of
       ``lite_clk_out`` after the fall, and the other ``cfg_*`` outputs from
       the third. The AXI4-Lite transfer in progress is
       lost, and a register write takes effect only if the slave has taken
       both its address and its data by the first rising edge of
       ``lite_clk_out`` after the fall.
     - every register, all writer, reader and fabric traffic, and
       ``lite_clk_out`` at 550 MHz
   * - both at once
     - as for each alone
     - ``lite_clk_out`` at 550 MHz

A ready that was high when ``core_rst_n`` falls stays high until the third
rising edge of ``core_clk``, one edge before the logic behind the port takes
its reset on the fourth, so a writer, reader or fabric port can complete a
transfer on each of the first three edges. Every such transfer is lost with
the reset. A beat or lookup taken then is never written or answered, and a
B response taken then completes no tile. An R beat taken on the first or
second edge can still be offered at the sector port before the fourth edge,
and any later one is dropped. In a reset of ``lite_rst_n`` the ``cfg_*``
readies likewise fall one ``lite_clk_out`` edge before the AXI4-Lite slave
takes its reset. The configuration registers enter reset two edges after the
rest of the core, so a configuration transfer that the slave takes before
its readies fall never lands in a register that is in reset.

After ``core_rst_n`` rises, every slice clears its headers for 256 cycles.
The writer, reader and ``cfg_*`` readies, ``m0_axi_bready``,
``m1_axi_bready``, ``m0_axi_rready`` and ``m1_axi_rready`` stay low until
the clear has ended in every slice. In run 50's bench check a beat and a
lookup presented through the reset were taken 264 cycles after it ended, and
a ``STATUS`` read 271 cycles after. A port takes a transfer in the first
cycle in which its ready is high. After ``lite_rst_n`` rises, the ``cfg_*``
readies return within 4 cycles of ``lite_clk_out``, and in run 50's bench
check a read presented in the first cycle after the reset was taken on the
fifth edge. The ``cfg_*`` readies wait for the end of both resets, so either
reset may be released first.

To start the block, assert both resets with ``core_clk`` running, release
them, wait for ``STATUS`` bit 0 (the clear has ended), and then write each
surface's base and enable. A surface write is in use at every slice 6 cycles
of ``core_clk`` after ``cfg_bvalid`` rises. Only then send tiles or lookups.
After a core reset alone, write the surface registers again, and issue again
any configuration write that was in progress during the reset. A writer that
resumes a tile in mid-body after a core reset has that tile dropped as a
sector error, because its first beat is not sector 0.

Power
-----

The block is fed from a bump array on M9 (*grenadier-fba plan*, section Power
and IR drop). Its M9 straps run north to south and its M8 straps east to
west, each 1.6 um wide in a VSS and VDD pair every 10.8 um. The bumps stand on
every second M9 strap of their net, 21.6 um apart across, in rows 43.2 um
apart, and the VSS rows lie 21.6 um from the VDD rows.

.. list-table:: Bump array (run 50's grid)
   :header-rows: 1
   :widths: 14 14 36 36

   * - supply
     - bumps
     - columns (x, um)
     - rows (y, um)
   * - VDD
     - 144
     - 24, from 7.2 to 504.0
     - 6, from 21.6 to 237.6
   * - VSS
     - 120
     - 24, from 4.0 to 500.8
     - 5, from 43.2 to 216.0

Connect each supply at every bump. The IR-drop analysis feeds each bump as
eleven points 1.6 um apart along the strap under it, 1,584 points on VDD and
1,320 on VSS. The sign-off configuration holds their coordinates
(``signoff/fba_top.power.toml``), which ``make power-sources`` generates from
the grid stage's bump report. The DEF also names supply pins on M8 at the
west and east edges, but the analysis feeds the grid from the bumps alone.

The static IR-drop limit of 3% per rail is counted from the bumps and shared
between the levels, since their drops add. Each slice has 1% (7 mV at
0.7 V) from its M6 supply pins, and the top's grid has 2% (14 mV). Any drop
ahead of the bumps is yours.

.. list-table:: Static IR drop and power (run 50, whole sign-off of each level, estimates)
   :header-rows: 1
   :widths: 46 14 40

   * - figure
     - limit
     - measured
   * - IR drop of the top's grid, from the bumps to each slice's supply pins
       and the top's own cells
     - 2%
     - 1.24% on VDD (8.66 mV), 1.62% on VSS (11.3 mV)
   * - IR drop inside the slice, from its M6 supply pins
     - 1%
     - 0.29% on VDD (2.02 mV), 0.42% on VSS (2.96 mV)
   * - both levels together, the worst drop of each added
     - 3%
     - 1.53% on VDD, 2.04% on VSS
   * - power of the block at the typical corner with the bench's activity
     - none
     - about 492 mW, 32.2 mW in the top's own
       cells and 8 x 57.47 mW in the slices
   * - power of one slice, from the slice's own sign-off
     - none
     - 57.5 mW

The top's analysis counts each slice instance with the power of the slice's
own run. The sum of both levels adds the top's worst drop to the slice's
worst, although they need not lie in the same slice, so it bounds the drop
that any cell sees. Every figure in the table takes each SRAM at the
specification's 5 mW and rests on the SRAMs' typical-only Liberty, so all are
estimates. The activity comes from a simulation without cell delays, which
leaves glitch power out.

Scan
----

The block has full scan in eight chains, with clock gating held open in
shift. Top chain k runs from ``scan_in[k]`` through the top's segment k and
then through the four chains of ``u_slice_k``, in the order 0 to 3, to
``scan_out[k]``. The eight reset synchronizer flops are the only flops off
the chains. Build your patterns from the hand-off netlist.

.. list-table:: Chain lengths in flops (run 50, scan chain reports of both levels)
   :header-rows: 1
   :widths: 28 24 24 24

   * - top chain
     - top segment
     - slice chains 0 to 3
     - total
   * - 0, 1, 2, 4, 5, 6, 7
     - 2,239
     - 1,159, 1,159, 1,159, 1,160
     - 6,876
   * - 3
     - 2,240
     - 1,159, 1,159, 1,159, 1,160
     - 6,877

The flops have an inverted output only, so each flop inverts the data it
passes on. Chain 3, with an odd number of flops, delivers its data inverted,
and the other chains deliver it as sent.

.. list-table:: Scan hookup
   :header-rows: 1
   :widths: 22 78

   * - pin
     - use
   * - ``scan_en``
     - 1 to shift, 0 to capture and in functional use. While it is high,
       every clock gate is open and ``lite_clk_out`` runs at the core rate.
   * - ``test_mode``
     - 1 through the whole scan test, 0 in functional use. It routes both
       resets from their pins past the synchronizers, so that the tester
       drives them.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain k in and out, on the south edge under the west column

Shift at 200 MHz (5.0 ns), as the shift mode times it. The scan shift
simulation runs every chain at 5.0 ns on the slice and on the top with the
slices inside, on the netlists of both levels after detailed placement,
and it passes on both levels in run 50. Only the func and shift modes
are timed. A capture cycle with
``test_mode`` at 1 has no constraint mode of its own.

Figures and open items
======================

Flat timing reads the finished top with each slice's netlist and parasitics
in mode func, at each corner with that corner's Liberty alone.

.. list-table:: Flat timing of the top with every slice (run 50, estimates)
   :header-rows: 1
   :widths: 34 14 26 26

   * - figure
     - limit
     - setup
     - hold
   * - slow corner
     - 0
     - WNS +11.9 ps, TNS 0
     - +21.3 ps
   * - typical corner
     - 0
     - +136.2 ps
     - +15.7 ps
   * - fast corner
     - 0
     - +201.6 ps
     - +8.6 ps

The timing figures are estimates because every SRAM path takes the SRAMs'
typical-only Liberty at every corner, derated by 10% as in the slice's own
sign-off. At every corner the only
unconstrained endpoints are the ``lite_clk_out`` pin and the ``m0_axi_rid``
and ``m1_axi_rid`` inputs, which the block does not read. Of the 276,857
placed standard cells (100,433 in the top and 22,053 in each slice), 3.4%
are SLVT, against the specification's limit of 32%. The top alone and the
slice alone also have 3.4% each.

Sign-off
--------

.. list-table:: Whole sign-off of both levels (run 50)
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - ``fba_slice``
     - ``fba_top``
   * - verdict
     - SIGNOFF PASS, 28 checks passed and 6 with nothing to judge
     - SIGNOFF OPEN, 29 checks passed, drc open on its pending row
   * - size
     - pass, 14,918 cells without buffers and ties
     - pass, 49,147 cells without buffers and ties
   * - slack
     - pass, setup +65.7 ps (slow), +139.7 ps (typical), +178.2 ps (fast),
       hold +8.9 ps (fast)
     - pass, 45 of 45 items, setup +7.8 ps (slow),
       +133.6 ps (typical), +200.6 ps (fast), hold
       +9.8 ps (fast)
   * - electrical
     - pass
     - pass
   * - routing
     - pass, no open of 22,935 signal nets, no short, no rule violation
     - pass, no open, no short, no rule violation
   * - DRC
     - pass
     - open on its pending row, 2,789 M4.W.3 markers
   * - LVS
     - pass
     - pass

The kit has no LVS deck, so LVS traces the GDS's metal and vias to the
cells' pins and extracts no device, and at the top it traces each slice to
its pins only. The rule deck runs on a sample of windows, 281 of the
top's 1,404 and 36 of the slice's 90, and it does not judge the markers of
rules that stock blocks also break (368,481 at the top and
25,183 in the slice in run 50).

Open items
----------

The block is not signed off while the top's rule check stays open. The
pending list (``signoff/pending``) holds the rule-check item and the two
write-rate misses of requirement 6, each under the key of its own testbench
target. Run 41 measured the write rates on the RTL of release 1.0, and the
same two targets gave the same figures on the RTL of release 1.2.

.. list-table:: Open items
   :header-rows: 1
   :widths: 24 28 48

   * - item
     - figure
     - cause and state
   * - rule check markers on the SRAM black boxes
     - 2,789 M4.W.3 markers (run 50)
     - the top's rule check reads each slice's GDS without the LEF pins of
       the slice's SRAM black boxes, so the via pads of the slice's SRAM
       grid on those pins read as faults. ``make black-box-markers`` finds
       all 2,789 M4.W.3 markers of run 50's rule check on
       13 of the 40 SRAM black boxes, and the slice's own
       rule check passes (run 50). A fourth
       attempt, trial run 44 on release 1.0's layout, drew each black box's
       LEF pins into the slice's GDS. It took the top's
       M4.W.3 markers to 0 but brought 30 M4.S.2 markers at the top and 2 in
       the slice, where the header SRAM's own LEF puts signal pins 24 nm
       from the end of a supply stripe against the rule's 40 nm. The black
       boxes therefore stay empty, and the item stands in the pending list
       as a fault of the check.
   * - write rate of mixed sizes at 32 entries with 80-cycle write
       responses (``make bench-mixed-cases``)
     - case B: writer 0 at 99% (893 beats in 896 cycles), writer 1 at 100%
       (run 41, and the same on the RTL of release 1.2)
     - a listed miss of requirement 6. Writer 0 loses one wait of 3 cycles
       before tile 1177, and the second half of its tiles runs at 100%. The
       C6 sequence, case A, one-sector and solid tiles and the random size
       mix run at 100% on both writers. The count in *grenadier-fba plan*,
       section Entry lifetime, gives 35 entries for case B against the 32
       built.
   * - write rate of mixed sizes at 16 entries with 50-cycle write
       responses (``make bench-entries-16``)
     - C6 sequence 94% on both writers, case A 95% on both, case B 93% on
       writer 0 and 94% on writer 1 (run 41, and the same on the RTL of
       release 1.2)
     - a listed miss of requirement 6. Each writer loses 20 to 37 cycles
       near the start of a case and then about 2 cycles in every 66 while
       one-sector tiles follow. One-sector tiles and the random size mix run
       at 100%. The same count gives these sequences 25 to 29 entries
       against 16.

The GDS holds both SRAMs as empty black boxes under their LEF names, because
the kit has no layout for them. The hand-off has no LEF abstract and no
Liberty model of ``fba_top`` itself, since the flow writes those views for
the slice only.

Hand-off views
==============

``make handoff`` collects the views under ``build/handoff`` from the
finished build of both levels, after ``make flat-timing``. It fails on any
missing input, on flat timing reports older than the netlists and parasitics
that they read, and on a timing model's constraints that set a driving cell.
``MANIFEST`` lists every file with its sha256 and size.

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``fba_top/fba_top.gds``
     - the assembled top with every slice's layout merged in
   * - ``fba_top/fba_top.v``
     - the top's netlist, with each slice as an instance of ``fba_slice``
   * - ``fba_top/fba_top.full.v``
     - the slice's netlist followed by the top's, which flat timing links
   * - ``fba_top/fba_top.def``
     - the finished top, with every pin's shape
   * - ``fba_top/fba_top.{slow,typical,fast}.spef``
     - the top's parasitics
   * - ``fba_top/fba_top.{func,shift}.{slow,typical,fast}.sdc``
     - the top's constraints of each mode and corner, with the port
       reference resolved to numbers
   * - ``fba_top/fba_top.{func,shift}.sdc``
     - the top's constraints of each mode as the sign-off reads them, which
       need the sign-off command's SDC helper
   * - ``fba_slice/fba_slice.{gds,v,def}``
     - the finished slice
   * - ``fba_slice/fba_slice.{slow,typical,fast}.spef``
     - the slice's parasitics, read under each slice instance
   * - ``fba_slice/fba_slice.{func,shift}.{slow,typical,fast}.sdc``
     - the slice's constraints of each mode and corner, with the port
       reference resolved to numbers
   * - ``fba_slice/fba_slice.{func,shift}.sdc``
     - the slice's constraints of each mode as the sign-off reads them,
       which need the sign-off command's SDC helper
   * - ``fba_slice/abstract/fba_slice.lef``
     - the slice's LEF abstract
   * - ``fba_slice/abstract/fba_slice.{slow,typical,fast}.lib``
     - the slice's timing model at each corner, each written apart from the
       others with that corner's Liberty alone
   * - ``fba_slice/abstract/fba_slice.{slow,typical,fast}.sdc``
     - the func constraints without ``set_driving_cell``, from which each
       model was written
   * - ``constraints_check.txt``
     - the worst slacks of each resolved constraint file against the
       sign-off's (see `Constraints by corner`_)
   * - ``budget_sheet.rst``
     - the slice's pin order and sides, its port budgets by mode and the
       clock insertion budget, generated from the slice's LEF, its
       constraints and *grenadier-fba plan*
   * - ``flat/{slow,typical,fast}/{summary,setup,hold}.rpt``
     - the flat timing summary and the worst setup and hold paths of each
       path group

Each level's parasitics come from one extraction with the kit's only set of
RC rules, so the slow, typical and fast SPEF files of a level are copies of
it. The slice's LEF obstruction on M3 to M6 ends below its pins, and the flow
fails if it covers a signal pin on its own layer. The slice's timing model
carries its internal clock latency as the ``max_clock_tree_path`` arc, which
the top's tree balances against.

Constraints by corner
---------------------

Each level comes with its constraints in two forms. ``LEVEL.MODE.sdc`` is
the project's own file of mode func or shift, as the sign-off reads it. It
sources the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``), which
picks the register nearest the mean arrival of ``core_clk`` as the reference
of every core-clock port delay, so it runs only where that command is
installed. ``LEVEL.MODE.CORNER.sdc`` holds what the timer holds after reading
that file on the finished level at one corner, with the reference resolved
to numbers. It sources no file and names no reference pin, so use it in your
own tools.

.. list-table:: Which file to use
   :header-rows: 1
   :widths: 18 22 60

   * - corner
     - kit Liberty
     - files
   * - slow
     - SS
     - ``fba_top.func.slow.sdc``, ``fba_top.shift.slow.sdc``
   * - typical
     - TT
     - ``fba_top.func.typical.sdc``, ``fba_top.shift.typical.sdc``
   * - fast
     - FF
     - ``fba_top.func.fast.sdc``, ``fba_top.shift.fast.sdc``

The slice's files follow the same pattern. ``make handoff-sdc`` writes each
file in its own session of the open timer, which reads the finished DEF, the
corner's Liberty with the SRAMs' typical view (at the top also the slice's
LEF and its timing model of that corner) and the parasitics that the
sign-off run of that level extracted at that corner. This is the whole
sign-off run that ``make signoff`` leaves, or else a run of the slack check
alone (``signoff run signoff/LEVEL.toml --only slack``). The session then reads the
mode's constraints with the helper on the built tree, propagates every clock
and writes the constraints out. Every core-clock ``-max`` delay is then the
budget plus the late clock arrival at the reference register, and every
``-min`` delay the budget plus the early arrival, at that corner. The
helper picks the register at each corner anew, and the file's header names
it with both arrivals. The numbers hold for one layout only, so a rebuilt level needs the files
written again.

Time with propagated clocks, on-chip variation, and recovery and removal
checks enabled, as the sign-off does. In mode shift, also time the kit's
integrated clock gates without the ``when`` condition of their CLK to GCLK
arcs. With the condition the timer passes no clock edge through a gate whose
test enable is held at 1, and the registers behind it go untimed, so the
slacks of mode shift then differ from the sign-off's. ``make handoff-sdc``
makes such copies under ``build/handoff_sdc/liberty``.

``make handoff-sdc-check`` reads each file alone into a fresh session,
without the helper, and compares the worst slack of every check (setup,
hold, output setup and hold, recovery and removal) with that sign-off run of
the same level, mode and corner. It fails on a difference of more than 1 ps,
on a missing or unreadable figure, and on a sign-off run that read another
DEF or other constraints than the worktree holds. ``make handoff`` runs it
and copies its table to ``constraints_check.txt``. On run 50's layout
(release 1.2) the check passed all 57 comparisons of both levels, the
largest difference 0.041 ps (the top's shift recovery at the fast corner);
on release 1.1's layout, also 57, the largest 0.047 ps.
``make handoff-sdc-bad`` gives the slice's slow func file an input delay of
``wb_valid`` 5 ps later, and the check then fails on its setup.

.. list-table:: Worst setup and hold of the resolved files against the sign-off (run 50)
   :header-rows: 1
   :widths: 14 10 12 16 16 16 16

   * - level
     - mode
     - corner
     - setup, file
     - setup, sign-off
     - hold, file
     - hold, sign-off
   * - ``fba_slice``
     - func
     - slow
     - 65.73 ps
     - 65.73 ps
     - 21.38 ps
     - 21.38 ps
   * - ``fba_slice``
     - func
     - typical
     - 139.68 ps
     - 139.68 ps
     - 15.30 ps
     - 15.30 ps
   * - ``fba_slice``
     - func
     - fast
     - 178.22 ps
     - 178.22 ps
     - 8.93 ps
     - 8.93 ps
   * - ``fba_slice``
     - shift
     - slow
     - 1,702.73 ps
     - 1,702.73 ps
     - 21.38 ps
     - 21.38 ps
   * - ``fba_slice``
     - shift
     - typical
     - 1,776.68 ps
     - 1,776.68 ps
     - 15.30 ps
     - 15.30 ps
   * - ``fba_slice``
     - shift
     - fast
     - 1,815.21 ps
     - 1,815.22 ps
     - 8.93 ps
     - 8.93 ps
   * - ``fba_top``
     - func
     - slow
     - 7.78 ps
     - 7.78 ps
     - 24.01 ps
     - 24.01 ps
   * - ``fba_top``
     - func
     - typical
     - 133.60 ps
     - 133.60 ps
     - 16.29 ps
     - 16.29 ps
   * - ``fba_top``
     - func
     - fast
     - 200.58 ps
     - 200.58 ps
     - 9.79 ps
     - 9.79 ps
   * - ``fba_top``
     - shift
     - slow
     - 1,910.60 ps
     - 1,910.60 ps
     - 24.01 ps
     - 24.01 ps
   * - ``fba_top``
     - shift
     - typical
     - 2,212.69 ps
     - 2,212.69 ps
     - 16.29 ps
     - 16.29 ps
   * - ``fba_top``
     - shift
     - fast
     - 2,385.27 ps
     - 2,385.27 ps
     - 9.79 ps
     - 9.79 ps

Note that both sides read the sign-off's own extraction, while the hand-off's
SPEF files come from the flow's extraction. The flow's own timing of run
50's finished slice, on that extraction and with its own reference register
(``u_inflight.g_entry[2].tile[3]``), read a setup slack of 64.8 ps and a
hold slack of 21.3 ps in mode func at the slow corner, against 65.7 ps and
21.4 ps in run 50's sign-off, and a hold slack of 9.2 ps at the fast corner
against 8.9 ps. Expect differences of this order when you time with
the hand-off's SPEF.

Slice partition
===============

``fba_slice`` owns the tiles whose index bits [2:0] equal its number, which
the top decodes, so every slice is the same netlist. Its parameters are
``INFLIGHT_ENTRIES`` = 32 and ``READ_LIST_DEPTH`` = 16, and the top
instantiates it with no override. Every port is registered inside the slice,
beside its pin, and every port has the budget given in *grenadier-fba plan*,
section Slice port budgets. All pins are on the slice's spine edge, in the
order given in *grenadier-fba plan*, section Pins.

.. list-table:: fba_slice ports, in the order of the RTL (r is the reader, m the master, s the surface)
   :header-rows: 1
   :widths: 20 7 12 61

   * - port
     - dir
     - width
     - use
   * - ``core_clk``
     - in
     - 1
     - clock pin at the middle of the spine edge
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, registered again
       inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - read by nothing in the slice
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - four scan chains of 1,159 or 1,160 flops in run 50, stitched by the
       flow (tied low in RTL, and given the plain output budget in mode
       func)
   * - ``conf_enable``
     - in
     - 4
     - surface enables, bit s for surface s (static)
   * - ``conf_base``
     - in
     - 4 x 30
     - base[39:10] of surface s at [30 s +: 30], the same for every slice
       (static)
   * - ``conf_slice``
     - in
     - 3
     - slice number k, tied to a constant by the top (static)
   * - ``wb_valid``
     - in
     - 1
     - a write beat from the column stage
   * - ``wb_data``
     - in
     - 256
     - sector data
   * - ``wb_tile``
     - in
     - 10
     - slice-local tile index (tile[12:3])
   * - ``wb_surface``
     - in
     - 2
     - surface
   * - ``wb_sector``
     - in
     - 5
     - sector number
   * - ``wb_solid``
     - in
     - 1
     - solid tile
   * - ``wb_last``
     - in
     - 1
     - last beat of the tile
   * - ``wb_writer``
     - in
     - 1
     - writer of the beat (0 or 1)
   * - ``wb_color``
     - in
     - 24
     - solid colour, used on a solid first beat (the top connects
       ``wb_data[23:0]``, where the writer port places the colour)
   * - ``wb_credit``
     - out
     - 1
     - one pulse for each beat that leaves the 4-beat ingress FIFO (the
       column stage starts with 4 credits)
   * - ``wb_taken``
     - out
     - 2
     - pulse on bit N when a first beat of writer N is taken (accepted or
       dropped)
   * - ``lk_valid``
     - in
     - 2
     - lookup from reader r on bit r
   * - ``lk_tile``
     - in
     - 2 x 10
     - slice-local tile index
   * - ``lk_surface``
     - in
     - 2 x 2
     - surface
   * - ``hd_valid``
     - out
     - 2
     - header answer to reader r, in the order of that reader's lookups to
       this slice
   * - ``hd_header``
     - out
     - 2 x 32
     - header
   * - ``hd_error``
     - out
     - 2
     - lookup of a disabled surface (header 0, no read list entry)
   * - ``hd_index``
     - out
     - 2 x 4
     - read list entry, meaningful for a compressed header
   * - ``rdone_valid``
     - in
     - 2
     - the last R beat of reader r's body has arrived
   * - ``rdone_index``
     - in
     - 2 x 4
     - read list entry to free
   * - ``bo_valid``
     - out
     - 1
     - burst beat to the lane register of the fabric crossbar
   * - ``bo_credit``
     - in
     - 1
     - one pulse per beat that the lane scheduler has placed in a lane slot
       (the slice starts with no credit)
   * - ``bo_data``
     - out
     - 256
     - sector data
   * - ``bo_first``
     - out
     - 1
     - first beat of a burst
   * - ``bo_last``
     - out
     - 1
     - last beat of a burst
   * - ``bo_addr``
     - out
     - 40
     - slot address, on the first beat (bits [9:0] are 0)
   * - ``bo_len``
     - out
     - 5
     - beats - 1, on the first beat
   * - ``bo_entry``
     - out
     - 5
     - in-flight entry, on the first beat (the top makes the ID {slice,
       entry})
   * - ``bo_queued``
     - out
     - 1
     - one-cycle pulse for each body whose last sector the slice has
       accepted, in the order in which its bursts will leave
   * - ``bo_queued_len``
     - out
     - 5
     - that body's beats - 1, valid with ``bo_queued``
   * - ``b_valid``
     - in
     - 2
     - B response from master m for this slice
   * - ``b_entry``
     - in
     - 2 x 5
     - entry named by the ID
   * - ``b_error``
     - in
     - 2
     - the response was not OKAY
   * - ``err_disabled_write``
     - out
     - 1
     - pulse, a tile to a disabled surface
   * - ``err_disabled_lookup``
     - out
     - 1
     - pulse, a lookup of a disabled surface
   * - ``err_sector``
     - out
     - 2
     - pulse per writer, a sector error
   * - ``clear_done``
     - out
     - 1
     - the header clear after reset has ended

The 46 ports have 890 pins in all.

The slice forms a slot address as ``conf_base`` plus 8 times the local tile
index plus ``conf_slice``, in 1 KiB units, so that the slot is base + 1024 x
tile for the full tile index. The top ties ``conf_slice`` of ``u_slice_k`` to
k and sends both slices of a column the same bases.

The reader port keeps at most 6 lookups outstanding per slice, counted from
issue until its in-order select takes the header. The slice's 6-deep lookup
queue therefore never overflows, and ``hd_valid`` needs no ready.
``hd_valid`` answers for one reader come in that reader's
lookup order, while the two readers' answers are independent.

A burst leaves the slice as ``bo_len`` + 1 beats, one per credit, with
``bo_addr``, ``bo_len`` and ``bo_entry`` valid on the first beat only. A
credit at the pin in cycle t gives the beat at ``bo_valid`` in cycle t + 3,
and the slice sends no beat without a credit. A body whose last beat is at
``wb_valid`` in cycle t gives its ``bo_queued`` pulse in cycle t + 2 (later
only while the ingress waits), and a write response at ``b_valid`` in cycle
t frees its entry for a first beat at ``wb_valid`` in cycle t + 2. The
slice's part of the entry loop is therefore 4 cycles, and the top's share,
from ``bo_queued`` to ``b_valid`` with the fabric's response time, is what
remains of 4 x ``INFLIGHT_ENTRIES`` cycles (124 at 32 entries, 60 at 16).
The lane scheduler gives the
credits of one burst only after that burst's ``bo_queued`` pulse, and it
keeps the lengths of the pulses in order, so the slice's bursts leave in the
order of their pulses (*grenadier-fba plan*, section Fabric crossbar).

==================
grenadier-fba plan
==================

grenadier-fba is the compressed frame-buffer allocator between the GPU's
render back-ends, the display engine and the system fabric. Writers stream
the sectors of 16x16-pixel tiles in, and the allocator bursts each body to a
fixed 1 KiB slot in system memory and makes the tile's 32-bit header visible
once the body has its write response. Readers look a header up and receive
the used sectors of the body. The design is built in ASAP7 for a core clock
of 1.1 GHz (0.909 ns).

This plan is the specification of the design's structure, floorplan and
clocking. What you see at the ports and registers is specified in
*grenadier-fba ports and registers*, and the slice's own ports in
*grenadier-fba integration*.

Figures marked as estimates are derived here, and figures from a run name
the run in *Runs*. The slice has been routed and signed off (runs 08, 10
and 15, and its whole sign-off again on the flow of run 27). The top is
routed and finished on the slice's views (run 27) and has had its whole
sign-off, whose open items are listed in the layout results below.

Structure
=========

The design has two levels. ``fba_slice`` is a hardened partition that owns
one eighth of the tiles, and ``fba_top`` holds eight copies of it
(``u_slice_0`` to ``u_slice_7``) with the crossbars, the AXI masters, the
configuration registers and the clock controller. Tile index bits [2:0]
select the slice, so a raster-order stream visits the slices in turn. Inside
a slice the tile is named by bits [12:3], and its header sits in word
[12:5] and lane [4:3] of the header SRAM.

.. list-table:: Parameters and depths
   :header-rows: 1
   :widths: 30 12 58

   * - name
     - value
     - reason
   * - ``INFLIGHT_ENTRIES``
     - 32
     - the entry lifetime loop with mixed tile sizes needs 31 (see
       `Entry lifetime`_). 32 is the top of the accepted range of 16 to 32
       and the value nearest the slice estimate of 24,000 cells (see
       `Size`_).
   * - ``READ_LIST_DEPTH``
     - 16
     - covers 32-sector bodies at 80-cycle reads (see `Read list`_)
   * - lookup queue
     - 6 per reader
     - with 4, a reader that stays in one slice got 66% of one lookup a
       cycle, and with 6 it got 99% (see `Port load`_)
   * - commit queue
     - 4
     - a commit waits at most 2 cycles for the SRAM port
   * - slice ingress
     - 4 beats
     - credit based, so the column stage needs no ready from the slice
   * - burst credits
     - 2 per slice
     - the column stage of the fabric crossbar gives more to the slice whose
       burst it has granted (see `Fabric crossbar`_)

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - contents
   * - write ingress
     - 4-beat FIFO whose slots are the port registers, sector check,
       entry allocation on a first beat, sector buffer write
   * - in-flight table
     - ``INFLIGHT_ENTRIES`` entries (tile, surface, slot address, buffer
       position, count, header, state), tile match and stall decision in one
       cycle, up to two B responses a cycle
   * - commit queue
     - 4 headers waiting for the SRAM port, searched by the tile match
   * - read lists
     - one per reader, ``READ_LIST_DEPTH`` tiles each
   * - sector buffer
     - ``fba_sector_ram`` (four ``fakeregfile_64x64``), 64 sectors of 256
       bits, one write and one read a cycle, circular
   * - burst issue
     - one burst per tile once its last beat is in, one beat a cycle while
       a burst credit is left
   * - header store
     - ``fba_header_ram`` (one ``fakeram_256x128``), read-modify-write with
       a bypass for back-to-back updates of one word, 256-cycle clear after
       reset
   * - lookup queues
     - one per reader, 6 deep, so a waiting lookup never blocks the other
       reader

The slice forms a slot address as its surface base plus 8 times the local
tile index, in 1 KiB units. The configuration therefore sends slice k each
base plus k, which it adds in its distribution stage, so that the slot is
base + 1024 x tile for the full tile index. The address is taken when the
slice accepts the first beat.

A solid tile takes an in-flight entry that is complete at once and commits
through the commit queue, so its header keeps acceptance order with the
other writes to that tile. A completed header stays in its in-flight entry
until the commit queue takes it, and the entry is freed only then. A full
commit queue therefore loses no header, and the tile match keeps seeing it.
Two B responses in one cycle complete both entries in that cycle.

A commit reads its header word in cycle n, registers the merged word in
n + 1 and writes it in n + 2. The next commit may read in n + 1, and its
merge then takes the word being written instead of its own read data. This
bypass keeps the neighbouring lane of a shared word. A commit in its read or
merge stage still counts for the tile match as a header not yet in the SRAM.

The SRAM port serves, in this order within a cycle: the clear after reset, a
commit write (it cannot be postponed once merged), a commit that has waited
2 cycles, a lookup (alternating between the readers), and then a commit read.

A lookup of tile T waits in its queue while T has an accepted write whose
header is not yet in the SRAM, or while a first beat of T at the ingress head
waits for an entry or for an earlier write of T. A first beat that waits
only for a read list entry of T does not hold the lookup. A lookup also waits
while its reader's read list in that slice is full. Every entry then belongs
to an earlier request of the same reader, so that wait always ends.

The lookup pipeline has four slice cycles: the input register, then the tile
match with the read list entry, port arbitration and SRAM address, then the
SRAM read, and then lane select into the output register.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - contents
   * - writer ports
     - skid input registers at the spine centre, under the writer pins,
       slice decode from tile[2:0]
   * - write crossbar
     - a stage per column takes both writer heads straight from the writer
       port registers. Beats for slice c (north) or c+4 (south) leave at
       column c to that slice's ingress on credits (4 per slice), round robin
       between the two writers a tile at a time. Columns 0 and 3 register the
       chosen beat beside their slices, and columns 1 and 2, next to the
       writer ports, pass it directly. A beat that waits holds its writer's
       stream.
   * - fabric crossbar
     - two W lanes (lane m to master m) run east with a register and a skid
       register per lane at each column. Each column stage inserts whole
       bursts of its two slices (see `Fabric crossbar`_).
   * - AXI masters
     - AW, W, B, AR and R registers at the east edge. AW is split from the
       first beat of a lane burst. B is sent west with one spine register,
       and each column decodes ID[7:5].
   * - reader ports
     - request skid register at the spine centre, per-slice outstanding
       counters (at most 6), a 16-deep order FIFO of slice numbers, a 6-deep
       header buffer per slice, in-order header select, header output
       register, AR issue on master r, and a read-done queue sized for 128
       outstanding bodies
   * - read return
     - R of master r to reader r's sector port through a skid buffer
   * - configuration
     - AXI4-Lite slave on ``lite_clk``, registers on ``core_clk``, sent to
       the slices as static signals with one register stage per column
   * - clock controller
     - ``lite_clk`` gate, reset synchronizers, ``lite_clk_out``

Every ready output at the ports comes from a flop, and no ready signal
inside the top crosses more than one register stage.

Fabric crossbar
---------------

A slice starts with 2 burst credits and sends one beat per credit. The
column stage holds one six-beat buffer that its two slices share, and it
grants one slice a whole burst at a time, in turn when both wait. Credits go
first to the granted burst and then to the next first beat of each slice.
The slice's credit loop is 5 cycles (the stage's credit flop, the slice input
register, the credit counter, the sector buffer read and the output
register), so a granted slice at full rate holds 5 credits, and the sixth
entry keeps the other slice's next first beat.

A burst starts on a lane only when it is whole in the buffer or fully
credited, so a lane is not held in mid-burst by a slice's credit loop. The
AW fields (address, length and ID) are loaded with the first beat only. Each
lane chooses its source at a burst boundary. Through bursts from the west
are favoured, and at column c a local burst takes the lane after c through
bursts, since the through traffic there comes from 2c slices. A local burst
goes to the lane that through traffic leaves idle, and a slice that waits
for the grant is given only one credit, so the granted burst keeps its full
credit loop.

The lane and row selects of every column stage come from registers. The
choice is formed for each value of the two through valids, and the late
valids only pick one (run 09).

Size
----

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 34 22 44

   * - level
     - estimate
     - synthesis
   * - ``fba_slice``
     - 24,000
     - 14,765 (14,760 standard cells and 5 macros), 4,616 flops (run 10)
   * - ``fba_top`` without the slices
     - 17,000
     - 83,831, 25,508 flops (run 12)

The slice is 38% under its estimate because its tables and buffers hold few
flops (about 1,700 in the in-flight entries, 1,024 of ingress FIFO data and
256 of burst output), and the sector data lives in the macros.

The top is far over its estimate, and this is an open item. The cells are
in the fabric crossbar's per-column burst buffers and lane skid registers,
in the write crossbar, and in the reader ports (header buffers and the
read-done queue), and every flop has a synchronous reset. The size check
allows 51,000 cells, 1.5 times the top's planned 34,000, and the top is
over that. The check has not been run on the top.

Floorplan
=========

The die is a rectangle close to 2:1 with the slices in two rows of four.
The rows face each other across the spine, which is a placement region of the
top that holds the port registers and the crossbar stages. The three gaps
between slice columns are plain channels with wires and repeaters only. A
west column holds the clock controller and the AXI4-Lite slave, and an east
column holds the AXI masters and the read return.

Slice outline
-------------

The flow sizes the slice from its synthesized cell area with scan flops and
taps at 54% utilization, plus the macros with their 2 um halos. The height
is an even number of rows, so that a mirrored slice keeps its supply rails
in line with the top's rows, and at least the header SRAM with its halo and
4 um.

.. list-table:: Slice area (run 10)
   :header-rows: 1
   :widths: 55 25 20

   * - item
     - basis
     - um\ :sup:`2`
   * - outline 89.586 x 90.18 um
     - 1,659 sites by 334 rows
     - 8,079
   * - ``fakeram_256x128`` with halo (in a corner, halo on two sides)
     - 18.72 x 86.00
     - 1,610
   * - four ``fakeregfile_64x64`` with halos, in two pairs
     - 2 x 20.72 x 32.00
     - 1,326
   * - left for standard cells
     -
     - about 5,140

The flow reports 54.35% utilization of the rows at the floorplan, and
67.7% after routing (run 10). The flow
sizes the outline again in every run, so a change of RTL moves it.

All slice pins are on the slice's spine edge (its local north edge). The
four buffer SRAMs stand in two pairs under an 8.1 um pin band, at 30% and
70% of the logic's width, with the pin edges of each pair facing away from
each other into the logic (one R0, one MY). The header SRAM stands in the
local south-east corner in R0, with its pin edge facing the logic.

Spine
-----

The spine width is set by the east-west wires that cross it. The writer and
reader ports sit at the spine centre, between columns 1 and 2, and the worst
cut is just east of them, where both writer streams, both fabric lanes and
the reads of both readers run east.

.. list-table:: Wires across the spine east of the centre (from the RTL)
   :header-rows: 1
   :widths: 70 30

   * - group
     - wires
   * - two writer heads (303 bits each) and their taken pulses from
       columns 2 and 3
     - 610
   * - two fabric lanes (301 bits, a valid and a ready each)
     - 606
   * - AR requests of both readers (35 bits, a valid and a ready each)
     - 74
   * - last R beat notices to the reader ports
     - 2
   * - lookups to the slices in columns 2 and 3 (16 bits per reader)
     - 32
   * - header answers of those four slices (38 bits per slice and reader)
     - 304
   * - read-done (8 bits per reader)
     - 16
   * - B responses sent west (10 bits per master)
     - 20
   * - configuration (four enables and four 30-bit bases)
     - 124
   * - errors, clear done, taken pulses to the writer ports
     - 15
   * - scan chains, scan enable, test mode, reset
     - 7
   * - total
     - 1,810

Long wires use M4 (pitch 0.048 um) and M6 (pitch 0.064 um), which give
36.5 tracks per um together. The spine was first 70.2 um, which gives 2,560
tracks, so the worst cut used 71% of them, above the 60% that was planned.
M2 is left to the spine's own cells. The first top global route (run 06)
left no gcell edge over capacity, with the spine as its most crowded region.
The netlist holds 2.5 times the top's planned cells, nearly all in the spine,
and on the 70 um spine the detailed route kept 48 markers (run 14) or did
not converge (runs 17 and 20), with 130 to 140% of the routable tracks asked
near the crossbar stages. The spine is now 90.18 um (3,290 tracks on M4 and
M6), and the global route of the finished top asks for no more than the
detailed route can fill (runs 21 to 27).

Die and regions
---------------

The flow builds the die from the slice outline: a 30 um west column, four
slice columns with 12 um gaps, a 60 um east column, two slice rows with a
90 um spine between them, and 5 um margins. The coordinates below are
those of run 27's floorplan.

.. list-table:: Regions (core coordinates in um, origin at the southwest corner)
   :header-rows: 1
   :widths: 22 38 40

   * - region
     - extent
     - contents
   * - die
     - 484.38 x 280.80 (8,970 sites by 1,040 rows), 1.73:1
     -
   * - west column
     - x 0 to 29.81, full height
     - clock controller, reset synchronizers, AXI4-Lite slave, configuration
       registers, clock trunk
   * - south row
     - y 5.40 to 95.58
     - ``u_slice_4`` to ``u_slice_7``, R0
   * - spine
     - y 95.58 to 185.76, x 29.81 to 423.95
     - port registers, write and fabric crossbar stages, reader ports,
       configuration stages, clock H-tree
   * - north row
     - y 185.76 to 275.94
     - ``u_slice_0`` to ``u_slice_3``, MX
   * - channels
     - three, 11.934 wide, between the slice columns
     - wires and repeaters only (limit 12 um)
   * - east column
     - x 423.95 to 484.38, full height
     - AXI channel registers, read return skid buffers

Slice column c starts at x = 29.808 + 101.52 c (29.808, 131.328, 232.848
and 334.368). The column origins and pitch are snapped down to 0.432 um, the
common pitch of the sites and the M3 and M5 tracks, so that the slice pins
lie on the top's tracks and no gap exceeds 12 um (run 11). Slice k sits in column k % 4, in the north row for k < 4
and in the south row otherwise, so ``u_slice_0`` is the west-most slice of
the north row and the farthest from the fabric pins. The MX orientation of
the north row turns its spine edge south, so every slice faces the spine.
The floorplan removes the rows and taps in the gaps and blocks them, so that
no cell is placed there.

Pins
----

.. list-table:: Top pins by edge
   :header-rows: 1
   :widths: 12 30 10 14 34

   * - edge
     - ports
     - pins
     - layers
     - place
   * - north
     - ``wr0_*``, ``wr1_*``
     - 608
     - M5, M7
     - over columns 1 and 2, above the writer port registers at the spine
       centre
   * - south
     - ``rd0_req_*``, ``rd0_hdr_*``, ``rd1_req_*``, ``rd1_hdr_*``
     - 104
     - M5, M7
     - 50 um centred on the middle channel, which carries them to the spine
   * - south
     - ``rd0_sec_*``, ``rd1_sec_*``
     - 520
     - M5, M7
     - under the east column
   * - east
     - ``m0_axi_*``, ``m1_axi_*``
     - 1,396
     - M4, M6
     - the full height of the edge
   * - south
     - ``core_clk``, ``core_rst_n``, ``lite_rst_n``, ``lite_clk_out``,
       ``cfg_*``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 128
     - M5, M7
     - under the west column, at the southwest corner

Each top pin is kept 0.15 um plus half a pin width clear of every supply
strap pair that reaches its edge (M5 and M7 on the north and south edges, M6
on the east edge), and the grid stage fails if any pin is closer. These
exclusions took about 29% of the north edge while the pins stood on M5 and
M7 (run 12, 244 gcell edges short in the north edge strip). The north and
south pins are now on M5 alone, the writer pins span the middle of the north
edge from column 0 to column 3, and the edge strips between the die edge and
the slice rows hold no cell, so writer nets drop over the slices on M7 to the
spine; the first global route after the tree then has no edge short (runs 13
and 14).

The slice's 881 pins sit on its spine edge on M3 and M5, 2 um clear of each
corner, and each group takes a share of the edge in proportion to its pin
count. Every pin is kept 0.15 um clear of each M5 supply strap pair (run
10). From the local west end the groups are: configuration, the write
beat with its credit and taken pulses, clock, reset and test, the burst
output with its credit and the B responses, lookups with header answers and
read-done, and last the error pulses and clear done. The top crosses a slice
only vertically, on M7.

Clocking
========

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 20 62

   * - clock
     - period
     - source
   * - ``core_clk``
     - 0.909 ns (func), 5.0 ns (shift)
     - port at the southwest corner
   * - ``lite_clk``
     - 1.818 ns
     - ``core_clk`` through ``fba_clock_gate`` in the west column, enabled
       every other cycle
   * - ``lite_clk_out``
     - 1.818 ns
     - ``lite_clk`` driven to its port

The gate's enable is a toggle flop ORed with a term that is true while both
synchronized resets are asserted, and its test enable is ``scan_en``. The
toggle is held at 0 only while both resets are asserted, so ``lite_clk`` runs
at 550 MHz through a reset of either domain alone and at the core rate while
both are asserted or while ``scan_en`` is high. ``lite_clk`` passes every
second high phase of ``core_clk``, so it is high for 0.4545 ns of its
1.818 ns period.

Insertion and skew
------------------

The tree is built from the corner pin, with each slice's clock pin near the
middle of its spine edge. The slices stay on the tree as sinks, and the tree
builder balances the top's registers against the slice's internal latency
(the ``max_clock_tree_path`` arc of its timing view). The longest route, to
``u_slice_3``, is about 530 um.

.. list-table:: Insertion at the slow corner
   :header-rows: 1
   :widths: 46 18 36

   * - share
     - budget (ps)
     - built
   * - top, from the port to a slice clock pin
     - 330
     - up to 314.7 (run 12)
   * - slice, from its clock pin to a flop or SRAM
     - 210
     - 175.1 (run 10)
   * - total
     - 540
     -
   * - top registers, from the port
     - 600
     - 506 to 524 (run 12)

Skew across the top and all slices must be at most 100 ps. Run 12 estimates
the flat skew at 79.8 ps (SS) and 48.8 ps (FF) from the slice's timing view,
on placement wires after the tree. Flat timing has not been run. Inside the
slice the skew is 26.2 ps and the clock slew 36 ps (run 10). ``lite_clk_out`` is balanced as a sink of the
same tree, which keeps its edge at the pin within the skew of the
``lite_clk`` registers that talk to the AXI4-Lite master.

Port timing
-----------

Core-clock port delays count from the mean clock arrival at the port
registers, because the neighbouring blocks share the balanced tree. Every
port register is balanced within 30 ps of that mean and is placed within
reach of its pin, so the wire gets what the I/O delay leaves of the cycle.
The slice's port registers lie within 12.9 ps of their mean (run 10), and
the top's registers all lie within 18 ps of each other after the tree (run
12).
The AXI4-Lite port is timed against ``lite_clk_out`` at its pin. In mode
shift every top port gets 2,000 ps (40% of 5.0 ns) outside the block, in and
out.

.. list-table:: I/O delays in mode func (the specification's limits)
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - delay
     - register
   * - ``wr*``
     - 450 ps
     - writer skid registers at the spine centre under the pins
   * - ``rd*``
     - 380 ps
     - reader registers in the spine (request, header) and east column
       (sectors)
   * - ``m*_axi_*``
     - 320 ps
     - AXI channel registers in the east column
   * - ``cfg_*``
     - 800 ps
     - AXI4-Lite slave in the west column

Slice port budgets
------------------

One slice database must close in all eight placements, so every slice port
gets the budget of its farthest placement. The top's wires are the long
ones, and every slice port is registered beside its pin. Every slice port
therefore gives 60% of the period to the top, in and out, counted from the
mean clock arrival at the slice's port registers, with a minimum delay of 0
so that each slice closes hold against a neighbour with no wire.

.. list-table:: Slice budget sheet
   :header-rows: 1
   :widths: 22 18 30 30

   * - mode
     - period
     - outside the slice (max, min)
     - slice keeps
   * - func
     - 909 ps
     - 546 ps, 0
     - 909 - 546 - 30 = 333 ps
   * - shift
     - 5,000 ps
     - 3,000 ps, 0
     - 1,970 ps

The 30 ps are the setup uncertainty. 333 ps suffice because each slice path
from a pin ends at the register beside it, or starts there. The
configuration inputs are static in use but are timed as single-cycle paths,
so they need no exception. In mode func ``scan_en`` is held at 0 by case
analysis, and ``test_mode``, which nothing in the slice reads, takes the
plain input budget.

Layout results
==============

Both levels are routed to GDS by the committed flow and have had their whole
sign-off (run 35, in the run record *Run 35: the top's grid, scan heads,
clock rules and hold margin, and its whole sign-off*). The slice passes it.
The top, built on the routed slice's views, ends SIGNOFF OPEN: every check
that fails is on the pending list (``signoff/pending``).

.. list-table:: Slice and top sign-off (flow of run 35) and flat timing
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``fba_slice``
     - ``fba_top``
   * - verdict
     - SIGNOFF PASS (27 checks)
     - SIGNOFF OPEN (25 checks passed; open: size, routing, drc, goals)
   * - setup slack, SS
     - +67.5 ps
     - +54.4 ps (functional mode)
   * - hold slack
     - +8.1 ps (FF)
     - +30.2 ps (SS), +14.0 ps (FF), in both modes
   * - flat, top with each slice's parasitics
     - (inside the flat run)
     - setup +33.8 ps; hold +21.3 ps (SS), +5.5 ps (FF)
   * - clock insertion and skew, flat (SS)
     - 175 ps inside, skew 26.2 ps
     - 526.6 ps, skew 69.5 ps
   * - router markers
     - 0
     - 18 in the sign-off's routing check (M5 end-of-line keep-out at slice
       pins); 4 in the router's own count
   * - DRC
     - pass
     - 1,740 M4.W.3 markers, all on the slices' SRAM black boxes
   * - static IR drop
     - 0.46% (limit 1%)
     - 1.49% on VDD, 1.55% on VSS (limit 2%)
   * - power
     - 56.9 mW
     - 503.4 mW, of which 455.2 mW in the eight slices
   * - cells
     - 14,744 logic, 22,175 placed
     - 83,250 logic, 142,995 placed
   * - die
     - 89.586 x 90.180 um
     - 484.380 x 280.800 um

Throughput sizing
=================

Entry lifetime
--------------

With one-sector tiles from both writers, a slice allocates an entry every 4
cycles. An entry lives from the first beat's allocation to the cycle its
completed header enters the commit queue. The loop below is counted for
``u_slice_0``, the slice farthest from the fabric ports. A one-sector burst
can wait behind 32-beat bursts of other slices on both lanes, because a
lane takes a burst only at a burst boundary, so the lane wait is budgeted at
32 cycles.

.. list-table:: Entry lifetime loop (budget)
   :header-rows: 1
   :widths: 16 64 20

   * - share
     - stages
     - cycles
   * - slice, out
     - allocation and buffer write, buffer read, output register
     - 3
   * - top, wait
     - waiting for a burst boundary in a lane
     - 32
   * - top, out
     - four column lane stages, AXI W register
     - 5
   * - fabric
     - last W beat to B valid at the port
     - 80
   * - top, back
     - AXI B register, spine register
     - 2
   * - slice, back
     - input register, hand-over to the commit queue and entry free
     - 2
   * - total
     -
     - 124

At one allocation every 4 cycles the loop needs 124 / 4 = 31 entries, so
``INFLIGHT_ENTRIES`` is 32. With one-sector tiles alone the lane wait is
near zero and 24 entries would do, but mixed sizes are normal traffic.

.. list-table:: Measured write rate (``workload``, run 12's bench check)
   :header-rows: 1
   :widths: 60 40

   * - traffic, 80-cycle responses
     - writer rate
   * - one-sector and solid tiles
     - 100%, 100%
   * - one-sector tiles with lookups on both readers
     - 100%, 100%
   * - mixed sizes
     - 96%, 97%

Since the lane choice puts a local burst on the lane that through traffic
leaves idle, the entry loop is 95 to 99 cycles in every slice, within the
budget of 124 (``workload`` on the RTL of commit ``1093a7e``). Mixed sizes stay under 100% because a column
streams one long burst at a time, and this is an open item. No run record
of the loop per column has been written.

Read list
---------

A read list entry lives from the lookup's match cycle to the read-done of its
body.

.. list-table:: Read list loop
   :header-rows: 1
   :widths: 16 64 20

   * - share
     - stages
     - cycles
   * - slice, answer
     - SRAM read, lane select and output register
     - 2
   * - top, out
     - in-order select, header output register, AR issue, spine register,
       AXI AR register
     - 5
   * - fabric
     - AR to the first R beat at the port
     - 80
   * - body
     - the further R beats of an n-sector body
     - n - 1
   * - top, back
     - R register, read-done register, spine register
     - 3
   * - slice, back
     - input register, entry free
     - 2
   * - total
     -
     - 91 + n

A reader in raster order gives each slice one lookup every 8 cycles, so a
reader needs 12 entries a slice for one-sector bodies and 16 for 32-sector
bodies. ``READ_LIST_DEPTH`` is therefore 16. With large bodies the sector
port, at one beat a cycle, limits a reader before its read lists do. The
``workload`` run measures ``lookup_rate_pct`` 100 with 80-cycle reads (run
12's bench check).

Header lookup latency
---------------------

.. list-table:: Lookup latency from the request port to the header port
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - stage
     - place
   * - 1
     - request register
     - reader port, spine centre
   * - 2
     - slice input register
     - slice, at most 250 um away
   * - 3
     - tile match, read list entry, port arbitration, SRAM address
     - slice
   * - 4
     - SRAM read
     - slice
   * - 5
     - lane select, output register (``hd_valid``)
     - slice
   * - 6
     - in-order header select
     - reader port
   * - 7
     - header output register, driving the pin through the middle channel
     - reader port

A lookup takes 4 cycles in the slice and 7 cycles from port to port when it
meets no queue and no write in flight to its tile. Commits holding the SRAM
port can delay it by up to 3 more cycles (a commit write that cannot be
postponed, then a commit that has waited 2 cycles), which gives 10 cycles,
exactly the limit. Run 12's bench check measures 7 cycles without
contention in the ``latency`` run, and 9 with commits in the same slices in
both the ``latency`` and ``workload`` runs (``lookup_latency_cycles`` 9).

Port load
---------

At the full write rate with one-sector tiles and raster-order lookups on both
readers, each slice's SRAM port expects two lookups and two commits (six
port cycles) every 8 cycles. A reader that stays in one slice (a tile stride
that is a multiple of 8) gets one lookup a cycle only while no write commits
in that slice, since each commit takes two cycles of the single port. Such a
reader has at most 6 lookups outstanding in that slice. With a limit of 4
it got 66% of one lookup a cycle without writes, and with 6 it gets 99%.

Resets
======

.. list-table:: Resets per domain
   :header-rows: 1
   :widths: 14 36 28 22

   * - reset
     - path
     - clears
     - keeps
   * - ``core_rst_n``
     - ``fba_reset_sync`` on ``core_clk``, then a distribution register
       for each top unit and each crossbar column, and the slice's own input
       register inside each slice
     - the core domain, every slice, the configuration registers, and the
       header store by its 256-cycle clear
     - the AXI4-Lite slave
   * - ``lite_rst_n``
     - ``fba_reset_sync`` on ``core_clk``, then one flop on ``lite_clk``
     - the AXI4-Lite slave
     - the configuration registers and all core traffic

``fba_reset_sync`` asserts asynchronously through two flops with an
asynchronous clear and then two plain flops on ``core_clk``. The two plain
flops keep the asynchronous assertion away from the synchronous-reset flops,
so every functional flop sees its reset on a clock edge. The synchronizer
flops are the only flops with an asynchronous reset and are kept off the
scan chains.

Under ``test_mode`` the synchronizer is bypassed so that scan capture drives
the reset from its port. The bypass is built from kit cells (an inverter, an
AND2 and an AO21), so that a constant ``test_mode`` of 0 cuts the port's
path to the synchronous resets in functional timing. A synthesized
multiplexer had kept a redundant term that passed the port through to every
synchronous reset.

The distribution registers stand beside their units. The synchronized reset
had reached about 24,000 flops from the southwest corner in one cycle, which
made it the top's worst path on global routes (-100.2 ps, run 09). Port
outputs therefore fall on the fourth rising edge of ``core_clk`` after
``core_rst_n`` falls. A configuration transfer that the AXI4-Lite slave
holds while the core is in reset is dropped with an OKAY response, so that
it does not land in the freshly cleared registers.

Every clock-gate enable includes the synchronous reset, so gated registers
are cleared too. The writer port's clock gates are enabled from the port's
own load decision rather than from ``wr_valid``, because a gate driving 302
registers is clocked well ahead of them and the pin's valid arrived too late
(run 12). The slices leave reset up to four cycles apart, which no
port shows because every ready waits for the clear to end in all slices.

Test
====

Full scan uses ASAP7's SDFH flops, and the chains invert because those flops
have only QN. Each slice has four chains, and top chain k runs through the
top's segment k and then through the four chains of ``u_slice_k``. The top's
flops go to the segment of the nearest slice. Clock gates are
``fba_clock_gate`` wrappers with SE on ``scan_en``, on the 256-bit pipeline
registers, the in-flight entries, the header registers and the configuration
registers. The flow stitches the chains by location. Only the eight reset
synchronizer flops stay off the chains.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - chains
     - length
   * - ``fba_slice``
     - 4
     - 1,154 flops each
   * - ``fba_top``
     - 8
     - about 7,640 flops each, top segment k and then the four chains of
       ``u_slice_k``

The scan shift simulation passes through every chain at 5.0 ns at both
levels and fails on a netlist with one broken link. The four-state check
finds every control output known 8 cycles after reset. ``scan_out`` is
false-pathed in mode func, where nothing samples it.

Ordering models
===============

The ordering rules in *grenadier-fba ports and registers* are model-checked
in Murphi, and ``make model`` runs both models outside CI. The message model covers two slices, two
readers and two writers, which is the smallest size at which the deadlock of
a read list and a waiting write can form. The slice pipeline model follows
one slice cycle by cycle with its in-flight table, commit queue, read list
and lookup queue, the windows of a lookup against a write arriving 0 to 3
cycles later, and two B responses in one cycle. What each model leaves out is
listed in *Protocol models*.

Both models pass. With the architecture's rule that any first beat at the
ingress head holds a lookup, the message model deadlocks on the C1
workload, and with the read list entered only when the header leaves, the
pipeline model breaks slot ownership (R4). Without the commit bypass it loses
the header of the neighbouring lane. The decisions that these runs forced
are stated in `Slice`_ above. Each counterexample is a bench case in the
``ordering`` run: the C1 workload across two slices, back-to-back commits of
tiles t and t + 8, and a first beat that reaches the slice 0 to 3 cycles
after a lookup of its tile.

Power and IR drop
=================

The static IR drop limit of 3% per rail is split between the levels, since
their drops add: 1% (7 mV at 0.7 V) inside each slice from its M6 supply pins,
and 2% (14 mV) in the top's grid on M8 and M9. The top is fed from a bump
array on M9 that the power plan defines.

The top's grid, from the bumps down:

- Bumps: 138 for each supply, on every second M9 strap of their net, 21.6 um
  apart across and in rows 43.2 um apart; the VSS rows lie 21.6 um from the
  VDD rows, so the nearest bump of the other supply is about 21.8 um away.
  Each pad is 16 um across and joins the strap under it along its length; the
  IR-drop feed gives eleven points 1.6 um apart along the strap for each bump
  (``signoff/fba_top.power.toml``, generated from the grid stage).
- M9 (north to south) and M8 (east to west): 1.6 um straps, a VSS and VDD
  pair every 10.8 um.
- M7 (north to south, over the whole die): 0.544 um straps, a pair every
  5.4 um. They cross each slice's M6 supply pins, which are 0.288 um wide
  every 5.4 um, and join them with via arrays; through these crossings the
  slices draw their current.
- M5 and M6 straps and the M1 and M2 rails for the top's own rows, as in the
  slice.

The whole sign-off of run 27 read 3.17% at ``u_slice_2``, with M8 and M9 pairs
every 21.6 um, M7 pairs every 10.8 um and each bump taken as one strap-wide
point. The run record *Top: port buffers, reset delay and the grid over the slices*
lists the variants and their estimated drops. The grid above (run 35) reads
1.49% on VDD and 1.55% on VSS in its whole sign-off. M7 straps wider than
0.544 um break the deck's width limit on M7 (run 32).

At the top, each slice instance counts with the power of the slice's own
sign-off run, which takes the activity of the named slice in the top's
workload.

The slice's sign-off gives 56.9 mW (run 10), against an estimate of about
35 mW (25 mW for the five SRAMs at the specification's 5 mW each, and about
10 mW for cells and clock). The eight slices therefore draw about 650 mA at
0.7 V through the top's grid.

Each SRAM in the slice has a grid of its own, with M5 straps 0.216 um wide
in pairs every 1.62 um, and the logic straps are 2.7 um apart. The slice's
static drop is 0.32% on VDD and 0.46% on VSS (run 10). These figures rest on
the SRAMs' typical-only Liberty and the 5 mW rule, so they are estimates.

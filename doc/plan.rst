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

No synthesis, placement or bench run has been made yet. Every figure below
is derived here from the requirements, the kit's LEF files and the stated
assumptions, and is marked as an estimate where a run will replace it.

Structure
=========

The design has two levels. ``fba_slice`` is a hardened partition that owns
one eighth of the tiles, and ``fba_top`` holds eight copies of it
(``u_slice_0`` to ``u_slice_7``) with the crossbars, the AXI masters, the
configuration registers and the clock controller. Tile index bits [2:0]
select the slice, so a raster-order stream visits the slices in turn. Inside
a slice the tile is named by bits [12:3], and its header sits in word
[12:5] and lane [4:3] of the header SRAM.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 30 12 58

   * - name
     - value
     - reason
   * - ``INFLIGHT_ENTRIES``
     - 32
     - the entry lifetime loop with mixed tile sizes needs 31 (see
       `Entry lifetime`_)
   * - ``READ_LIST_DEPTH``
     - 16
     - covers 32-sector bodies at 80-cycle reads (see `Read list`_)
   * - lookup queue
     - 4 per reader
     - the reader port keeps at most 4 lookups outstanding per slice
   * - commit queue
     - 4
     - a commit waits at most 2 cycles for the SRAM port
   * - slice ingress
     - 4 beats
     - credit based, so the column stage needs no ready from the slice

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - contents
   * - write ingress
     - 4-beat FIFO, sector check, entry allocation on a first beat, sector
       buffer write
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
     - one burst per tile once its last beat is in, slot address from the
       surface base taken when the first beat is accepted
   * - header store
     - ``fba_header_ram`` (one ``fakeram_256x128``), read-modify-write with
       a bypass for back-to-back updates of one word, 256-cycle clear after
       reset
   * - lookup queues
     - one per reader, 4 deep, so a waiting lookup never blocks the other
       reader

The header SRAM port serves the clear first, then lookups, then commits. A
commit is a read and a write (two port cycles), and a commit that has waited
2 cycles takes the port. A completed header stays in its in-flight entry
until the commit queue takes it, and the entry is freed only then. A full
commit queue therefore loses no header, and the tile match keeps seeing it.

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
     - skid input registers at the west end of the spine, under the writer
       pins, slice decode from tile[2:0]
   * - write crossbar
     - both writer streams run east along the spine from column 0, with one
       register stage per column. Beats for slice c (north) or c+4 (south)
       leave at column c to that slice's ingress on credits, round robin
       between the two writers a tile at a time.
   * - fabric crossbar
     - two W lanes (lane m to master m) run east with one register stage per
       column. A column stage inserts a whole burst of one of its slices into
       either free lane at a burst boundary, with credits between stages.
   * - AXI masters
     - AW, W, B, AR and R registers at the east edge. B is sent west with
       one spine register, and each column decodes ID[7:5].
   * - reader ports
     - request skid register, per-slice outstanding counters (4), a
       16-deep order FIFO of slice numbers, a 4-deep header buffer per slice,
       in-order header select, header output register, AR issue on master r
   * - read return
     - R of master r to reader r's sector port through a skid buffer
   * - configuration
     - AXI4-Lite slave on ``lite_clk``, registers on ``core_clk``, sent to
       the slices as static signals with one register stage per column
   * - clock controller
     - ``lite_clk`` gate, reset synchronizers, ``lite_clk_out``

Every ready output at the ports comes from a flop, and no ready signal
inside the top crosses more than one register stage.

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

No synthesis has run yet, so the slice outline is derived from the
estimate of 24,000 cells for the slice. The average cell area is assumed to
be 0.15 um\ :sup:`2`, which takes a quarter of the cells as scan flops
(SDFHx1, 0.365 um\ :sup:`2`) and the rest at about six contacted poly
pitches (0.087 um\ :sup:`2`). Every macro keeps a 2 um halo on each side.

.. list-table:: Slice area (estimate, replaced at the first synthesis)
   :header-rows: 1
   :widths: 55 25 20

   * - item
     - basis
     - um\ :sup:`2`
   * - standard cells
     - 24,000 x 0.15
     - 3,600
   * - cell area at 54% utilization
     - 3,600 / 0.54
     - 6,667
   * - ``fakeram_256x128`` with halo
     - 20.72 x 88.00
     - 1,823
   * - four ``fakeregfile_64x64`` with halos
     - 4 x 12.36 x 32.00
     - 1,582
   * - total
     -
     - 10,072
   * - outline 100.44 x 100.44 um
     - 1,860 sites by 372 rows
     - 10,088

The outline gives 53.9% utilization of the area outside macros and halos.
Every 1,000 cells above the estimate adds about 2.2 points, so you should
expect to resize the outline if the first synthesis lands outside roughly
23,000 to 25,000 cells. The height is an even number of rows so that a
mirrored slice keeps its supply rails in line with the top's rows.

All slice pins are on the slice's spine edge (its local north edge). The
four buffer SRAMs stand in a row under that edge, in two pairs whose pin
edges face each other across a column of logic (one MY, one R0 in each pair).
The header SRAM stands against the local east edge, reaching in from the far
edge, in R0 so that its pin edge faces the logic. Both macros have their
pins on M4 on one long edge.

Spine
-----

The spine width is set by the east-west wires that cross it. The reader
ports sit at the middle of the spine, where the header answers of all eight
slices arrive on their own wires, so the worst cut is just east of the
reader ports, where the AR requests of both readers also run east.

.. list-table:: Wires across the spine east of the reader ports
   :header-rows: 1
   :widths: 70 30

   * - group
     - wires
   * - two writer streams (303 bits a beat and one stall wire each)
     - 608
   * - two fabric lanes (312 bits a beat and one credit each)
     - 626
   * - AR requests of both readers (46 bits and one credit each)
     - 94
   * - last R beat notices to the reader ports
     - 2
   * - lookups to the slices (16 bits per reader)
     - 32
   * - header answers of the four slices in columns 2 and 3 (38 bits per
       slice and reader)
     - 304
   * - read-done (8 bits per reader)
     - 16
   * - B responses sent west (10 bits per master)
     - 20
   * - configuration (four enables and four 30-bit bases)
     - 124
   * - errors, clear done, taken pulses
     - 11
   * - scan chains, scan enable, test mode, reset
     - 7
   * - total
     - 1,844

Long wires use M4 (pitch 0.048 um) and M6 (pitch 0.064 um), which give
36.5 tracks per um together. At 60% use, 1,844 wires need 84.3 um, so the
spine is 85.32 um (316 rows), which puts use at 59%. M2 is left to the
spine's own cells. The writer pins sit over column 0, where the write
crossbar starts, so each writer bus crosses the spine once. Writer pins over
the middle columns would add a feed of 606 wires back west to column 0 and
need a spine of about 100 um. The first top global route judges the spine,
and its overflow and congestion map go into a run record.

Die and regions
---------------

.. list-table:: Regions (core coordinates in um, origin at the southwest corner)
   :header-rows: 1
   :widths: 22 38 40

   * - region
     - extent
     - contents
   * - die
     - 524.88 x 290.52 (9,720 sites by 1,076 rows), 1.81:1
     -
   * - west column
     - x 0 to 30.24, full height
     - clock controller, reset synchronizers, AXI4-Lite slave, configuration
       registers, clock trunk
   * - south row
     - y 2.16 to 102.60
     - ``u_slice_4`` to ``u_slice_7``, R0
   * - spine
     - y 102.60 to 187.92, x 30.24 to 464.40
     - port registers, write and fabric crossbar stages, reader ports,
       configuration stages, clock H-tree
   * - north row
     - y 187.92 to 288.36
     - ``u_slice_0`` to ``u_slice_3``, MX
   * - channels
     - three, 10.80 wide, between the slice columns
     - wires and repeaters only (limit 12 um)
   * - east column
     - x 464.40 to 524.88, full height
     - AXI channel registers, read return skid buffers
   * - north and south margins
     - 2.16 each
     - boundary pin access

Slice column c starts at x = 30.24 + 111.24 c (30.24, 141.48, 252.72 and
363.96). Slice k sits in column k % 4, in the north row for k < 4 and in the
south row otherwise, so ``u_slice_0`` is the west-most slice of the north
row and the farthest from the fabric pins. The MX orientation of the north
row turns its spine edge south, so every slice faces the spine.

The east column width comes from the sector pins under it. Its 520 pins at
every second M5 track take 50 um, and the column is 60.48 um. The west column
holds fewer than 2,000 cells, and its 30.24 um leave room for the clock
trunk's buffers from the corner up to the spine.

Pins
----

.. list-table:: Top pins by edge
   :header-rows: 1
   :widths: 12 28 10 16 34

   * - edge
     - ports
     - pins
     - layers
     - place
   * - north
     - ``wr0_*``, ``wr1_*``
     - 608
     - M7
     - over column 0, about 78 um at every second track. The wires reach
       the writer port registers in the spine on M7 over ``u_slice_0``.
   * - south
     - ``rd0_req_*``, ``rd0_hdr_*``, ``rd1_req_*``, ``rd1_hdr_*``
     - 104
     - M5, M7
     - at the middle channel, which carries them to the spine
   * - south
     - ``rd0_sec_*``, ``rd1_sec_*``
     - 520
     - M5
     - under the east column
   * - east
     - ``m0_axi_*`` (upper half), ``m1_axi_*`` (lower half)
     - 1,396
     - M4, M6
     - centred on the spine, about 77 um at every second track of both
       layers
   * - west
     - ``core_clk``, ``core_rst_n``, ``lite_rst_n``, ``lite_clk_out``,
       ``cfg_*``
     - 110
     - M4, M6
     - at the south end of the edge
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - M4
     - above the clock and configuration pins

The slice's 881 pins sit on its spine edge on M5 at every second track, which
takes 85 um of the 100.44 um edge. From the local west end they run in this
order: configuration, reset and test, the write beat with its credit and
taken pulses, the clock pin at the middle of the edge, the burst output with
its credit, and then B responses, read-done, lookups, header answers and
error pulses near the header SRAM. The top crosses a slice only vertically,
on M7.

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

The tree runs from the corner pin up the west column to the spine and then as
an H-tree along the spine, with each slice's clock pin at the middle of its
spine edge. The longest route, to ``u_slice_3``, is about 600 um.

.. list-table:: Insertion budget at the slow corner
   :header-rows: 1
   :widths: 60 20

   * - share
     - ps
   * - top, from the port to a slice clock pin
     - 330
   * - slice, from its clock pin to a flop or SRAM
     - 210
   * - total
     - 540
   * - margin to the limit of 600 ps
     - 60

The top's share allows about 0.55 ps per um of route, which the first top
clock tree run must confirm. Skew across the top and all slices is at most
100 ps, so the top's own flops are balanced against the slice's internal
latency from its timing model. ``lite_clk_out`` is balanced as a sink of the
same tree, which keeps its edge at the pin within the skew of the
``lite_clk`` registers that talk to the AXI4-Lite master.

Port timing
-----------

Core-clock port delays count from the mean clock arrival at the port
registers, because the neighbouring blocks share the balanced tree. Every
port register is balanced within 30 ps of that mean and is placed within
reach of its pin, so the wire gets what the I/O delay leaves of the cycle.
The AXI4-Lite port is timed against ``lite_clk_out`` at its pin.

.. list-table:: I/O delays (the specification's limits)
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - delay
     - register
   * - ``wr*``
     - 450 ps
     - writer skid registers in the spine under the pins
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
group gets the budget of its farthest placement. The top's wires are the
long ones (a lookup reaches ``u_slice_0`` about 210 um from the reader port),
and every slice port is registered at the slice edge. The top therefore gets
60% of the period on each crossing, and the slice keeps 40% for the path
between its pin and its port register. The delays count from the mean clock
arrival at the slice's port registers. The minimum delays are 0, so each slice
closes hold against a neighbour with no wire.

.. list-table:: Slice budget sheet, mode func (period 0.909 ns)
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - ports
     - direction
     - external delay (max)
     - share of period
     - slice keeps
   * - ``wb_*`` (write beat)
     - in
     - 0.545 ns
     - 60%
     - 0.364 ns
   * - ``wb_credit``, ``wb_taken``
     - out
     - 0.545 ns
     - 60%
     - 0.364 ns
   * - ``lk_*`` (lookups)
     - in
     - 0.545 ns
     - 60%
     - 0.364 ns
   * - ``hd_*`` (header answers)
     - out
     - 0.545 ns
     - 60%
     - 0.364 ns
   * - ``rdone_*``
     - in
     - 0.545 ns
     - 60%
     - 0.364 ns
   * - ``bo_*`` except ``bo_credit``
     - out
     - 0.545 ns
     - 60%
     - 0.364 ns
   * - ``bo_credit``
     - in
     - 0.545 ns
     - 60%
     - 0.364 ns
   * - ``b_*``
     - in
     - 0.545 ns
     - 60%
     - 0.364 ns
   * - ``err_*``, ``clear_done``
     - out
     - 0.545 ns
     - 60%
     - 0.364 ns
   * - ``conf_*``
     - in
     - 0.545 ns
     - 60%
     - 0.364 ns
   * - ``core_rst_n``
     - in
     - 0.545 ns
     - 60%
     - 0.364 ns

The configuration inputs are static in use but are timed as single-cycle
paths, so they need no exception. In mode func ``scan_en`` and ``test_mode``
are held at 0. In mode shift (5.0 ns) ``scan_in`` and ``scan_out`` each get
2.5 ns outside the slice.

Throughput sizing
=================

Entry lifetime
--------------

With one-sector tiles from both writers, a slice allocates an entry every 4
cycles. An entry lives from the first beat's allocation to the cycle its
completed header enters the commit queue. The loop below is counted for
``u_slice_0``, the slice farthest from the fabric ports. A one-sector burst
can wait behind 32-beat bursts of other slices on both lanes, because a
column stage inserts a burst only at a burst boundary, so the lane wait is
budgeted at 32 cycles.

.. list-table:: Entry lifetime loop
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
near zero and 24 entries would do, but mixed sizes are normal traffic. The
workload run uses 80-cycle write responses and includes the size mix, and a
run record gives the measured loop per column.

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
port, at one beat a cycle, limits a reader before its read lists do.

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

A lookup that meets no queue and no write in flight to its tile takes 7
cycles. A commit that has waited 2 cycles takes the port ahead of it, which
gives 9 cycles against the limit of 10. The latency run measures
``lookup_latency_cycles``.

Port load
---------

At the full write rate with one-sector tiles and raster-order lookups on both
readers, each slice's SRAM port expects two lookups and two commits (four
cycles) every 8 cycles, plus slack for clustering. A reader that stays in one
slice (a tile stride that is a multiple of 8) gets one lookup a cycle only
while no write commits in that slice, since each commit takes two cycles of
the single port.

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
     - ``fba_reset_sync`` on ``core_clk`` (asynchronous assert, two flops
       with asynchronous clear, then two plain flops), one register per
       column stage to the slices, one more register inside each slice
     - the core domain, every slice, the configuration registers, and the
       header store by its 256-cycle clear
     - the AXI4-Lite slave
   * - ``lite_rst_n``
     - the same synchronizer on ``core_clk``, then one flop on ``lite_clk``
     - the AXI4-Lite slave
     - the configuration registers and all core traffic

The two plain flops after each synchronizer keep the asynchronous assertion
away from the synchronous-reset flops, so every functional flop sees its
reset on a clock edge. The synchronizer flops are the only flops with an
asynchronous reset and are kept off the scan chains. ``test_mode`` bypasses
the synchronizers so that scan capture drives the resets from their ports.
Every clock-gate enable includes the synchronous reset, so gated registers
are cleared too. The slices leave reset up to four cycles apart, which no
port shows because every ready waits for the clear to end in all slices.

Test
====

Full scan uses ASAP7's SDFH flops, and the chains invert because those flops
have only QN. Each slice has four chains, and top chain k runs through the
top's segment k and then through the four chains of ``u_slice_k``. The top's
flops go to the segment of the nearest slice. Clock gates are
``fba_clock_gate`` wrappers with SE on ``scan_en``, on the 256-bit pipeline
registers, the in-flight entries, the header registers and the configuration
registers.

.. list-table:: Scan chains (estimate, replaced at the first synthesis)
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - chains
     - length
   * - ``fba_slice``
     - 4
     - about 1,500 flops each (6,000 flops in the slice)
   * - ``fba_top``
     - 8
     - about 6,000 slice flops plus one eighth of the top's flops

The top's crossbar stages alone hold about 4,900 flops (two writer streams
and two lanes over four columns), so the top may exceed its estimate of
17,000 cells. At 200 MHz a top chain of about 7,500 flops loads in about
38 us.

Ordering models
===============

The ordering rules in *grenadier-fba ports and registers* are model-checked
in Murphi before the slice's ordering logic is written, and ``make model``
runs both models outside CI. The message model covers two slices, two
readers and two writers with one tile per slice, which is the smallest size
at which the deadlock of a read list and a waiting write can form. The slice
pipeline model follows one slice cycle by cycle with its in-flight table,
commit queue, read lists and lookup queues, the windows of a lookup against a
write arriving 0 to 3 cycles later, and two B responses in one cycle. Neither
model has been run yet, and what they find will be added here with each
counterexample as a bench case.

Power and IR drop
=================

The static IR drop limit of 3% per rail is split between the levels, since
their drops add: 1% (7 mV at 0.7 V) inside each slice from its M6 supply pins,
and 2% (14 mV) in the top's grid on M8 and M9. The top is fed from a bump
array on M9 that the power plan defines.

At the top, each slice instance counts with the power of the slice's own
sign-off run, which takes the activity of the named slice in the top's
workload.

.. list-table:: Expected slice power at full rate (estimate)
   :header-rows: 1
   :widths: 50 30 20

   * - part
     - basis
     - mW
   * - five SRAM macros
     - 5 mW each, the specification's rule
     - 25
   * - cells and clock
     - 24,000 cells, about 6,000 of them flops
     - about 10
   * - slice
     -
     - about 35

The eight slices then draw about 400 mA at 0.7 V through the top's grid. The
slice's power run replaces this estimate.

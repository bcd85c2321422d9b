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
the run in *Runs*. Runs up to 35 were made on the former top, before the top
architecture described here (data registers without reset, credits, the lane
scheduler and the reader queues). On it the slice passed its whole sign-off
(runs 15, 27 and 35), and the top ended its whole sign-off with open items.
The revised RTL has passed the sign-off command's bench, coverage and
mutation checks, and run 38 is its first layout: both levels synthesized,
placed, routed and finished, with flat timing across the top and all eight
slices. Run 50 is ``make signoff`` of release 1.2 from a clean checkout,
and the figures of the finished layouts in this plan, their power, IR drop
and sign-off among them, are run 50's. Its slice passes its whole sign-off,
and the top's ends SIGNOFF OPEN with 29 checks passed and drc open on its
pending row alone.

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
     - the entry lifetime loop with mixed tile sizes needs 32 (see
       `Entry lifetime`_), the top of the accepted range of 16 to 32
   * - ``READ_LIST_DEPTH``
     - 16
     - covers 32-sector bodies at 80-cycle reads (see `Read list`_)
   * - lookup queue
     - 6 per reader
     - with 4, a reader that stays in one slice got 66% of one lookup a
       cycle, and with 6 it got 99% (see `Port load`_)
   * - commit queue
     - 4
     - two double B responses complete four headers in two cycles, and a
       lookup can wait up to 6 port cycles behind them (see `Header lookup
       latency`_)
   * - slice ingress
     - 4 beats
     - credit based, so the column stage needs no ready from the slice
   * - burst credits
     - 0 per slice at reset
     - the lane scheduler gives one credit for each beat that it has placed
       in a lane slot (see `Fabric crossbar`_)
   * - burst queue
     - 32 per slice
     - lengths of the complete bodies that wait in a slice, one place per
       in-flight entry, kept by the lane scheduler
   * - W queue, AW queue
     - 8 per master, behind the output register
     - the credit loop of 9 cycles from the lane decision to the returned
       credit (see `AXI write queues`_)
   * - order FIFO
     - 16 per reader
     - a lookup holds its place for 6 cycles, and up to 12 when commits
       hold the SRAM port (see `Reader port queues`_)
   * - sector read queue
     - 4 per reader
     - holds the answer register's read while the spine register waits
       for the AR register (see `Reader port queues`_)
   * - read-done queue
     - 87 per reader
     - one body a cycle for 86 cycles at 80-cycle reads (see
       `Reader port queues`_)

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
     - one burst per tile once its last beat is in, one beat per credit from
       the lane scheduler, no credit at reset, and a pulse with the burst's
       length to the scheduler for each complete body
   * - header store
     - ``fba_header_ram`` (one ``fakeram_256x128``), read-modify-write with
       a bypass for back-to-back updates of one word, 256-cycle clear after
       reset
   * - lookup queues
     - one per reader, 6 deep, so a waiting lookup never blocks the other
       reader

The slice forms a slot address as its surface base plus 8 times the local
tile index plus its own number, in 1 KiB units, so that the slot is base +
1024 x tile for the full tile index. The number comes from the ``conf_slice``
pins, which the top ties to k for ``u_slice_k``, and fills the low 3 bits of
the sum's tile term, so it costs no adder. The address is taken when the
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
only for a read list entry of T holds only the lookups of T that entered the
lookup queue while it waited, and those queued earlier pass it. A lookup
also waits while its reader's read list in that slice is full. Every entry then belongs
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
     - port register and one spare register at the spine centre, under the
       writer pins, slice decode from tile[2:0]. A solid first beat carries
       its colour in data bits [23:0], whose sector data it does not use, so
       no colour field runs beside the data to the slices.
   * - write crossbar
     - a stage per column takes both writer heads straight from the writer
       port registers. Beats for slice c (north) or c+4 (south) leave at
       column c to that slice's ingress on credits (4 per slice), round robin
       between the two writers a tile at a time. Columns 0 and 3 register the
       chosen beat beside their slices, and columns 1 and 2, next to the
       writer ports, pass it directly. A beat that waits holds its writer's
       stream.
   * - fabric crossbar
     - the lane scheduler at the spine centre, which keeps the lengths of the
       complete bodies of every slice and gives the burst credits, and two W
       lanes (lane m to master m) with one lane register each at columns 1,
       2 and 3. The lanes have no ready (see `Fabric crossbar`_).
   * - AXI masters
     - W and AW output registers at the east edge, each behind a queue of 8
       that the lane scheduler credits. AW is taken from the first beat of a
       lane burst. B register, then one spine register that carries the
       response west already decoded to the slice that ID[7:5] names. AR
       register with one spare, whose ready to the reader port comes from a
       flop.
   * - reader ports
     - request register and one spare at the spine centre, per-slice
       outstanding counters (at most 6), a 16-entry order FIFO whose entries
       also keep the header answers, a 6-deep FIFO of order positions per
       slice, header output register and one spare, an answer register, a
       sector read queue of 4 and a spine register towards the AR register
       of master r, and a read-done queue of 87 bodies (see `Reader port
       queues`_)
   * - read return
     - the R register of master r and two sector registers that drive the
       sector pins in turn, with RREADY set from what the three hold (see
       `Flow control`_)
   * - configuration
     - AXI4-Lite slave on ``lite_clk``, registers on ``core_clk``, sent to
       the slices as static signals with one register stage per column
   * - clock controller
     - ``lite_clk`` gate, reset synchronizers, ``lite_clk_out``

Registers
---------

The top keeps two kinds of register. Control state keeps its synchronous
reset: valid bits, pointers, counters, credits, state machines and the
configuration registers. Data registers have no reset: sector data,
addresses, lengths, IDs, descriptors and headers in transit. A data register
loads through an ``fba_clock_gate`` whose enable is its load condition, or in
every cycle where it follows a pipeline (the B response registers), and
never through a multiplexer that holds its value. It is read only where a
valid bit, a count or a pointer says that it holds a beat, and a data field
(a first or last flag, an ID) steers control only together with that valid
bit.

A register that a ready input can hold is the exception (a ready-held
register). It keeps its hold multiplexer, because a full register must load
in the cycle in which the ready takes its beat, and that ready comes from a
pin or a long wire too late to enable a clock gate. With a gate alone such a
port would move a beat only every other cycle. The ready-held registers are
the W and AW output registers, the AR register and its spare, the header
output register, and the reader port's spine register in front of the AR
register. Their next value is chosen from registers, so the ready drives
only the hold select. The spares of the writer port, the request register
and the header output register load through gates that are open while the
spare is empty. The sector port has no ready-held register: its two sector
registers load through gates while they are empty, and ``rdN_sec_ready``
moves only the read pointer that selects one of them for the pins.

A clock gate is clocked well ahead of the registers it drives, so its enable
must come from registers near the gate and not from a pin or a long wire
(run 12). Where the load condition arrives late, the gate is enabled by the
registered state that allows the load, and the register loads in every cycle
in which it may be written. For example, the burst queue entry at the write
pointer loads the slice's length in every cycle in which the queue is not
full, and the slice's pulse only moves the pointer. A full queue's write
pointer names its head, which must not be overwritten.

Row R1 of the design review still holds for every gated control register:
the enable of its clock gate includes the synchronous reset, so a reset in
mid-traffic clears it. A data register needs no edge in reset, because every
valid bit, count and pointer that qualifies it is reset. The four-state check
therefore still passes: it watches every valid and ready output, and each of
them comes from a reset flop. Data outputs such as ``m0_axi_wdata``,
``m0_axi_awaddr`` or ``rd0_hdr`` may be unknown while their valid is low,
which the AXI rules and the port rules of *grenadier-fba ports and
registers* allow.

Data registers stay on the scan chains, and their clock gates open under
``scan_en``. Registers keep the polarity in which they are written, so the
QN-only scan flops still need an inverter behind most registers (see
`Size`_).

Flow control
------------

Inside the top no 256-bit stage has a skid register. Each one is a single
register that its source may fill only with a credit, so no ready crosses a
stage. Every ready output at a port still comes from a flop. A valid/ready
port whose ready is registered must take one more beat after it stops, and
where the stage behind it can also stall, the port keeps one spare register.
The table counts every 256-bit register on the way of a beat.

.. list-table:: 256-bit registers per path
   :header-rows: 1
   :widths: 22 12 66

   * - path
     - registers
     - reason
   * - writer port
     - 2
     - ``wr_ready`` comes from a flop, and the port register can wait for
       the other writer's tile or for an ingress credit, so a beat taken in
       the cycle in which the head stops needs the spare
   * - write crossbar, columns 0 and 3
     - 1 per slice
     - the slice's 4 ingress credits cover the loop through the register
   * - fabric lanes
     - 1 per lane and column, at columns 1 to 3
     - every beat has its slot before it leaves the slice, so a lane never
       stalls (see `Fabric crossbar`_)
   * - W port
     - 9 per master
     - the output register and a queue of 8, one place for each credit of
       the 9-cycle loop (see `AXI write queues`_)
   * - R port to sector port
     - 3 per reader
     - the R register and two sector registers, which the sector pins take
       in turn through a read pointer. ``m*_axi_rready`` is set for the next
       cycle only while at most two of the three hold a beat after this
       cycle, so a beat taken while the sector port stalls always finds a
       register. With one beat a cycle and no stall, one beat is in the R
       register and one in a sector register, so RREADY stays high. It
       stays low until every slice has left reset (see `Resets`_).

The narrow ports follow the same rule. The request register (15 bits) and
the header output register (33 bits) of each reader port keep one spare each,
for the same reason as the writer port. The reader port's spine register
offers the head of its sector read queue to the AR register at the east edge,
and holds it while the AR unit's ready is low. That ready comes from a flop
and falls only once the AR spare is full, so the AR register and its spare
keep one request a cycle through a stall of ARREADY.

Fabric crossbar
---------------

A complete body waits in its slice's sector buffer until the lane scheduler
gives it lane slots. The scheduler sits at the spine centre. For each slice
it keeps a queue of the lengths of the bodies that the slice has completed
and that have no slot yet. Every cycle it decides which slice fills the next
slot of each lane, and it then sends that slice one credit for each beat,
timed so that the beat reaches its lane register in exactly the cycle of its
slot. The lanes are pipelines without a ready, and no column holds a beat
buffer.

Lane m carries the W beats of master m. It has one register at each of
columns 1, 2 and 3. Column 0 has none because nothing reaches it from the
west, so slices 0 and 4 drive the lane registers of column 1, about 100 to
170 um away, within the slice's output budget of 546 ps. Column 1's lane
register selects one of slices 0, 4, 1 and 5, and the registers of columns 2
and 3 select the beat from the west or one of their two slices. Each select
comes from a register that delays the scheduler's decision, so it never waits
for a valid. The slice number that the select names becomes ID[7:5] of the
beat, and ``bo_entry`` becomes ID[4:0].

The scheduler's credit register drives ``bo_credit`` of the slices in columns
0 and 1 directly. The credits of column 2 pass one more register and those of
column 3 two, which stand along the spine, so every beat of a slot reaches
column 3 in the same cycle.

.. list-table:: One beat, from the lane decision in cycle S to the W port
   :header-rows: 1
   :widths: 52 16 16 16

   * - event
     - columns 0, 1
     - column 2
     - column 3
   * - ``bo_credit`` high at the slice pin
     - S+1
     - S+2
     - S+3
   * - slice credit register and sector buffer read
     - S+2
     - S+3
     - S+4
   * - slice read register
     - S+3
     - S+4
     - S+5
   * - ``bo_valid`` at the slice pin, loaded by the lane register of its
       column (column 1 for column 0)
     - S+4
     - S+5
     - S+6
   * - the lane register of column 3 (the slot)
     - S+7
     - S+7
     - S+7
   * - ``m*_axi_wvalid`` at the port, with an empty W queue
     - S+8
     - S+8
     - S+8

Slice port change
~~~~~~~~~~~~~~~~~

The crossbar needs two changes at the slice's burst port, so the slice is
closed again:

- The slice starts with no burst credit (``BURST_CREDITS`` = 0, was 2). With
  2 credits a slice sends the first two beats of a body before any lane is
  chosen, and no column has a register to keep them.
- Two outputs join the burst output group. ``bo_queued`` is a one-cycle pulse
  for every body whose last sector the slice has accepted, and
  ``bo_queued_len`` is that burst's length minus one, which is the sector
  number of the last beat. The scheduler must know a burst's length before it
  gives the first slot, because the burst then owns its lane for exactly that
  many slots. The first beat brings ``bo_len`` only 4 cycles after its
  credit, too late for that.

The ingress registers the pulse and the length when it accepts a body's last
beat, which adds 6 flops and 6 pins. The credit port keeps its meaning of
one beat per credit, and the bursts still leave in the order in which their
bodies completed, which is the order of the pulses.

A third change serves the top's size. The slice takes its own number on
``conf_slice`` (3 pins and 3 flops), so the configuration sends both slices
of a column the same bases and needs none of the 28 base-plus-slice adders
that it had. The slice then has 890 pins. Nothing else in the slice changes,
and its in-flight table, ingress and sector buffer keep their sizes.

Lane decisions
~~~~~~~~~~~~~~

The scheduler's burst queue for a slice holds 32 lengths, one per in-flight
entry, since a slice can hold at most 32 complete bodies. A pulse that the
slice registers in cycle a is at its pin in a + 1 and in the queue at the end
of that cycle, so the body can take a slot from the decision of cycle a + 2.

In every cycle S the scheduler fills slot S + 7 of both lanes:

- A lane whose burst has further beats gives the slot to that burst, if its
  master has a W credit. Without one the slot stays empty, and the burst
  keeps the lane and its slice.
- A lane whose burst has had all its slots is free. It starts the head burst
  of the eligible slice with the longest burst queue, that is, with the most
  complete bodies waiting, if its master has a W credit and an AW credit.
  Slices with equally long queues are taken in round-robin order, beginning
  after the slice that started last (lane 1's choice when both lanes start
  in one cycle). Lane 0 takes the first eligible slice in this order, and
  lane 1 the next one after lane 0's choice. Among slices whose queues are
  as long as lane 0's choice, that is the next one in round robin after lane
  0's choice. When lane 0 starts no burst, because it is busy or lacks a
  credit, lane 1 takes the first slice in the order.
- A slice is eligible while its burst queue is not empty and it owns no lane
  for the slot.
- The queue lengths are those at the start of the cycle. A body whose pulse
  arrives in the cycle counts from the next one.

Any two slices can start in one cycle, one on each lane, including both
slices of one column. One slice cannot start on both lanes, because its
sector buffer has one read port and its burst port takes one beat a cycle.
A lane therefore never idles while a slice holds a complete body, except for
the 2 cycles before the scheduler sees the body, while that slice owns the
other lane, and while the lane's master has no W credit or, for a start, no
AW credit.

The scheduler relies on these invariants: a lane register that selects a
slice sees that slice's ``bo_valid`` in the same cycle and no beat from the
west, a slice sends ``bo_valid`` only in the cycles of its slots, each lane
carries the beats of one burst in order between a first and a last beat, and
neither W nor AW queue is written while full. No testbench assertion checks
them inside the top yet. The testbench sees a broken one only at the masters,
where its fabric model pairs every W burst with its AW in order and the
reference model checks that each burst carries the tagged sectors of one
write, in order and with as many beats as its AWLEN gives.

AXI write queues
~~~~~~~~~~~~~~~~

The lane scheduler keeps 9 W credits and 9 AW credits for each master. A W
credit is spent on every slot that it fills and an AW credit on every burst
that it starts. The loop sets the number.

.. list-table:: W credit loop of master m
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - step
   * - S
     - the scheduler spends a W credit on slot S + 7 of lane m
   * - S+7
     - the beat is in the lane register of column 3, and the W path takes it
       at the end of the cycle
   * - S+8
     - the beat is in the W output register, and WREADY takes it
   * - S+9
     - the registered credit pulse reaches the scheduler, which can spend it
       in this cycle

A credit comes back 9 cycles after it was spent, so one beat a cycle needs 9
credits. The W path therefore holds 9 beats, the W output register and a
queue of 8 behind it, which a beat passes by while the queue is empty. The AW
fields (address, length, ID) ride with the first beat and enter the AW output
register or its queue of 8 in the same cycle, so the AW loop is also 9
cycles.

While WREADY is low, the lanes do not stop. Every beat that already has a
credit arrives in its slot and goes into the W queue, and the scheduler fills
no further slot of that lane once its credits are spent. No more than 9 beats
of one master are ever between a credit and its return, so the queue never
overflows. The lane's running burst keeps its lane and its slice, and its
slice waits for the next credit. The other lane and every other slice go on.
While AWREADY is low, the scheduler starts no burst on that lane once its AW
credits are spent, and bursts already started go on.

The order on each master follows from the slots:

- W beats leave in the order of lane m's slots. The beats of one burst fill
  consecutive slots, apart from empty slots where a W credit was missing, and
  no beat of another burst comes between them.
- Bursts leave in the order in which the scheduler started them on lane m,
  and AW requests leave in that same order.
- AWVALID and WVALID depend neither on each other nor on AWREADY or WREADY.
  The W beats of a burst may leave before its AW is taken, and AW requests
  may run ahead of W. Each channel keeps the one order, so the slave sees a
  legal AXI4 write stream, and since neither channel waits for the other, no
  wait can close a loop.
- A slice's bursts start in the order in which its bodies completed, on
  either master. Two bursts of one slice can be in flight on the two masters
  at once, and their B responses can return in any order.

BREADY is driven from a flop that is set only once every slice has left
reset and cleared its headers, so no response can reach a slice that is
still in reset. The B register at the port and one spine register carry the
response west, where ``b_valid`` of slice
ID[7:5] rises with ``b_entry`` = ID[4:0]. A slice takes one response from
each master in a cycle.

Size
----

Every cell count of the design stands in this table, and the other sections
cite it. The synthesized counts come from the flow's synthesis of the
release RTL, and the placed counts from the flat timing run on the routed
top and slice (run 50).

.. list-table:: Cell counts (run 50)
   :name: Cell counts
   :header-rows: 1
   :widths: 40 20 20 20

   * - count
     - ``fba_slice``
     - ``fba_top`` without the slices
     - design (8 slices and top)
   * - requirements' estimate
     - about 24,000
     - about 17,000
     - about 209,000
   * - synthesized standard cells
     - 14,934
     - 49,472
     - 168,944
   * - of which flops
     - 4,637
     - 17,921
     - 55,017
   * - synthesized, without buffers and ties (the size check)
     - 14,918
     - 49,147
     - 
   * - macros
     - 5 SRAMs
     - 8 slices
     - 40 SRAMs
   * - placed standard cells after routing
     - 22,053
     - 100,433
     - 276,857
   * - added in layout
     - 7,119
     - 50,961
     - 107,913
   * - hold buffers inserted at the placement stages
     - 0
     - 47
     - 47
   * - hold buffers inserted at the clock tree stage
     - 4,325
     - 17,324
     - 51,924
   * - hold buffers inserted at the route stage
     - 555
     - 9,170
     - 13,610
   * - hold buffers inserted in the route's ECO
     - 0
     - 1,797
     - 1,797
   * - SLVT cells, placed
     - 743
     - 3,389
     - 9,333

The placed counts hold every standard cell after routing (the logic,
buffers and repeaters, the clock tree and hold buffers) but no tap, end cap,
filler or macro. The hold buffers are counted in the finished netlists. The
clock tree and route stages repair hold with a margin of 10 ps, and the
route's ECO with 5 ps.

These are the sizes of the design, with no margin added. The slice is 38%
under the requirements' estimate because its tables and buffers hold few
flops (about 1,700 in the in-flight entries, 1,024 of ingress FIFO data and
256 of burst output), and the sector data lives in the macros. The top is
2.9 times the requirements' estimate and 46% over the planned 34,000 of the
sign-off limits. The size check allows 1.5 times the planned figure (51,000)
and counts the synthesized netlist without buffers and ties, under which the
top stays 1,853 cells under that allowance (table `Cell counts`_).

In run 38's netlist the top held 2.76 cells per flop, where the former top
held 3.29. Its data registers load through 670 clock gates rather than
through a hold multiplexer, so that netlist has 5,621 AO32 cells where the
former top had 16,361. The 8,435 inverters stay, because every register
keeps its written polarity behind the QN-only flops.

The table below gives the cells per unit before and after the revision. It
comes from a synthesis with every unit kept as its own module, so that each
unit is counted alone, and its totals lie 1% to 2% above the flow's flat
synthesis. The former top is the RTL of run 35, and the revised top the RTL
of run 38.

.. list-table:: Top cells per unit, units kept as modules
   :header-rows: 1
   :widths: 52 24 24

   * - unit
     - former top
     - revised top
   * - configuration (``fba_config``)
     - 4,048
     - 2,422
   * - writer ports (2)
     - 1,901 + 1,901
     - 1,503 + 1,504
   * - write crossbar
     - 5,189
     - 4,791
   * - fabric crossbar (lane scheduler and lane stages)
     - 36,243
     - 10,618
   * - AXI write (2), with the W and AW queues of 8
     - 1,980 + 1,976
     - 5,369 + 5,367
   * - AXI read (2)
     - 1,818 + 1,819
     - 268 + 268
   * - reader ports (2)
     - 11,983 + 12,393
     - 7,726 + 7,794
   * - read returns (2)
     - 1,580 + 1,581
     - 1,338 + 1,340
   * - clock controller, reset synchronizers and distribution registers,
       scan gates, top glue
     - about 220
     - about 235
   * - top
     - 84,657
     - 50,569
   * - flops
     - 25,504
     - 17,885

The fabric crossbar shrinks most, because a burst now waits in its slice's
sector buffer and the column stages hold only the lane registers. The AXI
write units grow by the W and AW queues that the credit loop fixes (see `AXI
write queues`_).

Hold buffers make up more than half of what the top adds in layout, and
about a quarter of the placed design. By the synthesized count the design is
19% under the requirements' 209,000 cells, and by the placed count 32% over
it (table `Cell counts`_).

Floorplan
=========

The die is a rectangle close to 2:1 with the slices in two rows of four.
The rows face each other across the spine, which is a placement region of the
top that holds the port registers and the crossbar stages. The three gaps
between slice columns are plain channels that hold wires only. A
west column holds the clock controller and the AXI4-Lite slave, and an east
column holds the AXI masters and the read return.

Slice outline
-------------

The flow sizes the slice from its synthesized cell area with scan flops and
taps at 54.5% utilization, plus the macros with their 2 um halos. The height
is an even number of rows, so that a mirrored slice keeps its supply rails
in line with the top's rows, and at least the header SRAM with its halo and
4 um.

.. list-table:: Slice area (run 50)
   :header-rows: 1
   :widths: 55 25 20

   * - item
     - basis
     - um\ :sup:`2`
   * - outline 89.478 x 90.18 um
     - 1,657 sites by 334 rows
     - 8,069
   * - ``fakeram_256x128`` with halo (in a corner, halo on two sides)
     - 18.72 x 86.00
     - 1,610
   * - four ``fakeregfile_64x64`` with halos, in two pairs
     - 2 x 20.72 x 32.00
     - 1,326
   * - left for standard cells
     -
     - about 5,130

The flow sizes the outline again in every run, so a change of RTL moves it.
At 54% the cells of release 1.2 gave 8,118 um\ :sup:`2`, over the goal of
8,100 um\ :sup:`2`, so the flow now sizes the slice at 54.5%.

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
the reads of both readers run east. The lane scheduler stands at the centre,
beside the reader ports.

.. list-table:: Wires across the spine east of the centre (from the RTL)
   :header-rows: 1
   :widths: 70 30

   * - group
     - wires
   * - two writer heads (279 bits each) and their taken pulses from
       columns 2 and 3
     - 562
   * - two fabric lanes (301 bits and a valid each, no ready)
     - 604
   * - burst queue pulses and lengths of the slices in columns 2 and 3
       (6 bits each), and their burst credits
     - 28
   * - W and AW credits returned from the masters
     - 4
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
     - 1,792

Long wires use M4 (pitch 0.048 um) and M6 (pitch 0.064 um), which give
36.5 tracks per um together, and M2 is left to the spine's own cells. The
spine is 70.2 um, which gives 2,560 tracks, so the worst cut uses 70% of
them.

The spine had this width in the first top layouts, whose global route (run
06) left no gcell edge over capacity. The former top then held 2.5 times its
planned cells, nearly all in the spine, and the detailed route kept 48
markers (run 14) or did not converge (runs 17 and 20). The spine was widened
to 90.18 um for runs 21 to 35. The revised top holds about 40% fewer cells
(table `Cell counts`_), so the spine is back at the width that its track
count gives. The global route of
run 38's route stage converged with no overflow on any layer. Its tightest
gcell, in the spine above column 1, asks for 118% of what the detailed route
fills with ease, 4.3% of the die lies above 100%, and the detailed route
ends with no marker. The flow's separate global route stage, on a placement
of the same floorplan before run 38's final rebuild, read 119% and 3.8%.

Die and regions
---------------

The flow builds the die from the slice outline: a 30 um west column, four
slice columns with 12 um gaps, a 96.4 um east column, two slice rows with a
70.2 um spine between them, and margins of about 5 um at the north and south
edges. The east column takes the width that is left in a die of about 2:1
within the die-area goal of at most 136,100 um\ :sup:`2`, and holds the AXI
write queues. The coordinates below are those of run 50's floorplan.

.. list-table:: Regions (core coordinates in um, origin at the southwest corner)
   :header-rows: 1
   :widths: 22 38 40

   * - region
     - extent
     - contents
   * - die
     - 518.94 x 260.82 (9,610 sites by 966 rows), 1.99:1,
       135,350 um\ :sup:`2`
     -
   * - west column
     - x 0 to 29.81, full height
     - clock controller, reset synchronizers, AXI4-Lite slave, configuration
       registers, clock trunk
   * - south row
     - y 5.40 to 95.58
     - ``u_slice_4`` to ``u_slice_7``, R0
   * - spine
     - y 95.58 to 165.78, x 29.81 to 422.55
     - port registers, write crossbar stages, lane scheduler and lane
       registers, reader ports, configuration stages, clock H-tree
   * - north row
     - y 165.78 to 255.96
     - ``u_slice_0`` to ``u_slice_3``, MX
   * - channels
     - three, 11.61 wide, between the slice columns
     - wires only, no cells (limit 12 um)
   * - east column
     - x 422.55 to 518.94, full height
     - AXI channel registers, W and AW queues, read return registers

Slice column c starts at x = 29.808 + 101.088 c (29.808, 130.896, 231.984
and 333.072). The column origins and pitch are snapped down to 0.432 um, the
common pitch of the sites and the M3 and M5 tracks, so that the slice pins
lie on the top's tracks and no gap exceeds 12 um (run 11). Slice k sits in
column k % 4, in the north row for k < 4 and in the south row otherwise, so
``u_slice_0`` is the west-most slice of the north row and the farthest from
the fabric pins. The MX orientation of
the north row turns its spine edge south, so every slice faces the spine.
The floorplan removes the rows and taps in the gaps and blocks them, so that
no cell is placed there.

Pins
----

.. list-table:: Top pins by edge (placement of run 50)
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
     - M5
     - x 152.36 to 255.08 um, over columns 1 and 2 and above the writer
       port registers at the spine centre
   * - south
     - ``rd0_req_*``, ``rd0_hdr_*``, ``rd1_req_*``, ``rd1_hdr_*``
     - 104
     - M5
     - x 201.04 to 250.96 um, about 50 um centred on the middle channel,
       which carries them to the spine
   * - south
     - ``rd0_sec_*``, ``rd1_sec_*``
     - 520
     - M5
     - x 460.62 to 516.88 um, under the east column
   * - east
     - ``m0_axi_*``, ``m1_axi_*``
     - 1,396
     - M4, M6
     - y 2.03 to 258.73 um, the full height of the edge
   * - south
     - ``core_clk``, ``core_rst_n``, ``lite_rst_n``, ``lite_clk_out``,
       ``cfg_*``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 128
     - M5
     - x 1.07 to 29.77 um, under the west column at the southwest corner

The flow places the writer pins within x 74.55 to 377.81 um, between the
middles of columns 0 and 3, and the pin placer gathers them over columns 1
and 2. Each top pin is kept 0.15 um plus half a pin width clear of every
supply strap pair that reaches its edge (M5 on the north and south edges, M6
on the east edge), and the grid stage fails if any pin is closer. These
exclusions took about 29% of the north edge while the pins stood on M5 and
M7 (run 12, 244 gcell edges short in the north edge strip). The north and
south pins are therefore on M5 alone, and the edge strips between the die
edge and the slice rows hold no cell, so writer nets drop over the slices on
M7 to the spine. The first global route after the tree then had no edge
short (runs 13 and 14).

The slice's 890 pins (881 before the burst queue outputs and the slice
number of section `Slice port change`_) sit on its spine edge on M3 and M5,
2 um clear of each corner, and each group takes a share of the edge in
proportion to its pin count. Every pin is kept 0.15 um clear of each M5 supply strap pair (run
10). From the local west end the groups are: configuration, the write
beat with its credit and taken pulses, clock, reset and test, the burst
output with its credit, burst queue pulse and length and the B responses, lookups with header answers and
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

The gate's enable is a toggle flop, and its test enable is ``scan_en``. The
toggle has no reset and keeps toggling through a reset of either domain or
both, so ``lite_clk`` and ``lite_clk_out`` always run at 550 MHz, and only
``scan_en`` opens the gate fully. The lite domain's flops see their reset on
the ``lite_clk`` edges that come while it is held. ``lite_clk`` passes every
second high phase of ``core_clk``, so it is high for 0.4545 ns of its
1.818 ns period.

Insertion and skew
------------------

The tree is built from the corner pin, with each slice's clock pin near the
middle of its spine edge. The slices stay on the tree as sinks, and the tree
builder balances the top's registers against the slice's internal latency
(the ``max_clock_tree_path`` arc of its timing view). The longest route, to
``u_slice_3``, is about 545 um.

.. list-table:: Insertion at the slow corner
   :header-rows: 1
   :widths: 46 18 36

   * - share
     - budget (ps)
     - built
   * - top, from the port to a slice clock pin
     - 330
     - 243.9 to 262.4
   * - slice, from its clock pin to a flop or SRAM
     - 210
     - 148.8 to 203.9
   * - total, to a slice flop or SRAM, flat
     - 540
     - 408.4 to 474.8
   * - top registers, from the port, flat
     - 600
     - 441.8 to 480.3

The built figures are those of run 50. The first two rows come from the route stage's clock report, which takes the
slice's internal latency from its timing view. The flat rows come from the
flat timing run (``make flat-timing``), which reads the routed top with the
parasitics of each slice. Skew across the top and all slices must be at most
100 ps. The flat run finds 71.9 ps at the slow corner (408.4 to 480.3 ps over
all 55,089 clock sinks) and 46.9 ps at the fast corner (262.4 to 309.3 ps),
so the longest insertion is 480.3 ps against the limit of 600 ps. Inside one
slice the flat arrivals spread over about 45.8 ps at the slow corner.

``lite_clk_out`` is balanced as a sink of the same tree, which keeps its
edge at the pin within the skew of the ``lite_clk`` registers that talk to
the AXI4-Lite master.

Port timing
-----------

Core-clock port delays count from the mean clock arrival at the port
registers, because the neighbouring blocks share the balanced tree. Every
port register is balanced within 30 ps of that mean and is placed within
reach of its pin, so the wire gets what the I/O delay leaves of the cycle.
The slice's port registers lie within 15.4 ps of their mean at the slow
corner (run 50, the slice's whole sign-off); the top's clocks check of run
50 passed, with every port register within its 45.45 ps allowance.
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
     - writer port registers at the spine centre under the pins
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

Run 50 is ``make signoff`` of release 1.2 from a clean checkout: both levels
from synthesis to a finished, routed database by the flow, flat timing of
the routed top with each slice's parasitics, and the whole sign-off of both
levels, which gives the verdicts, sign-off timing, static IR drop and power
below. The cell counts are in table `Cell counts`_.

.. list-table:: Slice and top layout, flat timing and sign-off (run 50)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``fba_slice``
     - ``fba_top``
   * - die
     - 89.478 x 90.180 um, 68.2% utilization after routing
     - 518.94 x 260.82 um
   * - SLVT share
     - 3.4%
     - 3.4% (3.4% flat)
   * - flat, top with each slice's parasitics
     - (inside the flat run)
     - setup +11.9 ps (SS), +201.6 ps (FF), TNS 0; hold +21.3 ps (SS),
       +8.6 ps (FF), TNS 0
   * - clock insertion and skew, flat
     - (inside the flat run)
     - 480.3 ps, skew 71.9 ps (SS); 309.3 ps, skew 41.2 ps (FF)
   * - router markers
     - 0
     - 0
   * - sign-off timing
     - setup +65.7 ps (SS), hold +8.9 ps (FF)
     - setup +7.8 ps (SS), hold +9.8 ps (FF)
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks passed and 6 with nothing to judge
     - SIGNOFF OPEN, 29 checks passed, drc open on its pending row
   * - static IR drop
     - 0.29% on VDD, 0.42% on VSS, limit 1% (estimate)
     - 1.24% on VDD, 1.62% on VSS, limit 2% (estimate)
   * - power
     - 57.5 mW (estimate)
     - about 492 mW, of which 8 x 57.47 mW in the slices
       (estimate)

The port budgets of the flat run count from the mean clock arrival at the
port registers, 413.2 ps at the slow corner. Run 50 meets setup and hold at
every corner, and its smallest margin is the fast-corner hold slack of
8.6 ps. The sign-off timing times the top with each slice's timing model in
place of its parasitics, so its slacks differ from the flat run's. The IR
drop and power rest on the SRAMs' typical-only Liberty and the
specification's 5 mW for each SRAM, so they are estimates.

Throughput sizing
=================

Entry lifetime
--------------

With one-sector tiles from both writers, a slice allocates an entry every 4
cycles. An entry lives from the first beat's allocation to the cycle its
completed header enters the commit queue. The loop below is counted for
``u_slice_0``, the slice farthest from the fabric ports, with 80-cycle write
responses.

.. list-table:: Entry lifetime loop (budget)
   :header-rows: 1
   :widths: 16 64 20

   * - share
     - stages
     - cycles
   * - slice, out
     - allocation of the one-sector tile, burst queue pulse register
     - 1
   * - top, queue
     - burst queue in the lane scheduler
     - 1
   * - top, wait
     - waiting for a lane slot
     - 34
   * - top, grant
     - lane decision, credit register
     - 1
   * - slice, burst
     - credit register with the sector buffer read, read register, output
       register
     - 3
   * - top, out
     - lane registers of columns 1, 2 and 3, AXI W register
     - 4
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
     - 128

Without a lane wait the loop is 94 cycles, 2 more than with the former
crossbar, because a burst now waits in the sector buffer until it has its
slots. The lane wait of 34 cycles comes from the case of review row C6. The
longest wait arises when both lanes start 32-beat bursts in one cycle. The
bodies that complete in the next 31 cycles wait until those bursts end. The
two writers then still deliver two beats a cycle, which is all that the two
lanes carry, so this backlog of 31 slots does not drain while the writers run
at full rate, and every later body waits about 31 slots as well. The choice
among the slices adds a few slots to this. A slice whose 32-beat body heads
its queue can take a lane before seven one-beat bodies that completed with
it, and the last of those then starts 6 slots late rather than 3. The longest
queue goes first, so a slice that falls behind gets the next free lane.

At one allocation every 4 cycles the loop needs 128 / 4 = 32 entries, so
``INFLIGHT_ENTRIES`` = 32 has no entry to spare. One cycle more anywhere in
the loop, or a lane wait above 34 cycles, takes the write rate below 100% in
this case. A cycle count of the scheduler rules above, with the loop of the
table, gives a lane wait of 33 cycles and 32 entries for the C6 case.

Other legal sequences of mixed sizes need more. Each writer sends
consecutive tiles from its first tile, and writer 1 starts 4096 tiles higher
in the same slice, so the writers never meet on a tile. In case A, writer 0 sends tiles 0 and 1 of 32 sectors from cycle
0 and then one-sector tiles, and writer 1 sends tiles 4096 + 7 and 4096 + 8
of 32 sectors from cycle 6 and then one-sector tiles. In case B, writer 0
sends from tile 1024 the sizes 32, 32, 1, 1, 1, 1, 1, 32 and then ones, and
writer 1 sends from tile 5120 + 7 at cycle 20 the sizes 32, 32, 1, 16 and
then ones. The same count gives a lane wait of 34 cycles and 32 entries for
case A, with none to spare, and 43 cycles and 35 entries for case B. A plain
round robin needed 34 and 37 entries, and oldest first 34 and 35, so no
choice of order alone keeps such sequences within 32 entries. For them
requirement 6 is open: the write rate can fall below 100% at 32 entries. A
testbench target of their own, ``make bench-mixed-cases``, runs the C6
sequence and cases A and B at 32 entries with 80-cycle responses and
reports the write rate of each writer, and a rate below 100% is a listed
miss. In run 41 the C6 sequence and case A run at 100% on both writers. In
case B writer 1 runs at 100% and writer 0 at 99%, since it loses 3 cycles
once, before tile 1177, so the target fails and case B stays a listed miss
of requirement 6 on the pending list.

For an n-sector tile the loop grows by 2(n - 1) cycles, for the beats in and
out, while the slice allocates only every 4n cycles, so one-sector tiles are
the case that sets the entries.

The short case of requirement 6 uses 16 entries and 50-cycle responses. The
loop without a lane wait is then 94 - 30 = 64 cycles. With one-sector tiles
from both writers, two bodies in two different slices become eligible in
every cycle, and the two lanes start both in that cycle, so the lane wait is
0 and 16 entries cover the loop exactly (64 / 4). This holds for tiles of one
size at a time. With mixed sizes at 50 cycles the count gives 25 entries for
the C6 case and 26 to 29 for other sequences, so with 16 entries mixed sizes
run below 100%. ``make bench-entries-16`` builds every slice with 16
entries and runs the one-sector and mixed phases, the C6 sequence and cases
A and B with 50-cycle responses. In run 41 one-sector tiles and the random
size mix run at 100%, the C6 sequence at 94% on both writers, case A at 95%
and case B at 93% and 94%. These are listed misses of requirement 6 on the
pending list. The design is built with 32 entries.

The testbench measures both from the ports, for each slice, largest and
mean. Its entry loop runs from the first beat taken at the writer port to the
write response at the master port plus the 4 cycles of the return to the
commit queue. Its lane wait runs from the body's arrival in the slice (the
last beat taken at the port plus the 2 or 3 cycles to the slice) to the
first W beat at a master, so it includes the 10 fixed cycles from the
slice's acceptance of a one-sector body to its W beat at the port. The
``workload`` run prints both (``entry_loop_cycles``, ``lane_wait_cycles``)
with ``write_rate_pct`` for one-sector and solid tiles, for one-sector tiles
with lookups, and for mixed sizes. The mixed phase draws half of the tiles
with one sector, a fifth with 32 and the rest with 2 to 31, and both writers
send the same size sequence, so their long tiles start close together as in
the C6 case. ``make bench-entries-16`` runs the one-sector and mixed phases
at 16 entries with 50-cycle responses.

.. list-table:: Measured write rate and loop (``workload`` in the sign-off bench check of run 38's RTL)
   :header-rows: 1
   :widths: 40 20 20 20

   * - traffic, 80-cycle responses
     - writer rate
     - entry loop, largest
     - lane wait, largest
   * - one-sector and solid tiles
     - 100%, 100%
     - 99 cycles
     - 11 cycles
   * - one-sector tiles with lookups on both readers
     - 100%, 100%
     - 99 cycles
     - 12 cycles
   * - mixed sizes with lookups
     - 100%, 100%
     - 173 cycles
     - 67 cycles

The bench's figures are the largest over all phases (``entry_loop_cycles``
173, ``lane_wait_cycles`` 67), and both come from the mixed phase, whose
long tiles add 2(n - 1) cycles to the loop. Run record 41 gives the
entry loop and lane wait of every sequence per slice and per column (column
c holds slices c and c + 4) at both entry counts. One-sector tiles loop in
97 to 99 cycles in every column at 32 entries, and in 67 to 69 at 16, so no
column is slower than the count. Without its 10 fixed cycles the largest
lane wait at 32 entries is 33 cycles for the C6 sequence, 35 for case A and
43 for case B, against the count's 33, 34 and 43.

With the former crossbar the write rate with mixed sizes was 96% and 97%
(run 12's bench check), because a column streamed one local burst at a
time, and the bursts of ``u_slice_0`` waited up to about 170 cycles for a
lane.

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
     - in-order select, answer register, sector read queue head, spine
       register, AXI AR register
     - 5
   * - fabric
     - AR to the first R beat at the port
     - 80
   * - body
     - the further R beats of an n-sector body
     - n - 1
   * - top, back
     - arrival register at the port, read-done register
     - 2
   * - slice, back
     - input register, entry free
     - 2
   * - total
     -
     - 90 + n

A reader in raster order gives each slice one lookup every 8 cycles, so a
reader needs 12 entries a slice for one-sector bodies and 16 for 32-sector
bodies. ``READ_LIST_DEPTH`` is therefore 16. With large bodies the sector
port, at one beat a cycle, limits a reader before its read lists do. The
``workload`` run measures ``lookup_rate_pct`` 100 with 80-cycle reads (the
sign-off bench check of run 38's RTL, and run 12's on the former top).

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
meets no queue and no write in flight to its tile, which meets the
requirement's limit of 10 cycles without contention. Commits to the same
slice's header SRAM are contention, and the port's priorities stay as
stated in `Slice`_. Two double B responses can queue four commits within two
cycles, and each commit that has waited 2 cycles goes ahead of the lookup, so
a lookup can wait up to 6 port cycles behind them and take 13 cycles. The
sign-off bench check of run 38's RTL measures 7 cycles without contention in
the ``latency`` run, and 9 with commits in the same slices in both the
``latency`` and ``workload`` runs (``lookup_latency_cycles`` 9), as run 12's
did on the former top.

Port load
---------

At the full write rate with one-sector tiles and raster-order lookups on both
readers, each slice's SRAM port expects two lookups and two commits (six
port cycles) every 8 cycles. A reader that stays in one slice (a tile stride
that is a multiple of 8) gets one lookup a cycle only while no write commits
in that slice, since each commit takes two cycles of the single port. Such a
reader has at most 6 lookups outstanding in that slice. With a limit of 4
it got 66% of one lookup a cycle without writes, and with 6 it gets 99%.

Reader port queues
------------------

The reader port's queues are sized from the lookup loop. A lookup is issued
from the request register in cycle 1 and follows the latency table above to
its answer at ``hd_valid`` in cycle 5. The reader port stores the answer at
the end of cycle 5, the in-order select takes it in cycle 6, and the
registered count lets the next lookup to that slice issue in cycle 7.

.. list-table:: Reader port sizes
   :header-rows: 1
   :widths: 22 14 64

   * - queue
     - size
     - loop
   * - outstanding lookups per slice
     - 6
     - from issue in cycle 1 to the issue that the freed count admits in
       cycle 7, so a reader that stays in one slice needs 6 for one lookup a
       cycle (see `Port load`_). 6 is also the depth of the slice's lookup
       queue, which the limit keeps from overflowing.
   * - order FIFO
     - 16
     - a place is held from issue to select, 6 cycles, and up to 12 when
       commits hold the SRAM port for 6 cycles (see `Header lookup
       latency`_). 16 places, as the reader port had before, keep one
       lookup a cycle in raster order while the slices commit.
   * - answer store
     - 16 x 37 bits
     - one header, error bit and read list index for each order place
   * - order positions per slice
     - 6 x 4 bits
     - one for each outstanding lookup of that slice
   * - sector read queue
     - 4 x 35 bits
     - address and length of each compressed body between the answer
       register and the spine register. A select needs room for its own read
       and for the one still in the answer register, so the queue never
       overflows while the AR register stalls.
   * - read-done queue
     - 87
     - see the table below

Per-slice header buffers would need 6 places each, 48 in all, while at most
16 answers ever wait, one for each order place. Each answer is therefore kept
in the order place of its lookup. A slice answers in the order of its
lookups, so a FIFO of order positions per slice names the place of its next
answer. A place takes its data from the slice named in its own registered
slice field, so up to 8 answers can land in one cycle, each in its own
place. Its clock gate is enabled, from registers, while the place waits for
its answer and heads its slice's FIFO, because ``hd_valid`` arrives too late
to enable a gate. An answered bit, set by ``hd_valid``, tells the in-order
select that the place holds its header.

.. list-table:: Read-done loop, one-sector bodies at 80-cycle reads
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - step
   * - 0
     - select of a compressed header, counted by the room flag
   * - 1
     - answer register, push into the read-done queue and the sector read
       queue
   * - 2
     - sector read queue head
   * - 3
     - spine register of the reader port
   * - 4
     - AXI AR register at the port
   * - 84
     - the R beat of a one-sector body at the port, 80 cycles after AR
   * - 85
     - arrival register, pop from the read-done queue
   * - 86
     - the select that the freed place admits

A place is held for 86 cycles, so one body a cycle needs 86 places. The room
flag is a register that also counts the select of the cycle before, whose
push is still to come, so the queue has 87 places (7 bits each, slice and
read list index). It used to have 128, as many as all read lists together.
The queue also bounds a reader's reads in flight on its master to 87.
With reads longer than 80 cycles a reader that fetches one-sector bodies
stalls at its header select when the queue is full, and no order changes.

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
       for each top unit, each crossbar column and the lane scheduler, the
       slice's own input register inside each slice, and two more registers
       in front of the configuration registers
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
made it the top's worst path on global routes (-100.2 ps, run 09). The
registers behind the ports and in the slices therefore take their reset on
the fourth rising edge of ``core_clk`` after ``core_rst_n`` falls, and the
port valid outputs fall on that edge too. The port readies must fall one
edge earlier, because a transfer taken on the fourth edge would meet logic
that takes its reset on that same edge. The clock controller therefore
clears its ready enable with the synchronizer's output as well as with its
own register, so every ready on ``core_clk`` is low from the third edge, and
a port can complete a transfer only on the first three edges. Every such
transfer lands in logic that the fourth edge clears and is discarded. Every
party of the port is reset with ``core_rst_n``, so no party waits for it.
The ``core_reset`` run offers a transfer on every port at each edge from the
fall of each reset (core, AXI4-Lite and both) and fails where a port takes
one on or after the edge at which the logic behind it takes its reset.

The configuration registers take their reset two edges later, on the sixth
edge, behind two more registers. The AXI4-Lite slave registers its readies
on ``lite_clk`` and can still take a transfer on the first ``lite_clk`` edge
after the core reset reaches it. The two edges keep such a transfer out of
registers that are in reset.

The AXI4-Lite slave keeps ``cfg_awready``, ``cfg_wready`` and
``cfg_arready`` low while the core domain is in reset and until the header
clear has ended, because the configuration registers behind it are then in
reset. The core reset reaches the slave through the clock controller's ready
enable, so the readies fall on the first ``lite_clk_out`` edge after the
second rising edge of ``core_clk`` after ``core_rst_n`` falls (the third or
fourth of ``core_clk``, depending on its phase), always before the
configuration registers' reset. A write that the slave has taken but not
applied when the core reset reaches it is answered with OKAY and dropped.
The slave itself takes a lite reset on the third ``lite_clk_out`` edge after
``lite_rst_n`` falls, one ``lite_clk_out`` edge behind the reset's
synchronizer. Its readies also follow that synchronizer, so they fall on the
second edge, one edge ahead of the slave's reset.

The fabric's AXI interconnect must be reset with ``core_rst_n``. A core reset
cuts every burst in progress, and the interconnect must drop them together
with any B or R response still owed, because the allocator keeps no record of
them. BREADY and RREADY come from flops that are set only once every slice
has left reset and cleared its headers, so no response is taken before the
slices can use it.

Every clock-gate enable of a control register includes the synchronous
reset, so gated control registers are cleared too. Data registers have no
reset (see `Registers`_). The writer port's clock gates are enabled from the port's
own load decision rather than from ``wr_valid``, because a gate driving 302
registers is clocked well ahead of them and the pin's valid arrived too late
(run 12). Every slice takes the synchronized reset straight from the
synchronizer and registers it once inside, so the slices and the top's units
enter and leave reset on the same edge, apart from the configuration
registers (two edges later) and the readiness logic of the clock controller
(one edge earlier). Every ready still waits for the clear to end in all
slices, and the readiness flop waits 4 cycles after the reset before it
reads the slices' ``clear_done``, so a value from before the reset is never
taken.

Test
====

Full scan uses ASAP7's SDFH flops, and the chains invert because those flops
have only QN. Each slice has four chains, and top chain k runs through the
top's segment k and then through the four chains of ``u_slice_k``. The top's
flops go to the segment of the nearest slice. Clock gates are
``fba_clock_gate`` wrappers with SE on ``scan_en``, on the top's data
registers other than the ready-held ones and those that load in every cycle
(see `Registers`_), on the slice's 256-bit registers, in-flight entries and
header registers, and on the configuration registers. The flow stitches the
chains by location. Only the eight reset synchronizer flops stay off the
chains.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - chains
     - length
   * - ``fba_slice``
     - 4
     - 1,159 or 1,160 flops each (4,637 with the burst queue outputs and
       the slice number, run 50)
   * - ``fba_top``
     - 8
     - 6,876 or 6,877 flops each (run 50), top segment k (2,239 or 2,240
       of the top's 17,913 scan flops) and then the four chains of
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

The message model reduces the write crossbar, the fabric lanes and the AW
and W order to a shared pool from which any burst reaches the fabric at any
time, with B responses in any order. The lane scheduler only delays bursts
and fixes their order, so what it does stays inside what the model explores,
and the results above still hold. The model holds neither the burst queue
pulse nor the slice's burst credits, which carry no ordering rule. The slice
pipeline model has no burst issue and is not affected. Neither model covers
the lane scheduler itself: one owner for each slot, whole bursts on each
lane, and the same AW and W order on each master. These rest on the
invariants listed in `Lane decisions`_, which no assertion checks yet. A
cycle model of the scheduler (two
lanes, three slices, bursts of one and two beats, and W credits that the
fabric may hold back) would check them before the RTL, and it has not been
written.

Power and IR drop
=================

The static IR drop limit of 3% per rail is split between the levels, since
their drops add: 1% (7 mV at 0.7 V) inside each slice from its M6 supply pins,
and 2% (14 mV) in the top's grid on M8 and M9. The top is fed from a bump
array on M9 that the power plan defines.

The top's grid, from the bumps down:

- Bumps: 144 for VDD and 120 for VSS on run 50's die (1,584 and 1,320 feed
  points in its bump array), on every second M9 strap of their net, 21.6 um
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
lists the variants and their estimated drops. The IR drop of the grid above,
alone and with the slice's added, is given in *grenadier-fba integration*,
section Static IR drop and power. M7 straps wider than
0.544 um break the deck's width limit on M7 (run 32).

At the top, each slice instance counts with the power of the slice's own
sign-off run, which takes the activity of the named slice in the top's
workload.

The slice's sign-off gives 57.5 mW (run 50), against an estimate of about
35 mW (25 mW for the five SRAMs at the specification's 5 mW each, and about
10 mW for cells and clock). The eight slices therefore draw about 650 mA at
0.7 V through the top's grid.

Each SRAM in the slice has a grid of its own, with M5 straps 0.216 um wide
in pairs every 1.62 um, and the logic straps are 2.7 um apart. The slice's
static drop is 0.29% on VDD and 0.42% on VSS (run 50). These figures rest on
the SRAMs' typical-only Liberty and the 5 mW rule, so they are estimates.

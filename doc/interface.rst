=================================
grenadier-fba ports and registers
=================================

grenadier-fba stores compressed frame-buffer tiles for two writers and two
readers. A writer sends a tile as a stream of 256-bit sectors, and the
allocator writes the body to the tile's slot in system memory over two AXI4
masters and then updates the tile's 32-bit header in on-chip SRAM. A reader
sends a tile index, receives the header, and then receives the body's
sectors if the header names one. Software sets the surface bases and enables
over an AXI4-Lite port.

This document gives what you see at the ports and registers of ``fba_top``.
Structure, floorplan and clocking are in *grenadier-fba plan*, and the
slice's ports are in *grenadier-fba integration*.

Format
======

A tile is 16x16 pixels at 32 bpp, which is 32 sectors of 32 bytes. The tile
index has 13 bits, and surface s (0 to 3) has a 40-bit base whose bits [9:0]
are zero. The body of tile t in surface s occupies the first n sectors of its
slot at base[s] + t x 1024, and sector k is at slot + 32 k. The headers are
indexed by the tile index alone, so the four surfaces share 8,192 headers and
software gives each surface its own range of tile indices.

.. list-table:: Header
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [31:30]
     - mode (0 clear, 1 compressed, 2 solid, 3 never written)
   * - [29:24]
     - zero
   * - [23:0]
     - sector count n (1 to 32) in [5:0] with [23:6] zero when compressed,
       the 24-bit colour when solid, and zero when clear

Every header is clear after a core reset. A clear or solid tile has no body.

.. list-table:: Where tile t lives
   :header-rows: 1
   :widths: 30 70

   * - bits of t
     - use
   * - [2:0]
     - slice
   * - [12:5]
     - header SRAM word in that slice
   * - [4:3]
     - lane within the word (tiles t, t+8, t+16 and t+24 share a word)

Clocks and resets
=================

.. list-table:: Clock, reset and test ports
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - use
   * - ``core_clk``
     - in
     - 1
     - 1.1 GHz, every port except ``cfg_*``
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, asynchronous assert, active low
   * - ``lite_rst_n``
     - in
     - 1
     - AXI4-Lite slave reset, asynchronous assert, active low
   * - ``lite_clk_out``
     - out
     - 1
     - clock of the ``cfg_*`` port
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - scan capture, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains

``lite_clk_out`` rises with every second rising edge of ``core_clk`` and is
high for half a core period (25% duty, 550 MHz). Every ``cfg_*`` signal is
sampled and launched on its rising edge. It keeps this rate through every
reset, of either domain alone or of both at once, and runs at the core rate
only while ``scan_en`` is high. Which core edges it rises with after
power-up is not defined.

``core_clk`` must run while either reset is asserted, and each reset must be
held low for at least 4 cycles of ``core_clk``. A reset may be asserted in any
cycle. The render back-ends, the display engine and the fabric must be reset
with ``core_rst_n``, and the AXI4-Lite master with ``lite_rst_n``.

Writer ports
============

The two writer ports are alike (N = 0, 1). A transfer takes place on a rising
edge of ``core_clk`` when ``wrN_valid`` and ``wrN_ready`` are both high.
The valid may fall before the beat is taken. Only what is offered on an edge
with the ready high is taken.

.. list-table:: Writer port N
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - use
   * - ``wrN_valid``
     - in
     - 1
     - a beat is offered
   * - ``wrN_ready``
     - out
     - 1
     - the beat is taken (driven from a flop)
   * - ``wrN_data``
     - in
     - 256
     - sector data, written to memory unchanged
   * - ``wrN_tile``
     - in
     - 13
     - tile index
   * - ``wrN_surface``
     - in
     - 2
     - surface
   * - ``wrN_sector``
     - in
     - 5
     - sector number of this beat
   * - ``wrN_solid``
     - in
     - 1
     - the tile is solid (first beat only)
   * - ``wrN_color``
     - in
     - 24
     - solid colour (first beat of a solid tile only)
   * - ``wrN_last``
     - in
     - 1
     - last beat of the tile

Every beat carries the full descriptor, but only the first beat's tile,
surface, solid and colour are used. A tile is sent as follows.

* The first beat has sector 0, and every further beat has the previous
  sector plus 1. ``wrN_last`` ends the tile, so a body has 1 to 32 beats.
* A compressed tile of n beats writes sectors 0 to n-1 of its slot and then
  the header compressed(n).
* A solid tile is one beat with ``wrN_solid`` = 1, ``wrN_last`` = 1 and
  sector 0. Its data is ignored, it causes no fabric traffic, and its header
  solid(colour) is written in order with the other writes to that tile.
* A beat that breaks the sector sequence is a sector error. That is a first
  beat whose sector is not 0, a later beat whose sector is not the previous
  plus 1, a beat with sector 31 and ``wrN_last`` = 0, and a solid first beat
  with ``wrN_last`` = 0. The beat and the rest of its tile up to and including
  ``wrN_last`` are dropped, the partial tile is abandoned with its header
  unchanged, and the writer's sector error bit is set in ``ERROR``. Lookups
  that waited for the abandoned tile return the unchanged header.
* A tile to a disabled surface is taken at the normal rate and dropped whole,
  its header is unchanged, and ``ERROR`` bit 0 is set.
* The sector check comes before the surface check. A first beat whose
  sector is not 0 is a sector error even on a disabled surface, and it sets
  only the writer's sector error bit. Beats of a tile that is already being
  dropped are not checked.

A writer can send one beat a cycle. Both writers keep that rate for
raster-order one-sector and solid tiles while they use different slices and
write responses return within 80 cycles. With mixed tile sizes some
sequences of both writers can take the rate below one beat a cycle (two are
given in *grenadier-fba plan*, section Entry lifetime).

Reader ports
============

The two reader ports are alike (N = 0, 1). Each has three valid/ready
channels on ``core_clk``. The valid may fall before the lookup is taken. Only
what is offered on an edge with the ready high is taken.

.. list-table:: Reader port N
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - use
   * - ``rdN_req_valid``
     - in
     - 1
     - a lookup is offered
   * - ``rdN_req_ready``
     - out
     - 1
     - the lookup is taken (driven from a flop)
   * - ``rdN_req_tile``
     - in
     - 13
     - tile index
   * - ``rdN_req_surface``
     - in
     - 2
     - surface, which gives the slot of the body
   * - ``rdN_hdr_valid``
     - out
     - 1
     - a header is offered
   * - ``rdN_hdr_ready``
     - in
     - 1
     - the header is taken
   * - ``rdN_hdr``
     - out
     - 32
     - header of the tile
   * - ``rdN_hdr_error``
     - out
     - 1
     - the surface is disabled (``rdN_hdr`` is 0 and no sectors follow)
   * - ``rdN_sec_valid``
     - out
     - 1
     - a sector is offered
   * - ``rdN_sec_ready``
     - in
     - 1
     - the sector is taken
   * - ``rdN_sec_data``
     - out
     - 256
     - sector data as received from memory
   * - ``rdN_sec_last``
     - out
     - 1
     - last sector of the body
   * - ``rdN_sec_error``
     - out
     - 1
     - the fabric reported an error on this beat or an earlier beat of the
       same body

Every lookup gets exactly one header, in request order. A compressed header
with count n is followed by exactly n sectors of that tile's slot in the
request's surface, with ``rdN_sec_last`` on the nth. A clear or solid header,
and every header with ``rdN_hdr_error`` = 1, has no sectors. Bodies come in
request order. The header of a lookup is offered before the first sector of
its body, and you may take the sectors before you take that header.

A reader can send one lookup a cycle. Both readers keep that rate in raster
order on different slices. A reader that stays in one slice (a tile stride
that is a multiple of 8) keeps it only while no write commits in that slice.

Reader condition
----------------

The reader must take sectors without waiting for the header of a later
lookup. ``rdN_sec_ready`` may go low, but it must never depend on a header
that has not been offered yet. A write to a tile waits while a body of that
tile is being read, and a later lookup can wait for that write, so a reader
that holds its sectors until a later header arrives can stop both ports for
good. Holding ``rdN_hdr_ready`` low is allowed. It stalls that reader, and a
write of a tile that the reader looked up after the header it holds also
waits at its slice until that tile's body has been read (rule 3), with the
tiles queued behind it at that slice.

AXI4 masters
============

The two masters are alike (M = 0, 1) and run on ``core_clk``. The allocator
never uses exclusive, locked or narrow transfers, and the ports for AXI
signals it would drive as constants (cache, prot, qos, lock) are absent.

.. list-table:: Master M
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - use
   * - ``mM_axi_awvalid``, ``mM_axi_awready``
     - out, in
     - 1
     - write address handshake
   * - ``mM_axi_awaddr``
     - out
     - 40
     - slot address of the tile
   * - ``mM_axi_awlen``
     - out
     - 8
     - n - 1 (0 to 31)
   * - ``mM_axi_awsize``
     - out
     - 3
     - 5 (32 bytes)
   * - ``mM_axi_awburst``
     - out
     - 2
     - 1 (INCR)
   * - ``mM_axi_awid``
     - out
     - 8
     - {slice[2:0], entry[4:0]}
   * - ``mM_axi_wvalid``, ``mM_axi_wready``
     - out, in
     - 1
     - write data handshake
   * - ``mM_axi_wdata``
     - out
     - 256
     - sector data
   * - ``mM_axi_wstrb``
     - out
     - 32
     - all ones
   * - ``mM_axi_wlast``
     - out
     - 1
     - last beat of the burst
   * - ``mM_axi_bvalid``, ``mM_axi_bready``
     - in, out
     - 1
     - write response handshake
   * - ``mM_axi_bid``
     - in
     - 8
     - ID of the burst
   * - ``mM_axi_bresp``
     - in
     - 2
     - OKAY, or an error
   * - ``mM_axi_arvalid``, ``mM_axi_arready``
     - out, in
     - 1
     - read address handshake
   * - ``mM_axi_araddr``
     - out
     - 40
     - slot address of the tile
   * - ``mM_axi_arlen``
     - out
     - 8
     - n - 1 from the header's count
   * - ``mM_axi_arsize``
     - out
     - 3
     - 5 (32 bytes)
   * - ``mM_axi_arburst``
     - out
     - 2
     - 1 (INCR)
   * - ``mM_axi_arid``
     - out
     - 8
     - always 0
   * - ``mM_axi_rvalid``, ``mM_axi_rready``
     - in, out
     - 1
     - read data handshake
   * - ``mM_axi_rdata``
     - in
     - 256
     - sector data
   * - ``mM_axi_rresp``
     - in
     - 2
     - OKAY, or an error
   * - ``mM_axi_rlast``
     - in
     - 1
     - last beat
   * - ``mM_axi_rid``
     - in
     - 8
     - must be 0

Every burst is one tile's body, so it starts on a 1 KiB boundary and never
crosses a 4 KiB boundary. Write bursts of any slice may use either master,
and which one carries a given burst is free. Each master's W beats follow its
AW order in whole bursts, never interleaved. ``mM_axi_wvalid`` waits neither
for ``mM_axi_awvalid`` nor for ``mM_axi_awready``, so the W beats of a burst
can reach the port before its AW is taken, and AW requests can also run
ahead of their W beats. B responses may return in any order, because the ID
names the slice and the in-flight entry. One master can have all 256 write
IDs outstanding.

Reader r issues its reads on master r only, in request order, all with ARID
0, so its R data returns in order. A master has at most 87 reads
outstanding, the depth of the reader's read-done queue. Master M carries
``rdM`` reads only.

``mM_axi_bready`` and ``mM_axi_rready`` are low from a core reset until the
header clear has ended in every slice (see `Resets in mid-traffic`_). After
that ``mM_axi_bready`` stays high, and ``mM_axi_rready`` falls only while the
sector port stalls, and it is high again in the cycle after the sector port
takes a sector.

The allocator expects every B and R response to answer a request that it
issued since the last core reset, with ``rid`` 0 and ``rlast`` on the beat
that ``arlen`` gives. Any other response is outside this specification.

Configuration port
==================

The configuration port is an AXI4-Lite slave on ``lite_clk_out``, with 12-bit
byte addresses and 32-bit data.

.. list-table:: Configuration port
   :header-rows: 1
   :widths: 38 8 8 46

   * - port
     - dir
     - width
     - use
   * - ``cfg_awvalid``, ``cfg_awready``
     - in, out
     - 1
     - write address handshake
   * - ``cfg_awaddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``cfg_wvalid``, ``cfg_wready``
     - in, out
     - 1
     - write data handshake
   * - ``cfg_wdata``
     - in
     - 32
     - data
   * - ``cfg_wstrb``
     - in
     - 4
     - byte enables
   * - ``cfg_bvalid``, ``cfg_bready``
     - out, in
     - 1
     - write response handshake
   * - ``cfg_bresp``
     - out
     - 2
     - always OKAY
   * - ``cfg_arvalid``, ``cfg_arready``
     - in, out
     - 1
     - read address handshake
   * - ``cfg_araddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``cfg_rvalid``, ``cfg_rready``
     - out, in
     - 1
     - read data handshake
   * - ``cfg_rdata``
     - out
     - 32
     - data
   * - ``cfg_rresp``
     - out
     - 2
     - always OKAY

The slave takes the write address and the write data in either order and
writes the register on the next rising edge of ``lite_clk_out`` after it has
both, the edge on which ``cfg_bvalid`` rises. It can take the address and
data of the next write while that B response waits, but writes the register
only once the B response has been taken. It takes no new read until the R
response of the last one has been taken. A read returns the register with
every write whose ``cfg_bvalid`` rose on or before the edge that took the
read address, and without any write answered later, so a read taken in the
same cycle as a write returns the value from before that write. A byte whose
``cfg_wstrb`` bit is 0 is left unchanged. Reads of unmapped addresses
return 0, and writes to them are
ignored.

A write to a ``SURFACE_*`` register is in use at every slice 6 cycles of
``core_clk`` after ``cfg_bvalid`` rises (see `Where requests meet`_).

Registers
---------

Every register is reset by ``core_rst_n`` and is not touched by
``lite_rst_n``. s is the surface, 0 to 3.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 26 10 16 30

   * - offset
     - name
     - access
     - reset value
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x46424131
     - constant
   * - 0x004
     - ``STATUS``
     - RO
     - 0x00000006
     - clear and drain state
   * - 0x008
     - ``ERROR``
     - RW1C
     - 0x00000000
     - sticky error bits
   * - 0x100 + 0x10 s
     - ``SURFACE_BASE_LO(s)``
     - RW
     - 0x00000000
     - base[31:10]
   * - 0x104 + 0x10 s
     - ``SURFACE_BASE_HI(s)``
     - RW
     - 0x00000000
     - base[39:32]
   * - 0x108 + 0x10 s
     - ``SURFACE_ENABLE(s)``
     - RW
     - 0x00000000
     - enable

.. list-table:: STATUS
   :header-rows: 1
   :widths: 15 85

   * - bit
     - meaning when 1
   * - 0
     - the header clear after core reset has ended in every slice
   * - 1
     - writer 0 drained, so every tile whose first beat was taken at ``wr0``
       has had its first beat taken by its slice
   * - 2
     - writer 1 drained, the same for ``wr1``
   * - [31:3]
     - zero

.. list-table:: ERROR (write 1 to clear a bit)
   :header-rows: 1
   :widths: 15 85

   * - bit
     - set by
   * - 0
     - a tile written to a disabled surface
   * - 1
     - a lookup of a disabled surface
   * - 2
     - a sector error on writer 0
   * - 3
     - a sector error on writer 1
   * - 4
     - a B response other than OKAY
   * - 5
     - an R response other than OKAY
   * - [31:6]
     - zero

If a bit is set by an event in the same cycle as a write clears it, the bit
stays set.

.. list-table:: Surface registers
   :header-rows: 1
   :widths: 28 18 54

   * - register
     - bits
     - content
   * - ``SURFACE_BASE_LO(s)``
     - [31:10]
     - base[31:10]
   * -
     - [9:0]
     - read as 0
   * - ``SURFACE_BASE_HI(s)``
     - [7:0]
     - base[39:32]
   * -
     - [31:8]
     - read as 0
   * - ``SURFACE_ENABLE(s)``
     - [0]
     - 1 enables surface s
   * -
     - [31:1]
     - read as 0

Ordering
========

These rules hold between the ports.

1. Writes to one tile take effect in the order in which the tile's slice
   takes their first beats. For one writer this is the port order.
2. A header changes only after every sector of its body has an OKAY write
   response, or at once for a solid tile, and always after the earlier
   writes to that tile.
3. A body is never overwritten while a reader fetches it. The first beat of
   a write waits at its slice until every body read of that tile has ended.
   A lookup that was already in the slice's lookup queue when the beat began
   to wait, and is matched meanwhile, returns the old header and body. A
   lookup of that tile that enters the queue later is held for the write and
   returns its header (or a later one), so the wait is bounded.
4. Each reader receives headers and bodies in its own request order.
5. A lookup of a tile whose write has been taken by the slice waits for that
   write's header and returns it (or a later one). No lookup of any other
   tile waits for that write.
6. A lookup also waits while all 16 read list entries of its reader in that
   slice are in use. An entry is held from a lookup's match until its body
   has arrived, or until its header shows no body. Every held entry belongs
   to an earlier request of the same reader, so the wait ends once the
   reader takes its sectors (see `Reader condition`_).

Stale-lookup window
-------------------

Whether a lookup sees a write is decided in the slice. A lookup returns the
new header if, in its match cycle, the slice has taken the write's first beat
or holds that beat at its ingress waiting for an entry or for an earlier
write of the tile, or if the lookup entered the slice's lookup queue while
that beat waited at the ingress. It returns the old header if the first beat
has not yet reached the slice, or if the lookup was queued before the beat
began to wait and the beat waits only for a body read of the tile (rule 3).

From the ports, count cycles from the cycle in which the first beat is taken
at ``wrN`` (cycle 0). Let S be that beat's cycle of acceptance by its slice.
A lookup is matched 3 cycles after it is taken at ``rdN_req`` when nothing
holds it.

.. list-table:: Lookup of tile T and a write of T (design targets)
   :header-rows: 1
   :widths: 45 55

   * - lookup taken at its port in cycle L
     - header returned
   * - L >= S - 3
     - the new header or a later one
   * - L < S - 3, including lookups taken before the write
     - the old or the new header (order free)

Without back-pressure, S is 2 in columns 1 and 2, whose column stages take
the beat straight from the writer port register into the slice's ingress,
and 3 in columns 0 and 3, which register the beat beside their slices. A
lookup taken one cycle before the first beat (columns 1 and 2) or in the
same cycle (columns 0 and 3), or in any later cycle, therefore sees the
write, and one taken earlier may not.
Every cycle that the beat waits (for credits, for the other writer's tile,
behind earlier beats, for an entry, for an earlier write of T or for a body
read of T) adds one to S. While it waits at the ingress for an entry or an
earlier write of T, lookups already see the write, so those cycles only
widen the range in which the outcome is free. The ``ordering`` run of run
12's bench check finds S at most 3 in slices 0, 3 and 7 and at most 2 in
slice 5.

To hand a surface from a writer to a reader, let writer N send the last beat
of its last tile and then read ``STATUS`` until writer N drained is 1. Every
tile that the writer sent before that read was accepted has then been taken
by its slice, and every lookup taken after the read data returns sees it.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - two tiles of one writer to one tile index
     - they commit in port order, and the second header remains
   * - two writers on one tile
     - the slice takes the tiles in the order in which its column stage
       passes them (round robin a tile at a time), and they commit in that
       order. Which one commits last is free. The second waits for the first
       to commit, and lookups wait for each, so a reader never fetches a body
       that does not match the header it received.
   * - one tile index in two surfaces
     - they share one header, so the later commit of either surface remains.
       Each has its own slot.
   * - a write and a lookup of one tile
     - see `Stale-lookup window`_
   * - a write and a body read of one tile
     - the write waits at its slice until the read has ended (rule 3). Its
       writer's stream stalls once the slice's 4 ingress credits are used.
   * - two lookups of one tile
     - each returns the header as of its own match cycle. Neither waits for
       the other.
   * - both readers' lookups in one slice in one cycle
     - the SRAM port serves one a cycle, alternating. Each reader keeps its
       own order, and the order between readers is free.
   * - a lookup and a commit on the SRAM port
     - within a cycle the port serves a commit write first, then a commit that
       has waited 2 cycles, then the lookup, then any other commit. Behind
       four commits that two double B responses queue in two cycles, a
       lookup can wait up to 6 cycles (latency 13 cycles instead of 7)
   * - two commits to one header word (tiles t and t + 8)
     - both take effect (each changes only its lane), and the order is free
   * - two B responses for one slice in one cycle
     - both are taken. A completed header that finds the commit queue full
       stays in its in-flight entry, where lookups still see it, until the
       queue takes it. No header is lost, and the commit order is free.
   * - B responses out of order
     - each completes the entry that its ID names
   * - write bursts of several slices
     - each master carries whole bursts in AW order. Which master and which
       burst goes first are free.
   * - two write bursts of one slice
     - they start in the order in which the slice completed their bodies,
       on either master, and both can be in flight at once. Their B
       responses may return in any order.
   * - a surface register write during traffic
     - a write tile takes its base and enable when its first beat is taken
       by its slice. A lookup takes the enable in its match cycle and its
       body address when its header is answered. The new value reaches
       the slices through one register per column and the slice's input
       register, so it is in use everywhere 6 cycles of ``core_clk`` after
       ``cfg_bvalid`` rises. Tiles and lookups that do so later use the new
       value, those before the write use the old value, and those in
       between may use either.
   * - an ``ERROR`` clear and a new error in one cycle
     - the bit stays set
   * - an AXI4-Lite write and read in one cycle
     - the read returns the value from before the write (see
       `Configuration port`_)

Errors
======

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - cause
     - outcome at the ports
     - ``ERROR`` bit
   * - tile to a disabled surface
     - taken at the normal rate and dropped whole, header unchanged, no
       fabric traffic
     - 0
   * - lookup of a disabled surface
     - header 0 with ``rdN_hdr_error`` = 1 in request order, no sectors
     - 1
   * - sector error on writer N
     - the tile is dropped to its ``wrN_last``, header unchanged
     - 2 + N
   * - B response other than OKAY
     - the tile is committed as clear, because its old body may be partly
       overwritten
     - 4
   * - R response other than OKAY
     - ``rdN_sec_error`` = 1 from that beat to ``rdN_sec_last``, data passed
       as received, the body ends normally
     - 5

Resets in mid-traffic
=====================

Every writer, reader and configuration ready output, ``mM_axi_bready`` and
``mM_axi_rready`` stay low from a core reset until the header clear has
ended in every slice, and the configuration readies also stay low during a
lite reset. The ready outputs on ``core_clk`` (``wrN_ready``,
``rdN_req_ready``, ``mM_axi_bready`` and ``mM_axi_rready``) are low from the
third rising edge of ``core_clk`` after ``core_rst_n`` falls, one edge before
the logic behind them takes its reset on the fourth. The valid outputs on
``core_clk`` are low from the fourth edge, since the synchronized reset
passes one distribution register beside each unit. The ``cfg_*`` readies are
low from the second rising edge of ``lite_clk_out`` after ``lite_rst_n``
falls, one ``lite_clk_out`` edge before the AXI4-Lite slave takes its reset,
and the other ``cfg_*`` outputs from the third. After ``core_rst_n`` falls,
the ``cfg_*`` readies are low from the first ``lite_clk_out`` edge after the
second rising edge of ``core_clk`` (the third or fourth of ``core_clk``,
depending on the phase of ``lite_clk_out``).

No port takes a transfer on an edge at which the logic behind it takes its
reset. A ready that was high when ``core_rst_n`` falls stays high until the
third rising edge of ``core_clk``, so a writer, reader or fabric port can
complete a transfer on each of the first three edges. Every such transfer is
lost with the reset: a beat or lookup taken then is never written or
answered, and a B response taken then completes no tile. An R beat taken on
the first or second edge can still be offered at the sector port before the
fourth edge, and any later one is dropped.

The configuration registers enter reset on the sixth rising edge of
``core_clk`` after ``core_rst_n`` falls, two edges after the other core
registers. The ``cfg_*`` readies fall on a rising edge of ``lite_clk_out``
at or before that edge, so the slave never takes a transfer while the
registers behind it are in reset. A write that the slave took before its
readies fell but has not yet applied is answered with OKAY and dropped. This
holds also when the slave took only the address or only the data before its
readies fell. A read that it still holds returns the register's value from before the
reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - lost
     - continues
   * - ``core_rst_n`` alone
     - every tile in flight and every lookup, every header (all become
       clear), every register (surfaces disabled, ``ERROR`` 0), every AXI
       burst in progress
     - the AXI4-Lite slave, which takes no transfer until the header clear
       has ended. A transfer that it took before the reset gets its OKAY
       response, but a write is dropped. ``lite_clk_out`` keeps running at
       550 MHz.
   * - ``lite_rst_n`` alone
     - the AXI4-Lite transfer in progress. A register write takes effect if
       the slave has taken both its address and data by the first rising
       edge of ``lite_clk_out`` after ``lite_rst_n`` falls, and is lost
       otherwise.
     - every register, and all writer, reader and fabric traffic.
       ``lite_clk_out`` keeps running at 550 MHz.
   * - both at once
     - as for each alone
     - ``lite_clk_out`` keeps running at 550 MHz

After a core reset every surface is disabled, so software must write the
surface registers again before tiles are stored. A writer that resumes a
tile in mid-body after a core reset has that tile dropped as a sector error
(its first beat is not sector 0).

After each reset ends, a port takes a transfer in the first cycle in which
its ready is high. The ``core_reset``, ``lite_reset`` and ``resumed_tile``
runs check this with an access in that first cycle.

Design targets
==============

The bench prints each figure on a FIGURE line. The measured column gives
the sign-off command's bench check in the top's whole sign-off of run 50,
in which all twelve runs passed, and the write-rate targets of run 41, which
gave the same figures on the RTL of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 24

   * - figure
     - target
     - run
     - measured
   * - lookup latency, request port to header port, no contention
     - at most 10 cycles
     - ``latency`` (``lookup_latency_free_cycles``)
     - 7 cycles
   * - lookup latency with four commits built into the slice in two cycles
     - at most 13 cycles
     - ``latency``, second test ``lookup_behind_commits``
       (``lookup_latency_behind_commits_cycles``)
     - 13 cycles
   * - lookup latency with commits in the workload
     - at most 13 cycles; ``latency`` and ``workload`` fail above 10
     - ``latency``, ``workload`` (``lookup_latency_cycles``)
     - 9 cycles
   * - lookups taken at ``rdN_req`` whose header has not yet been taken at
       ``rdN_hdr``, with ``rdN_hdr_ready`` held low
     - at most 20
     - ``latency`` (``lookups_taken_header_held``)
     - 20
   * - write rate, one sector a cycle per writer
     - 100% (``write_rate_pct``)
     - ``workload``
     - 100% for one-sector, solid and mixed tiles
   * - transfer rate while one ready is low one cycle in N
     - the ready's duty, no cycle lost (``ready_duty_lost_cycles``)
     - ``workload``, second test ``ready_duty``
     - exactly the duty for N = 2, 3, 5 and 8 at every ready, 0 cycles lost
   * - write rate of the C6 sequence and cases A and B, 32 entries, 80 cycles
     - 100%, a listed miss below it
     - ``make bench-mixed-cases``
     - C6 and case A 100%; case B 99% and 100% (listed miss, run 41)
   * - write rate at 16 entries with 50-cycle write responses
     - 100%, a listed miss below it
     - ``make bench-entries-16``
     - one-sector and random mixed 100%; C6 94%, case A 95%, case B 93% and
       94% (listed misses, run 41)
   * - entry loop and lane wait, worst over the slices
     - reported (``entry_loop_cycles``, ``lane_wait_cycles``)
     - ``workload``
     - 173 and 67 cycles
   * - lookup rate, one a cycle per reader
     - 100% (``lookup_rate_pct``)
     - ``workload``
     - 100%
   * - lookup rate of a reader that stays in one slice, no writes
     - 99% or more
     - ``same_slice``
     - passed
   * - S, first beat at ``wrN`` to slice acceptance, no back-pressure
     - 2 cycles in columns 1 and 2, 3 in columns 0 and 3
     - ``ordering``
     - at most 2 in slice 5, at most 3 in slices 0, 3 and 7
   * - outputs low after a reset falls
     - readies from the third rising edge of ``core_clk`` and the second of
       ``lite_clk_out``, valids from the fourth and third
     - ``core_reset``, ``lite_reset``
     - passed
   * - last edge on which a port takes a transfer after a reset falls
     - before the edge of the logic's reset (fourth of ``core_clk``, third
       of ``lite_clk_out``)
     - ``core_reset`` (every port, each reset alone and both)
     - third of ``core_clk``, second of ``lite_clk_out``
   * - B and R responses offered from the fifth edge of a core reset to
       the end of the clear
     - none taken
     - ``core_reset``
     - none taken in 11 resets
   * - ready after ``core_rst_n`` rises
     - about 270 cycles (256 of them the clear)
     - ``core_reset``
     - 264 cycles for a beat and a lookup, 271 for a ``STATUS`` read
   * - configuration ready after ``lite_rst_n`` rises
     - within 4 cycles of ``lite_clk_out``
     - ``lite_reset``
     - passed
   * - a configuration write that the slave took just before a core reset
     - dropped, with an OKAY response
     - ``core_reset`` (``lite_write_across_core_reset``)
     - passed
   * - ``lite_clk_out`` while both resets are held
     - 550 MHz (8 rising edges in 16 cycles of ``core_clk``)
     - ``core_reset`` (both resets at once)
     - passed
   * - a resumed tile on a disabled surface sets only the sector error bit
     - ``ERROR`` = 0x4
     - ``resumed_tile``
     - 0x4

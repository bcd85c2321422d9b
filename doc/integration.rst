=========================
grenadier-fba integration
=========================

grenadier-fba is delivered as the top ``fba_top`` with eight placements of
one hardened slice, ``fba_slice``. You integrate ``fba_top`` as a block with
the ports and behaviour given in *grenadier-fba ports and registers*. This
document covers what the top expects of its surroundings and the slice's own
ports, which the top and its timing model use.

Integrating the top
===================

* Drive ``core_clk`` at 1.1 GHz into the southwest corner pin. It must run
  while either reset is asserted.
* Clock the AXI4-Lite master from ``lite_clk_out`` (rising edges only, 25%
  duty) and reset it with ``lite_rst_n``. The clock runs at 550 MHz through
  every reset.
* Reset the render back-ends, the display engine and the fabric with
  ``core_rst_n``. The fabric's interconnect must drop every burst in
  progress and every B or R response still owed, because the allocator
  keeps no record of them across the reset.
* Hold ``scan_en`` and ``test_mode`` at 0 in functional use.
* Keep ``rdN_sec_ready`` independent of headers that have not been offered
  yet (*grenadier-fba ports and registers*, section Reader condition).
* After a core reset, write the surface registers before any tile is sent.
  The AXI4-Lite slave takes no transfer while the core is in reset or the
  header clear runs. A write that it took just before the reset gets its
  OKAY response but is dropped, so issue it again after the reset.

The port edges, pin layers and I/O delays are in *grenadier-fba plan*,
sections Pins and Port timing.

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
     - four scan chains of 1,156 or 1,157 flops, stitched by the flow (tied
       low in RTL and false-pathed in mode func)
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
and the slice sends no beat without a credit. The lane scheduler gives the
credits of one burst only after that burst's ``bo_queued`` pulse, and it
keeps the lengths of the pulses in order, so the slice's bursts leave in the
order of their pulses (*grenadier-fba plan*, section Fabric crossbar).

Hand-off views
==============

The slice is handed to the top as its LEF abstract, its Liberty timing model
and its GDS, and the top as its GDS, netlist, LEF, Liberty, SPEF and SDC. The
slice's timing model carries its internal clock latency, which the top's
clock tree balances against (the ``max_clock_tree_path`` arc). The flow
writes the slice's LEF and its slow, typical and fast Liberty from the
routed slice, together with its GDS and SPEF (run 10). The LEF's
obstruction on M3 to M6 ends below the pins, and the flow fails if it
covers a signal pin on its own layer (run 12). The top was routed and
finished on the former top architecture (run 35). The revised RTL has not
been through layout, so neither level has hand-off views of it yet, and the
slice must be closed again for its nine new pins.

Top RTL for timing on global-route wires
========================================

The top's global route on the RTL of commit ``1093a7e`` (top RTL digest ``a1e471035698``) missed the
0.909 ns clock at the slow corner by 73.2 ps. Four kinds of path were long. This run shortens them in
the RTL of the write crossbar, the fabric crossbar's column stage and the reader port, and routes the
top again with ``make top-global-route``. Both runs used the slice abstract that was current in the
build (slice RTL unchanged), kept by ``make -o``, and a copy of ``constraints/fba_top.func.sdc`` with
two lines changed (see `What was not checked`_).

Paths before
------------

::

  u_writer_port_1.main_beat[36] -> u_slice_7/wb_tile[0]                  -73.2 ps
  u_fabric_xbar.g_column[2].u_stage.skid_valid[1]
    -> g_column[1].u_stage.g_lane[1].main_register[169]                  -60.0 ps
  u_slice_1 (bo_*) -> g_column[1].u_stage.g_lane[1].main_register[163]   -56.5 ps
  u_reader_port_1.order_read[0] -> u_reader_port_1.answer_valid          -40.0 ps
  m0_axi_araddr[27] (output)                                             -40.2 ps

The write crossbar fed every slice straight from the writer port registers at the spine centre, so
a beat for ``u_slice_3`` or ``u_slice_7`` crossed two columns and the writer select in the cycle. In
the fabric column stage a slice's burst output reached the lane registers through the bypass, and
the credit counts through a 5-bit compare, a subtraction and three full adders. The column stage
also looked up the head entry through the queue's index table in every path from its queue head.
The reader port found its head slice through the 16-entry order queue before the header select.

Changes
-------

* Write crossbar: columns 0 and 3 register the chosen beat beside their slices (a 300-bit register
  per slice behind a clock gate). Columns 1 and 2 lie next to the writer ports and stay direct. The
  credit is spent when the beat is chosen, so the register needs no ready. The register adds one
  cycle to the ingress credit loop of the outer slices (choice, column register, slice input
  register, pop, ``wb_credit``, count: 4 cycles), which the 4 credits cover at one beat a cycle.
* Fabric column stage: every arriving beat enters the buffer, and the lane takes it from there, so
  no lane or credit decision waits for a slice output. A burst that is granted or fully credited may
  start with one beat in the buffer when a beat arrived in the last cycle. The need and spare credit
  tests compare ``bo_len`` with the registered count, and the next counts are chosen from values
  formed before the credits. The head entry index of each row is a register.
* Reader port: the head slice is a register, loaded from the order queue one cycle ahead, or from
  the request when the queue empties in the same cycle.

Paths after
-----------

::

  u_fabric_xbar.g_column[0].u_stage.main_valid[0]
    -> g_column[1].u_stage.g_lane[0].main_register[125]                  -70.7 ps
  u_writer_port_1.main_beat[202] (synchronous reset from the synchronizer) -19.8 ps
  m0_axi_arlen[0] (output)                                               -18.5 ps
  g_column[0].u_stage.main_valid[0] -> g_column[1].u_stage.queue_lasts[5]  -7.0 ps

The worst endpoint of each kind that this run aimed at now meets:

========================================================  ===========  ==========
Path                                                      Before (ps)  After (ps)
========================================================  ===========  ==========
writer port to a slice's ``wb_*``                         -73.2        +37.4
slice ``bo_*`` to any top flop                            -56.5        +15.4
column stage to ``reserved``                              +8.2         +46.8
column stage to ``queue_lasts``                           +11.3        -7.0
reader port to ``hdr``                                    +9.6         +49.1
reader port, any flop                                     -40.0        +44.6
========================================================  ===========  ==========

The remaining worst path is the through traffic of the fabric crossbar. Column 0's lane valid
decides column 1's source for its lane register: 14 cells of choice logic to 432 ps, a select tree
of 300 loads to 568 ps, and then about 200 ps of wire and buffers from the data multiplexer to the
lane register. The same path was -60.0 ps before. It needs the through beat registered at the
column before the choice, or the lane choice made from registered state, with a two-entry skid so
that the ready still crosses one stage.

Figures
-------

=============================  ==============  ==============
Top                            Before          After
=============================  ==============  ==============
placed worst slack             +46.4 ps        +39.2 ps
global route WNS               -73.2 ps        -70.7 ps
global route TNS               -3,423.5 ps     -1,821.4 ps
hold (ideal clocks)            +7.9 ps         +7.9 ps
gcell edges over capacity      0               0
synthesis cells, flops         82,004, 24,198  82,051, 25,440
placed standard cells          108,639         106,769
cell area                      17,691.0 um2    17,864.8 um2
SLVT share                     5.8%            4.8%
=============================  ==============  ==============

The 1,242 added flops are the four column registers of the write crossbar.

The testbench (``signoff run signoff/fba_top.toml --only lock,design,bench``) passes all 15 runs on
the new RTL. ``write_rate_pct`` fell from 95 to 92: the one-sector phases stay at 100%, and the mixed
size phase fell from 95% and 96% to 92% and 93% for the two writers. The same testbench with the
write crossbar's column registers turned off also gave 92, so the loss comes from the fabric column
stage. A beat now stays a cycle in the buffer, where it counts against the next first beat's credit
(``queue_count`` below 2) and against the start of a burst, and this is still to be recovered. Lookup
rate stays at 100% and the lookup latency at 9 cycles with commits (7 without contention, as the
lookup path is unchanged).

What was not checked
--------------------

The top's scan stitch stage fails at this commit on the unchanged flow: the slice abstract in the
build predates the slice's scan stitching and has no arc to ``scan_out``, so the top's
``scan_out[*]`` are unconstrained endpoints after stitching (the functional constraints also cut
them with a false path). Both runs here therefore read a copy of the functional constraints that
replaces that false path by a 5-cycle multicycle path and sets an input delay of 0 on the slices'
``scan_out`` pins. No repair ran on the routed wires, and no equivalence check or netlist simulation
was made of this RTL.

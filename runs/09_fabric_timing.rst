Fabric column stage on global-route wires
=========================================

The top's global route on commit ``f147274`` (top RTL digest ``a0580e1923c7``) missed the 0.909 ns
clock at the slow corner by 81.3 ps, and every one of the 60 worst endpoints was a lane register
of the fabric crossbar's column 1. This run reworks the column stage
(``rtl/fba_fabric_lane_stage.sv``) and routes the top again with ``make top-place`` and
``make top-global-route`` (8 threads). Both runs used the slice abstract that was current in the
build, kept by ``make -o``, and the same copy of the functional constraints as run 07 (see
`What was not checked`_). The paths were listed with ``report_checks`` on a second global route
of each placement.

Paths before
------------

::

  u_slice_1 (bo_*) -> g_column[1].u_stage.g_lane[1].main_register[236]      -81.3 ps
  g_column[1].u_stage.busy[0] -> g_column[1].u_stage.g_lane[1].main_register[236]  -58.0 ps

The slice's beat reached the lane register through the bypass, and ``bo_valid`` also fed the
choice of the next local burst, whose row and lane select each drive about 300 multiplexer
inputs. The second path is the lane choice itself: 10 cells of choice logic to 357 ps, a select
tree to 565 ps, then about 270 ps of multiplexer and wire to the lane register. The through valid
from the west and the ready from the east fed the same choice.

Changes
-------

* The selects of the lane and row multiplexers come from registers. A lane's choice is formed
  for each of the four values of the two through valids and the valids pick one, so the late
  valid passes two cells before the select tree. The ready from the east gates only the move,
  not the choice.
* The slice beat still passes straight to the lane when its row holds nothing, which keeps a
  granted burst at 5 reserved entries, but the bypass is selected by the row's queue count alone.
  The slice valid gates only the move and the buffer write.
* A burst starts with two beats at hand, where the second is counted in the cycle that its credit
  was given for (a 4-bit shift of each slice's credits), instead of from ``bo_valid``.
* The head entry index of each row is a register. The need and spare credit tests compare
  ``bo_len`` with the registered count, as in run 07. The tests "a whole burst is buffered",
  "two beats are buffered" and "the burst is fully credited" are registers formed from the next
  counts, so the choice of the start row is three cells deep.
* Row 0 writes the lowest free entry and row 1 the highest, so an entry's row select needs no
  lane decision.

Paths after
-----------

::

  u_clock_ctrl.u_core_reset_sync.delay[1] -> u_writer_port_1.main_beat[273]    -100.2 ps
  g_column[1].u_stage.queue_count[2] -> g_column[1].u_stage.busy[0]            -27.0 ps
  g_column[0].u_stage.queue_count[0] -> g_column[0].u_stage.g_lane[1].main_register[277]  -24.9 ps

The fabric paths are 54 ps better but still fail. Both remaining paths run from the queue
counts through the start row (about 8 cells to 300 ps), its select tree (200 ps), the row
multiplexer and about 250 ps of wire to the lane register. The start row must therefore be a
register, loaded from the next-cycle tests, before the crossbar meets timing. The worst path of
the run is now the synchronous reset to the writer port's register, outside the crossbar (run 07
gave -19.8 ps there). An intermediate version without the registered tests gave -60.4 ps from
``left`` through the start row to a lane register, and +28.1 ps on the slice ``bo_*`` paths.

========================================================  ===========  ==========
Path                                                      Before (ps)  After (ps)
========================================================  ===========  ==========
slice ``bo_*`` to a column stage                          -81.3        not listed
column stage to its own lane register or lane state       -58.0        -27.0
any path in the fabric crossbar                           -81.3        -27.0
========================================================  ===========  ==========

Write rate
----------

The testbench's workload (``signoff run signoff/fba_top.toml --only lock,design,bench``) passes
all 15 runs on a copy of commit ``f147274`` with the new stage, and ``write_rate_pct`` rose from
95 to 96:

=======================================  ==========  ==========
Phase of ``workload``                    Before      After
=======================================  ==========  ==========
A, one-sector and solid tiles            100%, 100%  100%, 100%
B, one-sector tiles with lookups         100%, 100%  100%, 100%
C, mixed sizes (writer 0, writer 1)      95%, 96%    96%, 97%
=======================================  ==========  ==========

The write-path smoke test with the real slice credit loop gave 100% for one-sector tiles and
91.8% and 92.3% for two seeds of mixed sizes (92.3% and 91.4% before). A version that chose the
lane from the through valid of the previous cycle lost 9% of the one-sector rate, because a
local one-beat burst then met a through beat in most cycles.

Figures
-------

=============================  ==============  ==============
Top                            Before          After
=============================  ==============  ==============
placed worst slack             +36.1 ps        +30.1 ps
global route WNS               -81.3 ps        -100.2 ps
global route TNS               -2,454.2 ps     -374.9 ps
hold (ideal clocks)            +8.1 ps         +8.0 ps
synthesis cells, flops         84,565, 25,408  84,677, 25,488
placed standard cells          111,239         110,030
cell area                      18,673.5 um2    18,296.1 um2
SLVT share                     5.4%            4.1%
=============================  ==============  ==============

The 80 added flops are the credit shifts, head indices and registered tests of the four stages.

What was not checked
--------------------

Both runs read the copy of the functional constraints that run 07 describes (the slice abstract
has no arc to ``scan_out``). The global route after the change reports 104 gcell edges short of
one track each, and the congestion report lists 64 places against 35 before; the map was not
examined. No repair ran on the routed wires, and no equivalence check or netlist simulation was
made of this RTL. The testbench of commit ``9ac3773`` also passes all 15 runs with
the new stage (``write_rate_pct`` 96). A testbench with uncommitted cases fails its ``core_reset``
run at a configuration register check (``SURFACE_ENABLE(2)`` reads 1 after a core reset), which
the same testbench at ``9ac3773`` passes, so that case was not traced to this stage.

Run 37: the former top with run 36's slice clock input, the top's own port reference and a 5 ps ECO margin
========================================================================================================

Run 37 is the last flow run on the former top architecture, with the flow of commits ``ace0489``
and ``cd4c82f`` on the RTL of the freeze line (the top's 83,858 synthesized cells). It was built
with ``make top-finish`` and ``make flat-timing`` on 2026-12-21 and took in what trial run 36
showed (record of run 35). Its build folder did not survive a replacement of the machine, so the
figures below are those written down from its reports while it ran, and its log lines are not
quoted.

What changed against run 35, and why
------------------------------------

- **Slice clock input without the tree's rule** (``flow/fba_slice/clock.tcl``): the slice clears
  the non-default rule on the net of its clock input port after the tree is built. Run 35's routing
  check found two M5 end-of-line markers at the clock pin of each slice but one; trial run 36,
  with this change, had none.
- **Port reference of the top itself** (``flow/finish.tcl``, ``flow/flat_timing.tcl``,
  ``flow/flat.mk``): the finish stage writes the register that the top's constraints took as the
  port delays' reference (``reports/9_finish.port_reference.txt``), and flat timing reads a copy of
  the constraints with that pin in place of the mean-arrival helper. Run 35's flat timing counted
  the port delays from a register of the whole die about 12 ps from the top's own, and its hold
  at a writer input then missed by 2.3 ps. A copy with a pin that does not exist (``u_nothing/CLK``)
  was seen to fail.
- **ECO hold margin 5 ps** (``flow/fba_top/eco.tcl``, was 15 ps), since the reference now agrees.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 35
     - run 37
   * - top setup, slow / fast (ps)
     - +42.7 / +225.9
     - +18.4 / +213.9
   * - top hold, slow / fast (ps)
     - +33.8 / +15.0
     - +22.2 / +8.1
   * - router markers
     - 4
     - 0
   * - placed standard cells
     - 142,995
     - 138,975
   * - hold buffers, tree / route / ECO
     - n.r. / n.r. / 9,271
     - 15,912 / 8,685 / 1,694
   * - flat setup, slow (ps)
     - +33.8
     - +18.4
   * - flat hold, slow / fast (ps)
     - +21.3 / +5.5
     - +21.5 / +8.1
   * - flat insertion, slow (ps)
     - 526.6
     - 484.7
   * - flat skew, slow / fast (ps)
     - 69.5 / 38.0
     - 63.7 / 35.5

SLVT was 4.3% of the top's cells, 0.7% of the slice's and 2.3% flat; the top used 34.6% of its
rows with 20,662.8 um2 of cells. The reference pin was
``u_fabric_xbar.g_column[2].u_stage.g_lane[1].main_register[143]$_SDFF_PP0_/CLK``.

Sign-off
--------

The slice's whole sign-off on run 37 gave SIGNOFF PASS (28 passed; setup +69.2 ps, hold +8.8 ps,
56.9 mW). A ``--only drc`` run of the top, with both SRAMs declared at the top with their LEF and
Liberty, found 1,011 M4.W.3 markers in its sampled windows, every one on an SRAM black box by
``make black-box-markers``, so the 'tool:' row stayed. The project's own checks passed (floorplan
checks of both levels, the scan shift simulation of the slice, 4 x 1,154 flops, and of the flat
top, 8 x 7,803 or 7,804 flops, and the four-state check).

The top's whole sign-off was started and passed lock, structure, bench, design, coverage, equiv,
rtl, placement, crossings, gatesim, grid and mutants, with size open (83,619 cells against
51,000), before the machine was replaced; it did not finish, so run 37 has no top verdict. The
revised top architecture (run 38) replaced this RTL, so the run was not repeated.

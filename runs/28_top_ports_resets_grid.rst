Top: port buffers, reset delay and the grid over the slices
============================================================

Runs 28 to 32 answer three failing items of the top's whole sign-off on the flow of run 27
(record 25): ``electrical`` (five inputs without a buffer), ``slack`` in the shift mode (removal at
the reset synchronizers' clear pins, and one hold path) and ``ir`` (3.17% on VDD against the top's
2% share). Each run has a build folder of its own (``build/run28`` to ``build/run32``) beside the
routed slice of run 27, held with ``make -o``. The RTL and the netlist are those of run 27
(``086b8fe``, digest ``cd4c86b80a08``).

What the sign-off reported
--------------------------

- ``electrical``: ``cfg_araddr[2]`` to ``[5]`` and ``cfg_wdata[25]`` meet logic directly. The flow's
  ``buffer_ports`` had given each a buffer before the tree; a later ``repair_timing`` removed them.
- ``slack``, shift mode: the reset pins are timed as inputs on the shift clock there, and their
  release reached the synchronizers' clear pins 74.9 ps (slow), 62.1 ps (typical) and 53.5 ps
  (fast) before removal allowed; ``lite_rst_n`` to ``u_clock_ctrl.lite_reset_q`` missed hold by
  6.6 ps at the fast corner. The functional constraints drop the reset pins' hold check, so the
  flow's hold repair never saw these paths.
- ``ir``: 3.17% (VDD) and 3.11% (VSS) at ``u_slice_2``, fed from one strap-wide point for each of
  the 138 bumps of each supply. The VDD and VSS bumps stood 4.5 um apart, which no bump pitch allows.

Run 28
------

A trial ECO on a copy of run 27's routed database: buffers on the five ports, six ``BUFx2`` after
each reset pin's buffer, and a route of the changed nets. It was stopped before its route ended
and left no result.

Run 29: reset delay, kept port buffers, denser M8 and M9
---------------------------------------------------------

- ``flow/cts.tcl`` inserts, where the level names them (``flow/fba_top/clock.tcl``), eight ``BUFx2``
  after the buffer of ``core_rst_n`` and of ``lite_rst_n``, marked ``dont_touch``. In this run it also
  marked every port buffer ``dont_touch``.
- M8 and M9 pairs every 10.8 um in place of 21.6; the bumps keep their count (138 a supply), on
  every second M9 strap of their net, with the VSS rows 21.6 um from the VDD rows, so that the
  nearest bump of the other supply is about 21.8 um away.

Finish: setup +5.6 ps (slow), hold +23.4 ps (slow) and +9.4 ps (fast), 4 router markers (the four
at ``conf_base[39]`` of the north slices). Flat timing in the shift mode (``make flat-timing`` with
the shift constraints, run by hand): the reset removal at the synchronizers is now +55.1 ps (slow)
and +22.3 ps (fast), from -74.9 and -53.5 ps; shift hold +21.3 ps (slow) and +8.1 ps (fast).

The static drop of this grid, estimated with the router's own analysis on the grid stage (each
slice at 56.9 mW, nothing else), was 3.0% on VDD; the same estimate reads 3.5% on run 27's grid,
where the sign-off read 3.17%. Denser M8 and M9 alone take off half a point. The estimates of the
variants below, on the same terms:

==============================================================  ========
grid and feed                                                   VDD drop
==============================================================  ========
run 27's grid                                                   3.53%
M8 and M9 every 10.8 um (run 29)                                3.03%
and M7 straps 1.088 um wide                                     2.64%
and bumps on every M9 strap (twice the count)                   2.47%
run 29, bumps as 12.8 um of strap (seven points)                2.26%
M7 1.088 um, bumps as 12.8 um of strap                          1.91%
M7 pairs every 5.4 um, bumps as 12.8 um of strap                1.64%
M7 1.088 um, bumps as 17.6 um of strap (eleven points)          1.65%
==============================================================  ========

The drop into a slice runs through the M6 to M7 crossings over its M6 pins; each wider M7 strap
or each added crossing lowers it more than M8 and M9 do. A bump's pad joins the strap along its
width, so a feed of one strap-wide point overstates the drop at each bump.

Run 30: M7 pairs every 5.4 um
-----------------------------

The flow stopped at its gate on the repaired global routes: setup -32.0 ps against the bound of
-30 ps, clock arrivals at the top's flops 520.5 to 591.9 ps on the global routes (run 29: 479.2 to
564.1). Run 27's grid gave 493.6 to 509.2 ps after the tree, run 29's 472.2 to 494.1 and run 30's
497.1 to 513.3: any change of the grid stage moves the placement, and the tree and the slack with
it, by this much.

Runs 31 and 32
--------------

Each was run twice. Run 31 has M7 pairs every 5.4 um and bumps as 12.8 um of strap; run 32 has M7
straps 1.088 um wide, every 10.8 um, and bumps as 17.6 um of strap (16 um pads). Both set the
global route gate at -40 ps for these trials.

First, with every port buffer ``dont_touch``: run 31 ended at -58.3 ps and run 32 at -9.4 ps, both
on ``scan_in[7]`` to ``u_read_return_0.skid_data``, whose port buffer could no longer be sized. In
both runs the electrical ECO buffered about 4,300 nets it found long on the routed wires and lost
up to 100 ps of setup, which the timing ECO did not fully win back.

Second, with only the reset delay buffers ``dont_touch``, and ``flow/fba_top/eco.tcl`` giving a buffer
again to each signal port that has lost its own (``test_mode``, held by case analysis in every
mode, aside), in the same incremental route as the electrical repair. On run 27's database the
ECO's port query names exactly the five ports that the sign-off named. Run 31 ended at -27.3 ps
(the ECO buffered ``cfg_araddr[4]`` and ``[5]``); run 32 ended at +3.3 ps of setup and +9.8 ps of hold
(fast), with no port to buffer.

Run 32 is the flow now committed, with the gate back at -30 ps (its repaired global routes read
-20.1 ps). ``make top-finish`` in ``build/fba_top`` rebuilt it: its DEF and netlist equal run 32's.

======================================  ==============  ==============  ==============
figure                                  run 27          run 29          run 32
======================================  ==============  ==============  ==============
setup, slow (flow, extracted)           +23.3 ps        +5.6 ps         +3.3 ps
hold, fast (flow, extracted)            +10.4 ps        +9.4 ps         +9.8 ps
router markers                          4               4               4
standard cells                          140,632         139,888         135,937
cell area                               20,753.1 um2    20,713.1 um2    20,328.8 um2
flat setup, slow                        +16.8 ps        n.r.            +7.1 ps
flat hold, slow / fast                  +12.2 / +8.1    n.r.            +21.3 / +8.1
flat insertion / skew, slow             494.1 / 82.9    501.3 / 96.8    473.4 / 63.2
VDD drop, estimate (see below)          3.53%           3.03%           1.65% (VSS 1.70%)
======================================  ==============  ==============  ==============

Run 29's flat figures are those of its shift-mode flat timing. The drop estimates of the last row
were made on the finished databases, with the top's own 49 mW spread evenly over its cells; on the
grid stage alone they read the same to 0.01 point. The sign-off's own figures for run 32 are in
record 25.

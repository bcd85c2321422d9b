Column gaps as plain channels
=============================

The column pitch is now snapped down to the site grid as a whole, so each of the three gaps is
11.988 um. The floorplan takes the gaps' row pieces away after the taps are placed, removes the
taps that stood in them, and puts a hard placement blockage over each gap. A hard blockage alone
failed, since the taps already in the gaps then lay under it (``DPL-9532``, ``DPL-0033``).

The floorplan check then passed at the top. Placed timing was worse on this RTL:

======================  ===========  =========
Step                    Worst slack  TNS
======================  ===========  =========
after global repair     +42.0 ps     0
after legalization      -24.5 ps     -41.6 ps
======================  ===========  =========

The worst path, 25 cells deep, runs in the reader port's in-order header select:

::

  u_reader_port_1.order_read[0] (SDFHx1)  59 ps
  OR2x6 (fanout 13), OA22, OA331, OA331, buffers, OR2, OA22, OR3 ...  to 473 ps
  remap43352 AO22x2, 16.9 fF load          51 ps, slew 98 ps
  remap44321 AOI21x1, 17.7 fF load         96 ps, slew 136 ps
  remap44323 NAND2x2                        73 ps
  ... AO332x1 to u_reader_port_1.hdr[10]/D at 874 ps, required 849.5 ps: -24.5 ps

Legalization moved the rebuilt cells away from where repair had timed them, and nothing repaired
after it. Fix that followed: a second ``repair_timing`` after ``detailed_placement``, then a second
legalization (run 04).

Figures: top 82,813 synthesis cells, 112,387 placed standard cells, SLVT 13.2%, rows 34.3% used,
hold +6.7 ps.

Top pin layers and the first global route
=========================================

The first global route of the top (review case R5) came from ``make top-global-route``
(``flow/global_route.tcl``): ``check_routability`` on a copy, then ``global_route`` on M2 to M7
with overflow allowed, and timing on the routes' wires. Both runs below are on commit ``8c8378a``
(top RTL digest ``57450d1d69a3``), where the reset synchronizer's test bypass is built from kit
cells, so that the reset bound now covers 14 endpoints instead of some 48,000.

Pins on M7 alone
----------------

The top's north and south pins are meant to reach the spine on M7 over the slices. A run with the
vertical pins on M7 alone (``-ver_layers M7``, every track, since 520 sector pins did not fit in
58 um on every second track) was compared with the pins on M5 and M7:

==========================  ===============  ===============
Top                         Pins on M7       Pins on M5, M7
==========================  ===============  ===============
placed worst slack          +4.7 ps          +18.6 ps
global route WNS            -141.0 ps        -80.8 ps
global route TNS            -10,074.2 ps     -3,126.0 ps
gcell edges over capacity   0                0
die above 100% of DR room   9.2%             10.1%
tightest area               142%             138%
==========================  ===============  ===============

M7 alone gained no routing room and cost 60 ps, so the pins stay on M5 and M7. On the RTL before
this commit the same M5 and M7 pins had given 58 gcell edges over capacity near the writer pins
at (134.5, 257.6) um, where the nets from the north edge turn into the first column gap.

Global route
------------

Over all layers the route uses 23.6% of the tracks (M4 36%, M6 34%, M7 9%), with no gcell edge
over capacity; 10.1% of the die asks for more than detailed routing can fill, up to 138% at
(134.5, 165.3) um, in the spine beside the first column gap. The map from OpenROAD's own global
route of the same placement (``make top-congestion-map``, outside CI) shows the spine as the
crowded region. Hold is +5.8 ps at ideal clocks.

The worst paths on routed wires are in the fabric crossbar's column 0 stage:

::

  u_fabric_xbar.g_column[0].u_stage.queue_head[4]   QN at 71 ps
  AND2, INV, AOI21, AO331, AO331x2 (23 fF, 78 ps)        to 243 ps
  buffer, AND3, AND2, AO22, INV                          to 436 ps
  six buffers for a select of fanout 11, 16, 10, 8, 14  to 668 ps
  OA332x2 (76 ps), AND3, OR2, two FAx1, NAND2, OA211     to 936 ps
  queue_lasts[2]/D required at 855.1 ps: -80.8 ps

24 cells, of which the select's buffer tree takes 230 ps. The next are the same stage to
``queue_lasts[1]`` (-71.1 ps) and ``skid_valid`` to a lane register in column 1 (-64.2 ps). No
repair has run on the routes yet.

Figures: top 82,216 synthesis cells, 113,195 placed standard cells, SLVT 6.3%, rows 33.9% used,
placed TNS 0, global placement overflow 0.0989.

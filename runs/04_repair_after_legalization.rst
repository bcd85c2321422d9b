Repair after legalization
=========================

``flow/detail_place.tcl`` now legalizes, reports the timing (``6_detail_place_legal``), repairs
setup again with the level's margin and legalizes once more. Two runs on successive RTL states:

=======  ===========  ======================  ======================  ============
Level    RTL state    after legalization      after second repair     SLVT share
=======  ===========  ======================  ======================  ============
top      first        +49.0 ps                +49.0 ps                12.0%
slice    first        +64.8 ps                +107.0 ps               1.5%
top      ``e5b27ae``  +49.7 ps                +63.6 ps                9.8%
slice    ``e5b27ae``  +85.0 ps                +98.0 ps                1.1%
=======  ===========  ======================  ======================  ============

The worst top paths after the second run are the reader port's in-order header select
(``u_reader_port_1.order_read[2]`` to ``hdr[12]``, +49 ps before the second repair) and the slice
outputs of ``u_slice_2`` into the top (+50 ps). TNS is 0 on both levels. Hold at the ideal clock is
+7.5 ps at the top and +11.2 ps in the slice; the clock tree has not been built, so hold is not
judged yet. The repair keeps SLVT far below 32%, since it also swaps cells back to LVT.

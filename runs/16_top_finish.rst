Finishing stage of the routed top
=================================

This run takes the routed top of run 14 (``8_route.odb``; synthesized netlist of ``42119f2`` + 2
files, top RTL digest ``4a1b4fa1dd44``) through ``make top-finish`` on eight threads, with the
top's synthesized netlist and the routed slice's LEF and three Liberty views held with ``make -o``
as in run 14, so that no earlier stage ran again (the signatures of the floorplan to the route
matched their inputs before the run). It then runs part of the sign-off on the finished top.

Finishing stage
---------------

``flow/finish.tcl`` filled the rows, wrote ``9_finish.odb``, the DEF and the netlist, merged the
GDS with the routed slice's GDS, extracted the wires and timed the top on them. The stage exited 0
in 60 s. It placed 1,012,439 fillers, found both supplies connected, and left the two SRAM black
boxes empty in the GDS. The extraction found 20 nets touching metal of another net, refused them,
and was run again keeping them. ``reports/9_finish.corners.rpt``:

::

  slow setup_worst_slack_ps 29.9
  slow setup_tns_ps 0.0
  slow hold_worst_slack_ps 13.1
  fast setup_worst_slack_ps 184.8
  fast setup_tns_ps 0.0
  fast hold_worst_slack_ps 6.2

The placement check after the fill wrote no report file and did not stop the stage; that it
writes one only on a fault was not confirmed. The 20 nets at the
extraction are presumably the two of each of the router's 10 shorts of run 14; they were not
matched one by one. The timing on the extracted wires is that of run 14's route
(``9_finish.corners.rpt`` and ``9_finish.latency.rpt`` match ``8_route``'s).

GDS merge fixed
^^^^^^^^^^^^^^^

The first run of the stage wrote a wrong GDS while it exited 0. The merge read the slice's LEF by
the relative path ``build/fba_top/../fba_slice/views/fba_slice.lef``, which the DEF reader looked
for beside the DEF, so it warned that the macro ``fba_slice`` was not in any LEF and made a
dummy one. Without the macro's size, the four north slices (orientation ``FS``) were placed from
y = 75.577 to 165.803 um, overlapping the spine and the south row by 20 um, in place of 165.757 to
255.983 um (read back from the GDS with the layout module). ``flow/finish.tcl`` now hands the
merge every LEF by its full path. The stage was run again (49 s): the DEF and the netlist are
byte for byte those of the first run, the warning is gone, and the eight slices in the GDS lie on
their DEF places (north row 165.757 to 255.983 um, south row 5.377 to 95.603 um; the slice GDS
reaches 23 nm beyond its LEF outline at its bottom and top edges). The merge script still does not
fail on a dummy macro.

Slew
^^^^

The stage's electrical report lists 254 pins over the 200 ps slew bound of the functional
constraints at the slow corner, as ``8_route.electrical.rpt`` already did (run 14's record did not
list them): the ``test_mode`` pins of the eight slices, worst ``u_slice_3/test_mode`` at 1468.27 ps,
181 scan enable pins, and 62 buffer and gate inputs.

::

  u_slice_3/test_mode                   200.00 1468.27 -1268.27 (VIOLATED)
  u_fabric_xbar.g_column[0].u_stage.g_entry[3].u_beat_gate.u_icg/SE  200.00  698.41 -498.41 (VIOLATED)
  rebuffer8802/A                        200.00  200.66   -0.66 (VIOLATED)

Partial sign-off
----------------

A run-time copy of ``signoff/fba_top.toml`` under ``build/`` named the finished views in its
``[files]``; nothing else in it differs:

::

  [files]
  synth = "build/fba_top/1_synth.v"
  def = "build/fba_top/9_finish.def"
  gds = "build/fba_top/9_finish.gds"

``signoff run <copy> --only slack,clocks,electrical,routing -j 8 --out build/signoff/top_partial``

The run was stopped by its process number after 26 minutes, before any check had printed its
line, so this run has no sign-off verdict and no report line. By then the sign-off had exported
the layout, extracted the three corners and timed the shift mode at its fast and typical corners,
one session at a time of about five minutes each, and was timing its slow corner; the three
sessions of the functional mode had not run. Its router check had run but was not yet judged, so
no marker count is given here.

Results
-------

==========================================  ==============  ==========
Finished top                                This run        Limit
==========================================  ==============  ==========
setup slack SS (TNS)                        +29.9 ps (0)    0
setup slack FF (TNS)                        +184.8 ps (0)   0
hold slack SS, FF                           +13.1, +6.2 ps  0
router markers (shorts), run 14             48 (10)         0
nets touching another net at extraction     20              0
pins over the slew bound, SS                254             0
filler cells                                1,012,439
==========================================  ==============  ==========

What was not checked
--------------------

Only the four sign-off checks above ran. Design rules, LVS, equivalence, the levels check, power
and the function checks did not. The configuration's ``fba_slice`` macro names no GDS, so a check
of the levels would not find the slice's layout. The router's 48 markers and the slew faults were
not worked on.

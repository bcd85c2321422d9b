Slice sign-off passes
=====================

The whole sign-off of the slice ran on the routed database that the flow of commit c248175 builds
(the placement, grid and pin fixes of run 10 and the LEF obstruction cut of run 12), with the
testbench after its random-start fixes:
``signoff run signoff/fba_slice.toml -j 8 --record``. It took about 12 minutes.

The one item that had failed in run 10, the gate-level simulation of ``core_reset`` on the routed
netlist from one random start, passes: its cause was in the testbench, which presented its
waiting accesses while a port could still take them, and in the AXI4-Lite slave, which could apply
a write held across a core reset. The pending list is empty.

Report lines
------------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 19 s
  PASS  grid         7 of 7 items passed, 24 s
  PASS  size         2 of 2 items passed, 36 s
  PASS  structure    7 of 7 items passed, 41 s
  PASS  design       14 of 14 items passed, 56 s
  PASS  parasitics   3 of 3 items passed, 103 s
  PASS  electrical   13 of 13 items passed, 103 s
  PASS  slack        36 of 36 items passed, 104 s
  PASS  corners      11 of 11 items passed, 104 s
  PASS  lvs          7 of 7 items passed, 108 s
  PASS  equiv        6 of 6 items passed, 143 s
  PASS  crossings    2 of 2 items passed, 150 s
  PASS  macros       11 of 11 items passed, 170 s
  PASS  routing      6 of 6 items passed, 258 s
  PASS  exceptions   3 of 3 items passed, 508 s
  PASS  clocks       10 of 10 items passed, 508 s
  PASS  constrained  19 of 19 items passed, 508 s
  PASS  sdc          20 of 20 items passed, 509 s
  PASS  coverage     3 of 3 items passed, 539 s
  PASS  rtl          6 of 6 items passed, 564 s
  PASS  bench        15 of 15 items passed, 576 s
  PASS  power        3 of 3 items passed, 589 s
  PASS  gatesim      24 of 24 items passed, 598 s
  PASS  drc          3 of 3 items passed, 621 s
  PASS  ir           2 of 2 items passed, 641 s
  PASS  mutants      2 of 2 items passed, 739 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fba_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures
-------

=========================  ==============
Figure                     Value
=========================  ==============
synthesized cells          14,760
cell area                  3,414.2 um2
die area                   8,078.9 um2
setup slack, slow corner   +67.5 ps
hold slack, fast corner    +8.1 ps
power (workload)           56.9 mW
wire length                140,640 um
=========================  ==============

The run wrote these figures to ``signoff.csv``. Not checked here: the slice's place at the top,
since the top is not routed yet, and flat timing across the top and the eight slices.

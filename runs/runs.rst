Runs
====

Each row is one run of the flow on one level. Timing is at the slow corner with ideal clocks, 5%
OCV, the 30 ps setup uncertainty and 8 ps hold uncertainty, with scan flops and clock gates in, on
wires estimated from the placement or from the global routes; a positive worst slack is given in
brackets after a WNS of 0. Overflow is the global placer's final density overflow after placement,
and the gcell edges over capacity after a global route. Cell area counts standard cells with taps,
without macros. RTL names the commit and the first 12 digits of the SHA-256 of the level's RTL
files, as ``reports/rtl_state.txt`` gives them; "+ 1 file" is one changed file in ``rtl/`` beside
the commit. n.r. is a figure that the run did not record.

===  =====  ==========================================  ==========  =========  =========  =========  ==========  ===============  ==============================
Run  Level  Stage reached                               WNS (ps)    TNS (ps)   Hold (ps)  Overflow   DRC         Cell area (um2)  RTL
===  =====  ==========================================  ==========  =========  =========  =========  ==========  ===============  ==============================
01   slice  detailed placement                          0 (+53.7)   0          n.r.       0.099      not routed  n.r.             working tree, no digest
01   top    detailed placement                          -137.9      -37,030.2  n.r.       0.099      not routed  n.r.             working tree, no digest
02   top    detailed placement, floorplan check failed  0 (+87.8)   0          +7.8       n.r.       not routed  17,470.6         working tree, no digest
03   top    detailed placement                          -24.5       -41.6      +6.7       n.r.       not routed  18,263.6         working tree, no digest
04   slice  detailed placement                          0 (+107.0)  0          +10.0      n.r.       not routed  n.r.             working tree, no digest
04   top    detailed placement                          0 (+49.0)   0          +6.4       n.r.       not routed  n.r.             working tree, no digest
05   slice  detailed placement                          0 (+98.0)   0          +11.2      0.0988     not routed  2,913.6          e5b27ae + 1 file, a79f42f10c93
05   top    detailed placement                          0 (+63.6)   0          +7.5       0.0995     not routed  17,975.1         e5b27ae + 1 file, 510eb7417d23
06   top    detailed placement, pins on M7 alone        0 (+4.7)    0          +6.1       n.r.       not routed  n.r.             8c8378a, 57450d1d69a3
06   top    global route, pins on M7 alone              -141.0      -10,074.2  +6.1       0 edges    not routed  n.r.             8c8378a, 57450d1d69a3
06   top    detailed placement                          0 (+18.6)   0          +5.6       0.0989     not routed  18,041.8         8c8378a, 57450d1d69a3
06   top    global route                                -80.8       -3,126.0   +5.8       0 edges    not routed  18,041.8         8c8378a, 57450d1d69a3
07   top    detailed placement, before                  0 (+46.4)   0          +7.6       0.0992     not routed  17,691.0         1093a7e, a1e471035698
07   top    global route, before                        -73.2       -3,423.5   +7.9       0 edges    not routed  17,691.0         1093a7e, a1e471035698
07   top    detailed placement                          0 (+39.2)   0          +7.8       0.0999     not routed  17,864.8         1093a7e + 4 files, a22d138c01b6
07   top    global route                                -70.7       -1,821.4   +7.9       0 edges    not routed  17,864.8         1093a7e + 4 files, a22d138c01b6
08   slice  clock tree                                  0 (+17.0)   0          +10.2      n.r.       not routed  3,275.7          058cbe7, 96794b2f6a17
08   slice  detailed route                              0 (+44.0)   0          +9.9       0 edges    44          3,320.2          058cbe7, 96794b2f6a17
08   slice  clock tree, scan stitched                   0 (+30.6)   0          +9.9       n.r.       not routed  3,438.3          9ac3773 + 1 file, f9cb07503671
08   slice  detailed route, scan stitched               0 (+36.9)   0          +7.0       0 edges    44          3,489.8          9ac3773 + 1 file, f9cb07503671
08   slice  detailed route, trial pins off the straps   0 (+61.9)   0          +8.3       0 edges    0           3,424.2          9ac3773, 730939a026dc
09   top    detailed placement, before                  0 (+36.1)   0          +8.1       n.r.       not routed  18,673.5         f147274, a0580e1923c7
09   top    global route, before                        -81.3       -2,454.2   +8.1       n.r.       not routed  18,673.5         f147274, a0580e1923c7
09   top    detailed placement                          0 (+30.1)   0          +8.0       n.r.       not routed  18,296.1         9ac3773 + 1 file, dc5ce4de8980
09   top    global route                                -100.2      -374.9     +8.0       104        not routed  18,296.1         9ac3773 + 1 file, dc5ce4de8980
10   slice  detailed route, pins off the straps         0 (+57.6)   0          +8.8       0 edges    0           3,439.2          9ac3773 + 1 file, f9cb07503671
10   slice  detailed route, logic straps every 2.7 um   0 (+68.1)   0          +8.1       0 edges    0           3,457.5          9ac3773 + 1 file, f9cb07503671
11   top    clock tree, placement A                     -1.4        -1.4       +10.0      n.r.       not routed  19,589.9         a2de2c4, 8e15cbe7b965
11   top    global route, repaired, placement A         -89.3       n.r.       n.r.       441 edges  not routed  n.r.             a2de2c4, 8e15cbe7b965
11   top    clock tree, placement B                     -92.4       -493.0     +10.0      n.r.       not routed  19,342.8         a2de2c4, 8e15cbe7b965
11   top    global route, repaired, placement B         -137.9      -41,329.9  +10.0      0 edges    not routed  n.r.             a2de2c4, 8e15cbe7b965
11   top    clock tree, placement C                     -38.7       -146.2     +10.0      n.r.       not routed  19,475.2         a2de2c4, 8e15cbe7b965
11   top    global route, repaired, placement C         -42.6       -58.1      +10.0      0 edges    not routed  n.r.             a2de2c4, 8e15cbe7b965
11   top    clock tree, placement D                     -37.8       -288.9     +7.6       n.r.       not routed  19,655.6         a2de2c4, 8e15cbe7b965
11   top    global route, repaired, placement D         -9.9        -13.2      +10.0      0 edges    not routed  n.r.             a2de2c4, 8e15cbe7b965
11   top    detailed route trial, placement D           -39.8       -59.2      -0.7       0 edges    267         21,147.7         a2de2c4, 8e15cbe7b965
11   top    clock tree, placement E                     0 (+0.2)    0          +10.0      n.r.       not routed  19,297.7         a2de2c4, 8e15cbe7b965
11   top    global route, repaired, placement E         0 (+3.2)    0          +10.0      0 edges    not routed  n.r.             a2de2c4, 8e15cbe7b965
11   top    detailed route trial, placement E           0 (+14.2)   0          +1.8       0 edges    419         20,749.5         a2de2c4, 8e15cbe7b965
12   top    detailed placement                          0 (+63.9)   0          +7.8       0.0992     not routed  19,115.8         42119f2 + 2 files, 4a1b4fa1dd44
12   top    clock tree                                  0 (+14.0)   0          +10.0      n.r.       not routed  19,496.0         42119f2 + 2 files, 4a1b4fa1dd44
12   top    global route, stopped (GRT-0116)            n.r.        n.r.       n.r.       244 edges  not routed  n.r.             42119f2 + 2 files, 4a1b4fa1dd44
13   top    clock tree, M5 pins (A)                     0 (+3.7)    0          +9.9       n.r.       not routed  n.r.             42119f2 + 2 files, 4a1b4fa1dd44
13   top    global route, stopped (GRT-0116), A         n.r.        n.r.       n.r.       67 edges   not routed  n.r.             42119f2 + 2 files, 4a1b4fa1dd44
13   top    detailed placement, M5 pins, wide wr (B)    0 (+59.5)   0          +8.4       0.0991     not routed  18,935.8         42119f2 + 2 files, 4a1b4fa1dd44
13   top    global route before the tree, B             -60.0       -787.5     +8.6       200 edges  not routed  18,935.8         42119f2 + 2 files, 4a1b4fa1dd44
13   top    clock tree, B                               0 (+4.3)    0          +10.0      n.r.       not routed  19,601.0         42119f2 + 2 files, 4a1b4fa1dd44
13   top    global route, stopped (GRT-0116), B         n.r.        n.r.       n.r.       65 edges   not routed  n.r.             42119f2 + 2 files, 4a1b4fa1dd44
14   top    detailed placement, edge strips blocked     0 (+21.2)   0          +8.5       0.0995     not routed  18,016.1         42119f2 + 2 files, 4a1b4fa1dd44
14   top    clock tree, edge strips blocked             -24.5       -211.4     +10.0      n.r.       not routed  19,511.1         42119f2 + 2 files, 4a1b4fa1dd44
14   top    global route, repaired, edge strips         0 (+13.7)   0          +10.0      0 edges    not routed  n.r.             42119f2 + 2 files, 4a1b4fa1dd44
14   top    detailed route, edge strips                 0 (+29.9)   0          +6.2       0 edges    48          21,208.6         42119f2 + 2 files, 4a1b4fa1dd44
16   top    finish, fill and merged GDS                 0 (+29.9)   0          +6.2       0 edges    48          n.r.             42119f2 + 2 files, 4a1b4fa1dd44
17   top    detailed placement                          0 (+15.3)   0          +8.4       n.r.       not routed  n.r.             e49b9e7, 4a1b4fa1dd44
17   top    clock tree                                  -29.9       -246.2     +10.0      n.r.       not routed  n.r.             e49b9e7, 4a1b4fa1dd44
17   top    detailed route, stopped at iteration 10     n.r.        n.r.       n.r.       n.r.       696         n.r.             e49b9e7, 4a1b4fa1dd44
18   top    detailed placement, inclusive fences        -1,767.0    n.r.       +7.5       n.r.       not routed  n.r.             ea05a30, 4a1b4fa1dd44
19   top    clock tree, four columns guided             -20.4       -22.0      +9.8       n.r.       not routed  n.r.             ea05a30, 4a1b4fa1dd44
19   top    global route, stopped (GRT-0116)            n.r.        n.r.       n.r.       n.r.       not routed  n.r.             ea05a30, 4a1b4fa1dd44
20   top    clock tree, columns 0 and 1 guided          -18.4       -61.6      +9.8       n.r.       not routed  n.r.             ea05a30, 4a1b4fa1dd44
20   top    detailed route, stopped at iteration 5      n.r.        n.r.       n.r.       n.r.       17,467      n.r.             ea05a30, 4a1b4fa1dd44
21   top    detailed route, 90 um spine                 -1.6        -1.6       -0.1       n.r.       4           19,406.5         ea05a30, 4a1b4fa1dd44
22   top    detailed route, guided, stopped             n.r.        n.r.       n.r.       n.r.       2,737       n.r.             ea05a30, 4a1b4fa1dd44
23   top    detailed route and ECO, 90 um spine         0 (+43.2)   0          +4.5       1 edge     4           20,583.9         ea05a30, 4a1b4fa1dd44
24   top    finish, electrical and timing ECO           0 (+13.7)   0          +10.3      1 edge     4           20,949.7         ea05a30, 4a1b4fa1dd44
25   top    route ECO, marker places blocked            0 (+13.7)   0          +10.2      1 edge     12          n.r.             42a7a6e, 4a1b4fa1dd44
26   top    global route, segments after the slices     -81.8       -178.8     +10.0      n.r.       not routed  n.r.             42a7a6e, 4a1b4fa1dd44
27   top    finish, scan gates                          0 (+23.3)   0          +10.4      1 edge     4           20,753.1         cc2d3cb + 2 files, cd4c86b80a08
28   top    route ECO trial on run 27, stopped          n.r.        n.r.       n.r.       n.r.       n.r.        n.r.             086b8fe, cd4c86b80a08
29   top    finish, reset delay, M8 and M9 at 10.8 um   0 (+5.6)    0          +9.4       3 edges    4           20,713.1         086b8fe, cd4c86b80a08
30   top    global route, M7 pairs every 5.4 um         -32.0       -32.0      +10.0      1 edge     not routed  n.r.             086b8fe, cd4c86b80a08
31   top    finish, M7 every 5.4 um, ports re-buffered  -27.3       -35.8      +10.4      1 edge     4           20,526.2         086b8fe, cd4c86b80a08
32   top    finish, M7 1.088 um, ports re-buffered      0 (+3.3)    0          +9.8       1 edge     4           20,328.8         086b8fe, cd4c86b80a08
33   top    finish, run 31 again, 16 um bump pads       -27.3       -35.8      +10.4      1 edge     4           20,526.2         086b8fe, cd4c86b80a08
34   top    finish, trial: M7 pairs, scan heads         0 (+38.3)   0          +8.3       10 edges   4           20,366.2         f159936 + 2 files, cd4c86b80a08
35   top    finish, M7 pairs, scan heads, hold 15 ps    0 (+42.7)   0          +15.0      7 edges    4           20,877.0         086b8fe, cd4c86b80a08
37   top    finish, slice clock rule, top's reference   0 (+18.4)   0          +8.1       1 edge     0           20,662.8         cd4c82f, cd4c86b80a08
38   top    global route, first pass, 70 um spine       0 (+43.6)   0          -10.3      0 edges    not routed  12,266.9         e79090c, 769cbf28c3c8
38   slice  finish, conf_slice pins                     0 (+58.4)   0          +8.9       0 edges    0           3,433.2          e79090c, 50c0c6b6eebd
38   top    finish, revised top                         0 (+9.0)    0          +4.6       0 edges    0           15,000.9         e79090c, 769cbf28c3c8
39   both   finish, clean build of make signoff         0 (+9.0)    0          +4.6       0 edges    0           15,000.9         e79090c, 769cbf28c3c8
40   both   finish, make signoff of the release         0 (+9.0)    0          +4.6       0 edges    0           15,000.9         4eabb47, 769cbf28c3c8
41   top    RTL simulation of the write rate            n.r.        n.r.       n.r.       n.r.       not routed  n.r.             189ad85, 769cbf28c3c8
42   both   finish, make signoff, top electrical fail   0 (+13.3)   0          +6.6       0 edges    0           n.r.             392835a, a12981ae7dae
43   both   finish, make signoff of release 1.1         0 (+13.4)   0          +5.4       0 edges    0           n.r.             f659b59, a12981ae7dae
44   both   finish, trial: SRAM LEF pins in GDS         0 (+9.0)    0          +4.6       0 edges    0           15,000.9         aea3584, 769cbf28c3c8
45   both   finish, make signoff on a new machine       0 (+13.4)   0          +5.4       0 edges    0           n.r.             5dfe384, a12981ae7dae
46   both   finish, flat timing with the SRAM derate    0 (+13.4)   0          +5.4       0 edges    0           n.r.             6d0aa9f, a12981ae7dae
47   top    global route, stopped at its -30 ps bound   -37.7       -87.1      +17.0      n.r.       not routed  n.r.             b0aaa03, 6ef162f3b967
48   both   finish, slice goals and electrical fail     0 (+7.6)    0          +6.8       0 edges    0           n.r.             de85625, 6ef162f3b967
49   both   finish, two router markers at the top       0 (+11.9)   0          +8.6       0 edges    2           n.r.             dd9e8f7, 6ef162f3b967
50   both   finish, make signoff of release 1.2         0 (+11.9)   0          +8.6       0 edges    0           n.r.             7489d96, 6ef162f3b967
51   both   finish, make signoff repeated in one go     0 (+11.9)   0          +8.6       0 edges    0           n.r.             05367bf, 6ef162f3b967
===  =====  ==========================================  ==========  =========  =========  =========  ==========  ===============  ==============================

Records: ``01_first_placement.rst``, ``02_placement_repair.rst``, ``03_column_channels.rst``,
``04_repair_after_legalization.rst`` (runs 04 and 05), ``06_top_pins_and_global_route.rst``,
``07_top_timing_rtl.rst``, ``08_slice_clock_tree_and_route.rst``, ``09_fabric_timing.rst``,
``10_slice_pins_and_grid.rst``, ``11_top_clock_tree_and_global_route.rst`` (placements A to E;
its detailed route trials read a copy of the slice LEF and are no flow runs), ``12_top_route.rst``
``13_top_pins_on_m5.rst`` (pin variants A and B), ``14_top_edge_strips_blocked.rst``, ``15_slice_signoff.rst``,
``16_top_finish.rst``, ``17_top_route_convergence.rst`` (runs 17 to 27, each in a build folder of its own),
``25_top_signoff.rst`` (the whole sign-off of both levels), ``28_top_ports_resets_grid.rst`` (runs 28 to
32; runs 31 and 32 give their second attempt), ``29_top_signoff_run32.rst`` (the top's whole sign-off
on run 32, and trial run 34) and ``35_top_signoff_run35.rst`` (run 35, whose
flow takes in run 34's changes, and the whole sign-off of both levels on it, and trial run 36),
``37_top_run37.rst`` (the last run on the former top), ``38_revised_top.rst`` (the revised top's
size, floorplan and first layout), ``39_release.rst`` (``make signoff`` from a clean checkout) and
``41_write_rate_per_column.rst`` (the write-rate targets on the RTL, no layout) and
``42_release_1_1.rst`` (runs 42 and 43, ``make signoff`` of release 1.1, and trial run 44), ``45_release_1_1_rebuild.rst`` (run 45, ``make signoff`` of release 1.1 on a new machine), ``46_flat_sram_derate.rst`` (run 46, flat timing of run 43's layout with the slices' SRAM derate) and ``47_release_1_2.rst`` (runs 47 to 51, ``make signoff`` of release 1.2, and its repetition in run 51). Run 33 repeats run 31 with the bump pads of
run 32, which leave the database as it was: its figures equal run 31's.
Runs 07 and 09 read a copy of the top's functional constraints, as
the record of run 07 explains. Runs 08, 10 to 14 and 16 to 35 are timed on the built clock tree, with setup at the
slow corner and hold the worse of the slow and fast corners, on estimated wires after the tree and
extracted ones after routing; their DRC column counts the router's markers.

Cells, SLVT share and utilization of the rows after detailed placement, or the stage named:

===  =====  ==============  ==========  ===========  ================
Run  Level  Standard cells  SLVT share  Utilization  Note
===  =====  ==============  ==========  ===========  ================
02   top    104,881         9.5%        29.9%
03   top    112,387         13.2%       34.3%
04   slice  15,951          1.5%        56.8%
04   top    112,076         12.0%       34.5%
05   slice  15,843          1.1%        57.0%
05   top    111,866         9.8%        33.7%
06   top    109,351         6.2%        33.3%        pins on M7 alone
06   top    113,195         6.3%        33.9%
07   top    108,639         5.8%        33.2%        before
07   top    106,769         4.8%        33.5%
08   slice  19,837          0.6%        64.1%        clock tree
08   slice  20,252          0.5%        64.9%        detailed route
08   slice  21,769          0.4%        67.2%        clock tree, scan stitched
08   slice  22,231          0.7%        68.3%        detailed route, scan stitched
09   top    111,239         5.4%        35.1%        before
09   top    110,030         4.1%        34.3%
10   slice  21,641          0.7%        67.3%        detailed route, pins off the straps
10   slice  22,175          0.7%        67.7%        detailed route, logic straps every 2.7 um
11   top    127,617         6.2%        36.8%        clock tree, A
11   top    108,763         5.8%        34.9%        B
11   top    126,227         5.0%        36.3%        clock tree, B
11   top    108,363         5.8%        34.0%        C
11   top    126,302         5.5%        36.6%        clock tree, C
11   top    108,669         4.0%        34.2%        D
11   top    130,097         5.3%        36.9%        clock tree, D
11   top    139,798         7.5%        39.7%        detailed route trial, D
11   top    109,505         5.5%        35.3%        E
11   top    125,427         4.2%        36.2%        clock tree, E
11   top    134,760         6.8%        38.9%        detailed route trial, E
12   top    110,715         6.9%        35.9%
12   top    127,247         6.7%        36.6%        clock tree
13   top    125,085         4.1%        36.0%        clock tree, A
13   top    109,882         6.6%        35.5%        B
13   top    128,046         4.5%        36.8%        clock tree, B
14   top    108,535         3.8%        36.0%        edge strips blocked
14   top    128,325         4.5%        39.0%        clock tree, edge strips blocked
14   top    140,373         7.0%        42.4%        detailed route, edge strips blocked
21   top    124,104         4.1%        32.5%        detailed route, 90 um spine
23   top    135,444         4.2%        34.5%        detailed route, 90 um spine
24   top    142,137         4.2%        35.1%        finish, after the ECO
27   top    140,632         4.8%        34.8%        finish, scan gates
29   top    139,888         5.6%        34.7%        finish
31   top    137,343         4.8%        34.4%        finish
32   top    135,937         4.9%        34.0%        finish
34   top    135,535         2.1%        34.1%        finish, trial
35   top    142,995         2.2%        35.0%        finish
37   top    138,975         4.3%        34.6%        finish
38   top    65,252          1.3%        20.3%        detailed placement, revised top
38   top    101,627         3.5%        25.4%        finish, revised top
38   slice  21,649          1.0%        67.2%        finish, conf_slice pins
42   top    98,569          3.7%        24.8%        finish, release 1.1 before the last ECO
43   top    98,584          3.7%        24.8%        finish, release 1.1
===  =====  ==============  ==========  ===========  ================

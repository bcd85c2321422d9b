# grenadier-fba

grenadier-fba is the inline compressed-frame-buffer allocator of a mobile display and GPU SoC, in
ASAP7 at a 1.1 GHz core clock. Two writers stream the sectors of 16x16-pixel tiles in, the allocator
bursts each body to its 1 KiB slot in system memory over two 256-bit AXI4 masters and makes the
tile's header visible once the body has its write response; two readers look headers up and receive
the used sectors. The top, `fba_top`, holds eight copies of the hardened slice partition
`fba_slice` (each with one 256x128 header SRAM and four 64x64 sector buffer register files), the
writer and fabric crossbars with the lane scheduler, the AXI masters, the reader ports, the AXI4-Lite
configuration port and the clock controller.

![Finished top of run 38: eight slices in two rows around the spine, with the placement density](doc/images/fba_top_routed.png)

The specification is in `doc/`: the plan (structure, floorplan, clocking, budgets), the ports and
registers, the integration notes for the SoC team, and the design review table. `runs/` holds the
table of flow runs and a record of each run that decided something.

## Release 1.0

Release 1.0 is commit `4eabb47` (tag `v1.0`). Run 40 (`runs/39_release.rst`) built it with
`make signoff THREADS=8` from a clean checkout with an empty `build/`, in 4,422 s (74 minutes): both levels to GDS,
the sign-off command on each level, and the project's own checks. Its layouts are byte for byte
those of runs 38 and 39. Every figure below comes from run 40 unless the table names another run.

The slice is signed off: its whole sign-off gives SIGNOFF PASS. The top is not signed off: its whole
sign-off ends SIGNOFF OPEN, and its only failing item is the one row of `signoff/pending`, 2,546
M4.W.3 markers that the command's rule check reports on the slices' SRAM black boxes (below).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| slice setup, slow corner, routed and extracted | 0.909 ns | +58.5 ps | slice sign-off |
| slice hold, fast corner | 0 | +8.1 ps | slice sign-off |
| top setup, routed and extracted | 0.909 ns | functional: +31.2 ps (slow), +145.9 ps (typical), +201.7 ps (fast); shift: +2,069.4 ps (slow) | top sign-off |
| top hold and removal | 0 | +27.8 ps (slow), +15.8 ps (typical), +7.4 ps (fast), shift alike | top sign-off |
| flat setup and hold, top with each slice's parasitics | 0.909 ns, 0 | setup +9.0 ps (slow, TNS 0); hold +25.0 ps slow, +4.6 ps fast | `make flat-timing` |
| clock insertion, flat | at most 600 ps | 513.2 ps (slow); slice 145 to 200 ps inside (budget 210) | `make flat-timing` |
| clock skew across top and slices, flat | at most 100 ps | 64.6 ps (slow), 37.8 ps (fast) | `make flat-timing` |
| port registers around their mean arrival | within 30 ps | top 11.3 ps; slice 13.4 ps | sign-off clocks check |
| slice cells | about 24,000 (estimate) | 14,706 synthesized, 21,649 placed | slice sign-off, run 38 |
| top cells | about 17,000 (estimate); size check 51,000 | 49,098 synthesized without buffers and ties (49,450 in all), 101,627 placed | top sign-off size check |
| design cells | about 209,000 placed (estimate) | 274,819 placed, of which 67,949 hold buffers as inserted | `make flat-timing`, plan |
| die and slice outline | about 2:1; goals at most 136,100 and 8,100 um2 | 519.37 x 260.82 um (1.99:1), 135,462.6 um2; slice 8,078.9 um2 | top and slice sign-off goals |
| column gaps | at most 12 um | 11.934 um | `make top-check` |
| SLVT share | at most 32% | slice 1.0%, top 3.5%, flat 1.9% | `make flat-timing` |
| static IR drop | 3% (slice 1%, top 2%) | slice 0.42% (VSS); top 1.29% (VDD), 1.62% (VSS) | sign-off ir check |
| router markers | 0 | 0 at both levels | sign-off routing check |
| rule check (DRC) | no marker | slice passes; top 2,546 M4.W.3 markers, all on SRAM black boxes (`make black-box-markers`) | sign-off drc check |
| write rate, one sector a cycle per writer | 100% | 100% in the workload (one-sector, solid and mixed sizes, 80-cycle responses); 100% at 16 entries with 50-cycle responses; mixed-size case B 99% (listed miss) | bench `workload`, `make bench-entries-16`, `make bench-mixed-cases` |
| lookup rate, one a cycle per reader | 100% | 100% | bench `workload` |
| lookup latency | at most 10 cycles | 9 in the workload | bench `latency`, `workload` |
| power, typical corner, bench activity | no limit; each SRAM taken at 5 mW | top 498.5 mW, of which 460.2 mW in the slices; slice 57.5 mW (estimates) | sign-off power check |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | sign-off coverage check |
| mutants caught | 85% overall, 70% in control logic | top 28 of 30 (93%), 18 of 20 in control logic (90%); slice 29 of 30 (97%), 16 of 20 (80%); every survivor is argued in the design review | sign-off mutants check |

The die is 519.37 x 260.82 um (1.99:1), and the slice 89.586 x 90.180 um.

## Status

RTL freeze: commit `f3af320` (2026-12-20). From it on, an RTL change needs a reason from a report,
a review or a failing test. The revised top architecture was such a change, for the size check
(the former top held 83,250 cells against 51,000) and the write-rate goal (96% against 100% with
mixed tile sizes); its plan was reviewed before the RTL (rows A1 to A14 of the design review).

Closed: the RTL at full size with scan ports; the testbench with its reference model (twelve runs
in the sign-off command's bench check, all passing); coverage and mutants in CI; the protocol
models; the constraints by level and mode; scan stitching with a shift simulation through every
chain at both levels and flat; the four-state check; both levels routed to GDS with their views;
flat timing with each slice's parasitics; the slice's whole sign-off; every item of the top's whole
sign-off but one; `make signoff`, `make handoff` and CI.

Open, each with its figure and cause:

- M4.W.3 markers on the slices' SRAM black boxes (`signoff/pending`, a row starting with 'tool:'):
  the top's rule check reads each slice's GDS without the LEF pins of the slice's SRAM black boxes,
  which the slice's own run adds, so the via pads of the slice's SRAM grid read as width faults.
  Declaring both SRAMs at the top with their LEF and Liberty, as the command's help asks, did not
  change this (runs 37, 39 and 40). The project's own check `make black-box-markers` stands in: it finds
  every one of the 2,546 markers of runs 39 and 40 on an SRAM black box, and the slice's own rule check passes.
- The write rate of the mixed-size case B (`make bench-mixed-cases`): writer 0 reaches 99%, with a
  single 3-cycle wait before tile 1177, against 100%. Case A runs at 100%. The plan's count gives
  35 entries for case B against the built 32, so requirement 6 is not met for every sequence of
  mixed sizes. The target is a listed miss and stays out of CI.
- Hold buffers are about 30% of the top's placed cells (run 38: 18,135 at the clock tree, 8,066 at
  routing, 3,772 in the ECO), mostly on scan inputs between neighbouring flops; the placed design
  holds 274,819 cells against the requirements' estimate of about 209,000.

## Building and testing

You need the sign-off command `signoff` on the path, the ASAP7 platform under `$FLOW_HOME`, and
the tools named in `tools/README.rst`, which also says which tool runs each step.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants side by side with the slice flow to placement with equivalence, the flow's checks on bad inputs, the scan shift simulation, the four-state check and the early sign-off of both levels |
| `make bench`, `make mutants` | the testbench on the RTL, and with mutants, through the sign-off command |
| `make bench-entries-16` | the short run at 16 in-flight entries with 50-cycle write responses |
| `make bench-mixed-cases` | the mixed-size cases A and B of the plan (fails: a listed miss) |
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make slice-routed`, `make top-finish` | the slice to GDS and views, the top to GDS |
| `make flat-timing` | flat timing of the finished top with each slice's parasitics, and the insertion, skew and SLVT checks |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each with its figures recorded, and the project's own checks (outside CI); runs 39 and 40 used `THREADS=8` |
| `make handoff` | GDS, LEF, Liberty by corner, netlists, SPEF and SDC of both levels, the budget sheet and flat timing reports under `build/handoff` |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |

Build output goes to `build/`, which can be a link to a cache folder.

# grenadier-fba

grenadier-fba is the inline compressed-frame-buffer allocator of a mobile display and GPU SoC, in
ASAP7 at a 1.1 GHz core clock. Two writers stream the sectors of 16x16-pixel tiles in, the allocator
bursts each body to its 1 KiB slot in system memory over two 256-bit AXI4 masters and makes the
tile's header visible once the body has its write response; two readers look headers up and receive
the used sectors. The top, `fba_top`, holds eight copies of the hardened slice partition
`fba_slice` (each with one 256x128 header SRAM and four 64x64 sector buffer register files), the
writer and fabric crossbars with the lane scheduler, the AXI masters, the reader ports, the AXI4-Lite
configuration port and the clock controller.

![Finished top of release 1.2 (run 50): eight slices in two rows around the spine, with the placement density](doc/images/fba_top_routed.png)

The specification is in `doc/`: the plan (structure, floorplan, clocking, budgets), the ports and
registers, the integration notes for the SoC team, and the design review table. `runs/` holds the
table of flow runs and a record of each run that decided something.

## Releases

A release is named by its commit; the repository holds no tags.

| release | commit | figures from |
| --- | --- | --- |
| 1.2 | `7489d96` | run 50, `make signoff THREADS=8` from a clean checkout of that commit with an empty `build/` (`runs/47_release_1_2.rst`), repeated in one go in run 51 on commit `05367bf` (documents only since), with byte-identical finished DEFs and figures |
| 1.1 | `f659b59` | run 43, the same on commit `f659b59` (`runs/42_release_1_1.rst`), repeated in run 45 (`runs/45_release_1_1_rebuild.rst`) |
| 1.0 | `4eabb47` | run 40, the same on commit `4eabb47` (`runs/39_release.rst`) |

Release 1.2 mends five defects at the ports, each with a bench case that fails on release 1.1's
RTL: a later beat of a tile now follows its first beat's tile (`later_beat_tile`), a solid first
beat without `wrN_last` is a sector error (`solid_first_not_last`), `rdN_sec_error` holds from a
fabric error to the body's last sector (`sec_error_to_last`), a lookup that enters a slice's queue
while a first beat of its tile waits there waits for that write, so lookups can no longer hold a
write without bound (`write_behind_lookups`, `lookup_mark_depth`), and a body's first sector comes
after its header is offered (`header_before_body`). The top's constraints derate the slices' SRAMs
as the slice's do, so flat timing and the top's hand-off constraints judge SRAM paths by the
slice's rule, and the lane scheduler has a burst-queue assertion that can fire. The layout flow
repairs setup again after hold on global routes, repairs slew with the test inputs free, sizes up
buffers left over the slew limit and splits slice pins that share a net at a router marker, and
the slice is sized at 54.5% utilization to keep its outline within its goal. Every figure below
comes from run 50 unless the table names another run.

The slice is signed off: its whole sign-off gives SIGNOFF PASS with 28 checks passed in run 50.
The top is not signed off: run 50's top sign-off passed lock, size,
structure, design, equivalence, rtl, bench (15 of 15), crossings, coverage, gate-level simulation
(24 of 24), placement, mutants, power, parasitics, electrical, corners, slack (45 of 45), LVS, grid, ir, macros, clocks, sdc, constrained, exceptions, routing, levels and goals,
faults (6 of 6), and ended SIGNOFF OPEN with 29 checks passed and drc open on its pending 'tool:'
row alone (2,789 M4.W.3 markers, all on the slices' SRAM black boxes); the black-box marker check,
run by hand on its drc report, passed. `make handoff` on that build passed its hand-off constraint
check: all 57 worst slacks of the 12 resolved files within 0.041 ps of the sign-off's. The project's own checks of run 50 (flat
timing, floorplan checks of both levels with their bad inputs, shift simulations at both levels,
the four-state check) passed.

The wall time is one machine's figure and varies. Run 51, the whole `make signoff` in one go on a 15-core machine
with 48 GB, took 8,073 s: the top's whole sign-off about 6,400 s of it, much of that on one core, and `make handoff` 499 s. In run 50 `make handoff` was stopped with the session that ran it and was run again on the same build. Release 1.0 took 4,422 s on the machine of runs 40 and 43 and 16,250 s on
another of the same kind, and run 45's machine took twice run 43's time for the build and the
slice's sign-off. Plan for several hours. `make signoff` runs the top's layout beside the slice's
sign-off and the project's own checks beside the top's sign-off.

## Targets and results

Every slack below, and the power and IR drop, rests on the SRAMs' typical-only Liberty, taken at
every corner with a 10% derate on their cell delays, so all are estimates.

| target | limit | measured | run |
| --- | --- | --- | --- |
| slice setup, routed and extracted | 0.909 ns | +65.7 ps (slow), +139.7 ps (typical), +178.2 ps (fast) (estimates) | slice sign-off |
| slice hold | 0 | +21.4 ps (slow), +15.3 ps (typical), +8.9 ps (fast) (estimates) | slice sign-off |
| top setup, routed and extracted | 0.909 ns | functional: +7.8 ps (slow), +133.6 ps (typical), +200.6 ps (fast); shift: +1,910.6 ps (slow) (estimates) | top sign-off |
| top hold | 0 | +24.0 ps (slow), +16.3 ps (typical), +9.8 ps (fast), shift alike (estimates) | top sign-off |
| flat setup and hold, top with each slice's parasitics and the slices' SRAM derate | 0.909 ns, 0 | met: setup +11.9 ps (slow, TNS 0), +136.2 ps (typical), +201.6 ps (fast); hold +21.3 ps (slow), +15.7 ps (typical), +8.6 ps (fast) (estimates) | `make flat-timing` |
| clock insertion, flat | at most 600 ps | 480.3 ps (slow) (estimate) | `make flat-timing` |
| clock skew across top and slices, flat | at most 100 ps | 71.9 ps (slow), 41.2 ps (fast) (estimates) | `make flat-timing` |
| port registers around their mean arrival | within 30 ps | slice 15.4 ps; top 14.4 ps (func, slow; 12.7 ps typical, 13.8 ps fast), 16.3 ps in shift (estimates) | sign-off clocks check |
| slice cells | about 24,000 (estimate) | 14,918 synthesized without buffers and ties, 22,053 placed | slice sign-off, flat timing |
| top cells | about 17,000 (estimate); size check 51,000 | 49,147 synthesized without buffers and ties (49,480 in all), 100,433 placed | top sign-off size check, flat timing |
| design cells | about 209,000 placed (estimate) | 276,857 placed, of which 67,378 hold buffers (28,338 in the top and 4,880 in each slice) | `make flat-timing`, finished DEFs |
| die and slice outline | about 2:1; goals at most 136,100 and 8,100 um2 | 518.94 x 260.82 um (1.99:1), 135,350 um2; slice 89.478 x 90.180 um, 8,069.1 um2 | top and slice sign-off goals |
| column gaps | at most 12 um, wires only | 11.61 um, no cell in any gap of the finished top | `make top-check` |
| SLVT share | at most 32% | slice 3.4%, top 3.4%, flat 3.4% | `make flat-timing` |
| static IR drop | 3% (slice 1%, top 2%) | slice 0.29% (VDD), 0.42% (VSS); top 1.24% (VDD), 1.62% (VSS) (estimates) | sign-off ir check |
| router markers | 0 | 0 at both levels | sign-off routing check |
| rule check (DRC) | no marker | slice passes; top 2,789 M4.W.3 markers, all on SRAM black boxes (`make black-box-markers`) | sign-off drc check |
| write rate, one sector a cycle per writer | 100% | 100% in the workload (one-sector, solid and mixed sizes, 80-cycle responses); at 32 entries the C6 sequence and case A 100%, case B 99%; at 16 entries with 50-cycle responses one-sector tiles 100%, C6 94%, case A 95%, case B 93% (listed misses) | bench `workload`, `make bench-mixed-cases`, `make bench-entries-16` (release 1.2's RTL) |
| transfer rate while a ready toggles | the ready's own duty | exact at every ready for one low cycle in 2, 3, 5 and 8, no cycle lost | bench `workload` (`ready_duty`) |
| lookup rate, one a cycle per reader | 100% | 100% | bench `workload` |
| lookup latency | at most 10 cycles without contention; 13 behind four commits | 7 without contention, 9 in the workload, 13 behind four commits | bench `latency` |
| reset | no port takes a transfer on the edge at which its logic takes the reset | last transfer on the third core edge and the second `lite_clk_out` edge, one before the logic's reset | bench `core_reset` |
| power, typical corner, bench activity | no limit; each SRAM taken at 5 mW | slice 57.5 mW; top about 492 mW, 32.2 mW in the top's own cells (the power check's instance list) and 8 x 57.47 mW in the slices (estimates) | sign-off power check |
| coverage | 90% of lines and branches | top 100% lines, 99.5% branches (two branches: the burst-queue assertion's arming at `rtl/fba_lane_scheduler.sv:210` and `rtl/fba_slice_commit.sv:90`); slice 100% and 99.4% | sign-off coverage check |
| mutants caught | 85% overall, 70% in control logic | top 29 of 30 (97%), 18 of 20 in control logic (90%); slice 28 of 30 (93%), 16 of 20 (80%); every survivor is argued in the design review | sign-off mutants check |
| faults planted in the RTL | each caught | 6 of 6: the fixes of design review rows A2, A3, A4, A5 (two) and A8 taken out | sign-off faults check |
| hand-off constraints, timed alone | within 1 ps of the sign-off's slacks | all 57 worst slacks of the 12 files within 0.041 ps | `make handoff-sdc-check` (in `make handoff`) |

## Status

RTL freeze: commit `f3af320` (2026-12-20). From it on, an RTL change needs a reason from a report,
a review or a failing test. The revised top architecture of release 1.0 was such a change, for the
size check and the write-rate goal. In release 1.1 the `core_reset` run's reset-edge check failed on
the RTL of release 1.0, and the clock controller now clears the readies one edge earlier. In
release 1.2 each of the five port mends has a bench case that fails on release 1.1's RTL.

Closed: the RTL at full size with scan ports; the testbench with its reference model (twelve runs
in the sign-off command's bench check, all passing); coverage and mutants in CI; the protocol
models; the constraints by level and mode, and their resolved copies for each corner; scan
stitching with a shift simulation through every chain at both levels and flat; the four-state
check; both levels routed to GDS with their views; flat timing with each slice's parasitics and
the slices' SRAM derate; the slice's whole sign-off; every check of the top's whole sign-off of run 50 but the drc row; every row of the design review
but the listed misses below; `make handoff` and CI.

Open, each with its figure and cause:

- M4.W.3 markers on the slices' SRAM black boxes (`signoff/pending`, a row starting with 'tool:'):
  the top's rule check reads each slice's GDS without the LEF pins of the slice's SRAM black boxes,
  which the slice's own run adds, so the via pads of the slice's SRAM grid read as width faults.
  Declaring both SRAMs at the top with their LEF and Liberty (runs 37, 39 and 40) did not change
  this, and drawing the LEF pins into the slice's GDS (trial run 44, on release 1.0's layout)
  traded them for M4.S.2 markers on the SRAM LEF's own pin spacing. The project's own check
  `make black-box-markers` stands in: it finds every one of the 2,789 markers of run 50 on an SRAM black box (13 of the 40), and the slice's own rule check passes.
- The write rate with mixed sizes (`make bench-mixed-cases`, `make bench-entries-16`, both listed
  on the pending list): at 32 entries with 80-cycle responses case B runs writer 0 at 99%; at 16
  entries with 50-cycle responses the C6 sequence runs at 94%, case A at 95% and case B at 93% and
  94%, on release 1.2's RTL as on release 1.1's. The plan's count gives these sequences more
  entries than are built (35 against 32, and 25 to 29 against 16), so requirement 6 is not met for
  every sequence of mixed sizes. Both targets fail and stay out of CI.
- Hold buffers are about a quarter of the placed design (67,378 of 276,857), mostly on scan inputs
  between neighbouring flops; the placed design holds 276,857 cells against the requirements'
  estimate of about 209,000.
- A reader that holds `rdN_hdr_ready` low also holds, at their slices, writes of the tiles that it
  looked up after the header it holds, as *grenadier-fba ports and registers* specifies in section
  Reader condition; no bench case runs it.

## Building and testing

You need the sign-off command `signoff` on the path, the ASAP7 platform under `$FLOW_HOME`, and
the tools named in `tools/README.rst`, which also says which tool runs each step.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the bench, coverage and mutants in one sign-off run, side by side with the slice flow to placement with equivalence, the flow's checks on bad inputs, the scan shift simulation, the four-state check and the early sign-off of both levels |
| `make bench`, `make mutants` | the testbench on the RTL, and with mutants, through the sign-off command |
| `make bench-mixed-cases` | the write rate of one-sector tiles, the random size mix, the C6 sequence and cases A and B of the plan at 32 entries with 80-cycle responses, with the entry loop and lane wait per column (fails: a listed miss) |
| `make bench-entries-16` | the same at 16 in-flight entries with 50-cycle write responses (fails: a listed miss) |
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make slice-routed`, `make top-finish` | the slice to GDS and views, the top to GDS |
| `make flat-timing` | flat timing of the finished top with each slice's parasitics, and the insertion, skew and SLVT checks |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each with its figures recorded, the project's own checks and `make handoff` (outside CI); steps that read different inputs run side by side (the top's layout beside the slice's sign-off, the own checks beside the top's sign-off); runs 40, 43 and 45 used `THREADS=8` with the steps one after another, and run 50 the side-by-side order |
| `make handoff` | GDS, LEF, Liberty by corner, netlists, SPEF and SDC of both levels, the SDC of each level, mode and corner with the port reference resolved to numbers and timed alone against the sign-off, the budget sheet and flat timing reports under `build/handoff`; it reads the whole sign-off runs that `make signoff` leaves |
| `make top-check` | the top's floorplan check on its finished DEF: column gap widths, no cell in a gap, pins |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |

Build output goes to `build/`, which can be a link to a cache folder.

# grenadier-fba

grenadier-fba is the inline compressed-frame-buffer allocator of a mobile display and GPU SoC, in
ASAP7 at a 1.1 GHz core clock. Two writers stream the sectors of 16x16-pixel tiles in, the allocator
bursts each body to its 1 KiB slot in system memory over two 256-bit AXI4 masters and makes the
tile's header visible once the body has its write response; two readers look headers up and receive
the used sectors. The top, `fba_top`, holds eight copies of the hardened slice partition
`fba_slice` (each with one 256x128 header SRAM and four 64x64 sector buffer register files), the
writer and fabric crossbars with the lane scheduler, the AXI masters, the reader ports, the AXI4-Lite
configuration port and the clock controller.

![Finished top of release 1.1 (run 43): eight slices in two rows around the spine, with the placement density](doc/images/fba_top_routed.png)

The specification is in `doc/`: the plan (structure, floorplan, clocking, budgets), the ports and
registers, the integration notes for the SoC team, and the design review table. `runs/` holds the
table of flow runs and a record of each run that decided something.

## Releases

A release is named by its commit; the repository holds no tags.

| release | commit | figures from |
| --- | --- | --- |
| 1.1 | `f659b59` | run 43, `make signoff THREADS=8` from a clean checkout of that commit with an empty `build/` (`runs/42_release_1_1.rst`), repeated in run 45 on commit `5dfe384` (`runs/45_release_1_1_rebuild.rst`) |
| 1.0 | `4eabb47` | run 40, the same on commit `4eabb47` (`runs/39_release.rst`) |

Release 1.1 adds a test for every open row of the design review, the RTL fix that one of them
called for (the port readies now fall one edge before the logic behind them in a reset), a route
ECO for port nets over their slew limit, and hand-off constraints that stand alone. The
commits after `f659b59` on the main branch add documents and run records only. Every figure below
comes from run 43 unless the table names another run.

The slice is signed off: its whole sign-off gives SIGNOFF PASS in runs 43 and 45. The top is not
signed off: no clean `make signoff` of release 1.1 has yet run to its end. Run 43 (`f659b59`) and
run 45 (`5dfe384`, which differs from the release only in documents and records; on a new machine,
`runs/45_release_1_1_rebuild.rst`) were both still in the top's whole sign-off when their records
were written. Between them, every check of the top's whole sign-off that has ended has passed:
lock, size, structure, design, equivalence, crossings, rtl, bench, coverage, gate-level
simulation, mutants, placement, power, LVS, electrical, parasitics, slack at every corner and mode,
corners, and in run 43 also ir and macros; routing and levels passed in a run of those checks alone
on run 45's build. drc is open on its pending row, 2,558 M4.W.3 markers that the command's rule
check reports on the slices' SRAM black boxes (below). clocks, sdc, constrained, exceptions,
goals, faults and record had not ended in either run; the faults check alone caught 6 of 6. Run 45
gave run 43's figures wherever both have one, and its project's own checks (flat timing, floorplan
checks, shift simulation, four-state check) passed on its build. Run 42, on the commit before the
last route ECO, failed the top's electrical check on one pin (203.2 ps against 200 ps), which the
ECO of release 1.1 mends. Rows below that name another run say so.

The wall time is one machine's figure and varies. `make signoff` of release 1.0 took 4,422 s
on the machine of runs 40 and 43 (15 cores, 48 GB); on another machine of the same kind it took
16,250 s, 12,623 s of it in the top's whole sign-off. Run 45's machine (15 cores at 2.0 GHz, 48 GB)
took 1,191 s for the build and 1,637 s for the slice's sign-off, against run 43's 563 s and 802 s,
and the top's whole sign-off had run 7,900 s without ending. Plan for five hours or more.
`make signoff` now runs the top's layout beside the slice's sign-off and the project's own checks
beside the top's sign-off, which takes the build of the top and the own checks off that time.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| slice setup, slow corner, routed and extracted | 0.909 ns | +58.5 ps | slice sign-off |
| slice hold, fast corner | 0 | +8.1 ps | slice sign-off |
| top setup, routed and extracted | 0.909 ns | functional: +20.0 ps (slow), +128.0 ps (typical), +189.2 ps (fast); shift: +2,078.8 ps (slow) | top sign-off |
| top hold | 0 | +24.1 ps (slow), +16.3 ps (typical), +9.5 ps (fast), shift alike | top sign-off |
| flat setup and hold, top with each slice's parasitics | 0.909 ns, 0 | setup +13.4 ps (slow, TNS 0); hold +15.3 ps slow, +5.4 ps fast | `make flat-timing` |
| clock insertion, flat | at most 600 ps | 534.1 ps (slow) | `make flat-timing` |
| clock skew across top and slices, flat | at most 100 ps | 80.0 ps (slow), 41.9 ps (fast) | `make flat-timing` |
| port registers around their mean arrival | within 30 ps | slice 13.4 ps (run 43); top 11.3 ps on release 1.0's layout (run 40), the top's clocks check not ended in runs 43 and 45 | sign-off clocks check |
| slice cells | about 24,000 (estimate) | 14,706 synthesized, 21,649 placed | slice sign-off, flat timing |
| top cells | about 17,000 (estimate); size check 51,000 | 49,054 synthesized without buffers and ties (49,377 in all), 98,584 placed | top sign-off size check, flat timing |
| design cells | about 209,000 placed (estimate) | 271,776 placed, of which 64,834 hold buffers as inserted | `make flat-timing`, plan |
| die and slice outline | about 2:1; goals at most 136,100 and 8,100 um2 | 519.37 x 260.82 um (1.99:1), 135,462.6 um2; slice 8,078.9 um2 | top and slice sign-off goals |
| column gaps | at most 12 um, wires only | 11.934 um, no cell in any gap of the finished top | `make top-check` |
| SLVT share | at most 32% | slice 1.0%, top 3.7%, flat 2.0% | `make flat-timing` |
| static IR drop | 3% (slice 1%, top 2%) | slice 0.37% (VDD), 0.42% (VSS); top 1.29% (VDD), 1.62% (VSS) (estimates) | sign-off ir check |
| router markers | 0 | 0 at both levels | sign-off routing check |
| rule check (DRC) | no marker | slice passes; top 2,558 M4.W.3 markers, all on SRAM black boxes (`make black-box-markers`) | sign-off drc check |
| write rate, one sector a cycle per writer | 100% | 100% in the workload (one-sector, solid and mixed sizes, 80-cycle responses); at 32 entries the C6 sequence and case A 100%, case B 99%; at 16 entries with 50-cycle responses one-sector tiles 100%, C6 94%, case A 95%, case B 93% (listed misses, run 41) | bench `workload`, `make bench-mixed-cases`, `make bench-entries-16` |
| transfer rate while a ready toggles | the ready's own duty | exact at every ready for one low cycle in 2, 3, 5 and 8, no cycle lost | bench `workload` (`ready_duty`) |
| lookup rate, one a cycle per reader | 100% | 100% | bench `workload` |
| lookup latency | at most 10 cycles without contention; 13 behind four commits | 7 without contention, 9 in the workload, 13 behind four commits | bench `latency` |
| reset | no port takes a transfer on the edge at which its logic takes the reset | last transfer on the third core edge and the second `lite_clk_out` edge, one before the logic's reset | bench `core_reset` |
| power, typical corner, bench activity | no limit; each SRAM taken at 5 mW | slice 57.5 mW; top about 492 mW, 31.9 mW in the top's own cells (the power check's instance list) and 8 x 57.52 mW in the slices (estimates) | sign-off power check |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches (one branch: `rtl/fba_slice_commit.sv:90`) | sign-off coverage check |
| mutants caught | 85% overall, 70% in control logic | top 29 of 30 (97%), 18 of 20 in control logic (90%); slice 29 of 30 (97%), 16 of 20 (80%); every survivor is argued in the design review | sign-off mutants check |
| faults planted in the RTL | each caught | 6 of 6: the fixes of design review rows A2, A3, A4, A5 (two) and A8 taken out | sign-off faults check |
| hand-off constraints, timed alone | within 1 ps of the sign-off's slacks | all 57 worst slacks of the 12 files (both levels, modes and corners) within 0.047 ps of the sign-off's slack runs, on a build of release 1.1 with run 43's finished DEFs | `make handoff-sdc-check` |

The die is 519.37 x 260.82 um (1.99:1), and the slice 89.586 x 90.180 um.

## Status

RTL freeze: commit `f3af320` (2026-12-20). From it on, an RTL change needs a reason from a report,
a review or a failing test. The revised top architecture of release 1.0 was such a change, for the
size check and the write-rate goal. In release 1.1 the `core_reset` run's reset-edge check failed on
the RTL of release 1.0, where every core-clock ready took a transfer on the edge at which its unit
takes the reset; the clock controller now clears the readies one edge earlier.

Closed: the RTL at full size with scan ports; the testbench with its reference model (twelve runs
in the sign-off command's bench check, all passing); coverage and mutants in CI; the protocol
models; the constraints by level and mode, and their resolved copies for each corner; scan
stitching with a shift simulation through every chain at both levels and flat; the four-state
check; both levels routed to GDS with their views; flat timing with each slice's parasitics; the
slice's whole sign-off; every item of the top's whole sign-off that runs 43 and 45 had ended, but the
drc row; every row of the design review but the listed misses below; `make handoff` and CI.
`make signoff` ran to its end on release 1.0 (run 40), not yet on release 1.1.

Open, each with its figure and cause:

- The end of a clean `make signoff` of release 1.1: in runs 43 and 45 the top's checks clocks,
  sdc, constrained, exceptions, goals, faults and record, the black-box marker check and `make
  handoff` had not ended when the records were written, so the top's whole verdict of release 1.1
  is not yet recorded. Run 40 passed all of these on release 1.0's layout; the faults check alone
  caught 6 of 6, and the own checks and the hand-off constraint check passed on release 1.1's
  layout.
- M4.W.3 markers on the slices' SRAM black boxes (`signoff/pending`, a row starting with 'tool:'):
  the top's rule check reads each slice's GDS without the LEF pins of the slice's SRAM black boxes,
  which the slice's own run adds, so the via pads of the slice's SRAM grid read as width faults.
  Declaring both SRAMs at the top with their LEF and Liberty (runs 37, 39 and 40) did not change
  this, and drawing the LEF pins into the slice's GDS (trial run 44, on release 1.0's layout) traded them for M4.S.2
  markers on the SRAM LEF's own pin spacing. The project's own check `make black-box-markers`
  stands in: it finds every one of the 2,558 markers of run 43 on an SRAM black box, and the slice's
  own rule check passes.
- The write rate with mixed sizes (`make bench-mixed-cases`, `make bench-entries-16`, both listed
  on the pending list): at 32 entries with 80-cycle responses case B runs writer 0 at 99%; at 16
  entries with 50-cycle responses the C6 sequence runs at 94%, case A at 95% and case B at 93% and
  94%. The plan's count gives these sequences more entries than are built (35 against 32, and 25
  to 29 against 16), so requirement 6 is not met for every sequence of mixed sizes. Both targets
  fail and stay out of CI.
- Hold buffers are about a quarter of the placed design (64,834 of 271,776), mostly on scan inputs
  between neighbouring flops; the placed design holds 271,776 cells against the requirements'
  estimate of about 209,000.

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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each with its figures recorded, the project's own checks and `make handoff` (outside CI); steps that read different inputs run side by side (the top's layout beside the slice's sign-off, the own checks beside the top's sign-off); runs 40, 43 and 45 used `THREADS=8`, with the steps one after another |
| `make handoff` | GDS, LEF, Liberty by corner, netlists, SPEF and SDC of both levels, the SDC of each level, mode and corner with the port reference resolved to numbers and timed alone against the sign-off, the budget sheet and flat timing reports under `build/handoff`; it reads the whole sign-off runs that `make signoff` leaves |
| `make top-check` | the top's floorplan check on its finished DEF: column gap widths, no cell in a gap, pins |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |

Build output goes to `build/`, which can be a link to a cache folder.

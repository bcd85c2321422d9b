# grenadier-fba

grenadier-fba is the inline compressed-frame-buffer allocator of a mobile display and GPU SoC, in
ASAP7 at a 1.1 GHz core clock. Two writers stream the sectors of 16x16-pixel tiles in, the allocator
bursts each body to its 1 KiB slot in system memory over two 256-bit AXI4 masters and makes the
tile's header visible once the body has its write response; two readers look headers up and receive
the used sectors. The top, `fba_top`, holds eight copies of the hardened slice partition
`fba_slice` (each with one 256x128 header SRAM and four 64x64 sector buffer register files), the
crossbars, the AXI masters, the AXI4-Lite configuration port and the clock controller.

![Finished top: eight slices in two rows around the spine, with the placement density](doc/images/fba_top_routed.png)

The specification is in `doc/`: the plan (structure, floorplan, clocking, budgets), the ports and
registers, the integration notes for the slice, and the design review table. `runs/` holds the
table of flow runs and a record of each run that decided something.

## Targets and results

The design is not signed off: the slice passes its whole sign-off (SIGNOFF PASS), and the top's
whole sign-off ends SIGNOFF OPEN, failing only on the items that `signoff/pending` lists. Each figure names the run that gave it
(`runs/runs.rst` for flow runs, the testbench run for bench figures); the figures come from the
commits of 2026-12-20 and 2026-12-21 up to the one that last changed this file. The top's layout
is that of run 35.

| target | limit | measured | run |
| --- | --- | --- | --- |
| slice setup, slow corner, routed and extracted | 0.909 ns | +67.5 ps (sign-off) | slice sign-off, again on 2026-12-21 |
| slice hold, fast corner, routed and extracted | 0 | +8.1 ps (sign-off) | same |
| top setup, routed and extracted | 0.909 ns | functional: +54.4 ps (slow), +165.2 ps (typical), +223.8 ps (fast); shift: +2,056.8 ps (slow) | top sign-off, run 35 |
| top hold and removal, routed and extracted | 0 | functional and shift: +30.2 ps (slow), +21.8 ps (typical), +14.0 ps (fast), the reset pins' removal included | top sign-off, run 35 |
| flat setup and hold, top with each slice's parasitics | 0.909 ns, 0 | setup +33.8 ps (slow, TNS 0); hold +21.3 ps slow, +5.5 ps fast | `make flat-timing`, run 35 |
| clock insertion, flat | at most 600 ps | 526.6 ps (slow); slice 175 ps inside (budget 210) | `make flat-timing`, run 35 |
| clock skew across top and slices, flat | at most 100 ps | 69.5 ps (slow), 38.0 ps (fast) | `make flat-timing`, run 35 |
| port registers around their mean arrival | within 30 ps | top 10.8 ps; slice 12.9 ps | sign-off clocks check, run 35 |
| slice cells | about 24,000 (estimate) | 14,744 logic cells, 22,175 placed | slice sign-off |
| top cells | about 17,000 (estimate); size check 51,000 | 83,250 (buffers and ties aside), 142,995 placed | top sign-off, run 35 |
| slice utilization | 54% | 54.35% at floorplan, 57.0% placed | floorplan check |
| column gaps | at most 12 um | 11.934 um | floorplan check |
| SLVT share | at most 32% | slice 0.7%, top 2.2%, flat 1.4% | `make flat-timing`, run 35 |
| static IR drop | 3% (slice 1%, top 2%) | slice 0.46% (VSS); top 1.49% (VDD), 1.55% (VSS) | sign-off ir check, run 35 |
| router markers | 0 | slice 0 (sign-off); top 18 end-of-line markers at slice pins (the router itself counted 4) | top sign-off routing check, run 35 |
| write rate, one sector a cycle per writer | 100% | 96% (100% with one-sector tiles, 96 to 97% with mixed sizes) | bench `workload` |
| lookup rate, one a cycle per reader | 100% | 100% | bench `workload` |
| lookup latency | at most 10 cycles | 7 without contention, 9 in the workload, 10 at most with commits | bench `latency`, `workload` |
| power, typical corner, bench activity | no limit; each SRAM taken at 5 mW | top 503.4 mW, of which 455.2 mW in the slices; slice 56.9 mW | sign-off power check, run 35 |
| coverage | 90% of lines and branches | top: 100% lines, 99.8% branches; slice 100% lines, 99.4% branches | sign-off coverage check |
| mutants caught | 85% overall, 70% in control logic | top 28 of 30 (93%), 17 of 20 in control logic (85%); slice 87% and 75% | sign-off mutants check |

The die is 484.38 x 280.80 um, and the slice 89.586 x 90.180 um.

## Status

RTL freeze: commit `f3af320` (2026-12-20), the scan gates ahead of the slices' first scan inputs.
From it on, an RTL change needs a reason from a report, a review or a failing test. Two known
reasons stand: the size check (the top holds 83,250 cells against 51,000) and the write-rate
goal (96% against 100%).

Closed: the RTL at full size (eight slices, 40 SRAM macros) with scan ports, the testbench with its
reference model (twelve runs, all passing, also from random starts), coverage and mutants in CI,
the protocol models, the constraints by level and mode, scan stitching with a shift simulation
through every chain at both levels and flat, the four-state check, both levels routed to GDS with
their views, flat timing with each slice's parasitics, and `make signoff` and `make handoff`. The
slice's whole sign-off gives SIGNOFF PASS (`runs/15_slice_signoff.rst`, and again on run 35). The
top's whole sign-off of run 35 ends SIGNOFF OPEN, with 25 checks passed and every failure on the
pending list (`runs/35_top_signoff_run35.rst`): since run 32 its functional setup, its IR drop and
the M7 width markers are mended.

Open, each in `signoff/pending` with its figure and cause:

- the top's size: 83,250 cells against the size check's 51,000;
- the write rate with mixed tile sizes: 96% against 100%;
- 18 routing markers, M5 end-of-line keep-out where top wires meet slice pins: two at the clock
  pin of each slice but `u_slice_4`, on the pin's own metal 0.168 um inside the slice, and one at
  `conf_base[39]` of each north slice, where the top's via pad stands 11 nm past the slice's edge;
  the router itself counts only the last four. Trial run 36 (branch `flow-run36`) routes the
  slice's clock input without the tree's non-default rule, and the routing check then finds none;
- M4.W.3 markers on the slices' SRAM black boxes, a row starting with 'tool:': the top's rule check
  reads the slices' GDS without the black boxes' LEF pins, which the slice's own check adds. The
  project's own check `make black-box-markers` stands in: it finds all 1,740 markers of run 35's
  whole sign-off on the black boxes, and the slice's own rule check passes.

Two trials stand on branches of their own and are not signed off: `flow-run36` (above) and `rtl-size` (the top's data registers
without reset and behind clock gates: 70,276 cells, bench passing), still over the size check.

## Building and testing

You need the sign-off command `signoff` on the path, the ASAP7 platform under `$FLOW_HOME`, and
the tools named in `tools/README.rst`, which also says which tool runs each step.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants, slice flow to placement with equivalence, the flow's checks on bad inputs, the scan shift simulation, the four-state check, early sign-off of both levels |
| `make bench`, `make mutants` | the testbench on the RTL, and with mutants, through the sign-off command |
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make slice-routed`, `make top-finish` | the slice to GDS and views, the top to GDS |
| `make flat-timing` | flat timing of the finished top with each slice's parasitics, and the insertion, skew and SLVT checks |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks (outside CI) |
| `make handoff` | GDS, LEF, Liberty by corner, netlists, SPEF and SDC of both levels under `build/handoff` |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |

Build output goes to `build/`, which can be a link to a cache folder.

# grenadier-fba

grenadier-fba is the inline compressed-frame-buffer allocator of a mobile display and GPU SoC, in
ASAP7 at a 1.1 GHz core clock. Two writers stream the sectors of 16x16-pixel tiles in, the allocator
bursts each body to its 1 KiB slot in system memory over two 256-bit AXI4 masters and makes the
tile's header visible once the body has its write response; two readers look headers up and receive
the used sectors. The top, `fba_top`, holds eight copies of the hardened slice partition
`fba_slice` (each with one 256x128 header SRAM and four 64x64 sector buffer register files), the
crossbars, the AXI masters, the AXI4-Lite configuration port and the clock controller.

![Placed top: eight slices in two rows around the spine](doc/images/fba_top_placed.png)

The specification is in `doc/`: the plan (structure, floorplan, clocking, budgets), the ports and
registers, the integration notes for the slice, and the design review table. `runs/` holds the
table of flow runs and a record of each run that decided something.

## Targets and results

The design is not signed off. Each figure names the run that gave it (`runs/runs.rst` for flow
runs, the testbench run for bench figures); the figures come from the commits of 2026-12-20 up to
the one that last changed this file.

| target | limit | measured | run |
| --- | --- | --- | --- |
| slice setup, slow corner, routed and extracted | 0.909 ns | +67.5 ps (sign-off) | flow runs 10, 15 |
| slice hold, fast corner, routed and extracted | 0 | +8.1 ps (sign-off) | flow runs 10, 15 |
| top setup after the clock tree, slow corner | 0.909 ns | +14.0 ps | flow run 12 |
| top hold after the clock tree, slow and fast corners | 0 | +18.8 ps, +10.0 ps | flow run 12 |
| top setup and hold, routed and extracted (flow, not sign-off) | 0.909 ns, 0 | setup +29.9 ps; hold +13.1 ps slow, +6.2 ps fast; 48 router markers left | flow run 14 |
| clock insertion | at most 600 ps | slice 175 ps inside (budget 210); routed top: top flops 483 to 515 ps, slice clock pins 295 ps | flow runs 10, 14 |
| clock skew across top and slices | at most 100 ps | 101.6 ps estimated flat on the routed top from the slice's timing view (slow corner), 49.8 ps fast | flow run 14 |
| slice cells | about 24,000 (estimate) | 14,515 at first synthesis, 14,765 at run 06 | flow runs 01, 06 |
| top cells | about 17,000 (estimate); size check 51,000 | 88,794 at first synthesis, 84,677 at run 09 | flow runs 01, 09 |
| slice utilization | 54% | 54.35% at floorplan, 57.0% placed | flow run 10 |
| column gaps | at most 12 um | 11.934 um | flow run 11 |
| SLVT share | at most 32% | slice 1.1%, top 4.1% | flow runs 06, 09 |
| static IR drop | 3% (slice 1%, top 2%) | slice 0.32% VDD, 0.46% VSS; top not measured | flow run 10 |
| write rate, one sector a cycle per writer | 100% | 96% (100% with one-sector tiles, 96 to 97% with mixed sizes) | bench `workload` |
| lookup rate, one a cycle per reader | 100% | 100% | bench `workload` |
| lookup latency | at most 10 cycles | 7 without contention, 9 in the workload, 10 at most with commits | bench `latency`, `workload` |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | sign-off coverage check |
| mutants caught | 85% overall, 70% in control logic | 28 of 30, 17 of 20 | sign-off mutants check |

## Status

Closed: the RTL at full size (eight slices, 40 SRAM macros) with scan ports, the testbench with
its reference model (twelve runs, all passing, also from random starts), the protocol models, the
constraints by level and mode, scan stitching with a shift simulation through every chain, the
four-state check, and the top through its clock tree on the routed slice's views. The slice is
signed off: its whole sign-off gives SIGNOFF PASS on the routed database (run 15, excerpt in
`runs/15_slice_signoff.rst`).

Open: the top is far over its size estimate; the write rate with mixed tile sizes is 96 to 97%;
the routed top still has 48 router markers and an estimated flat skew of 101.6 ps, and has no
GDS, flat timing with extracted parasitics or IR drop yet; its whole sign-off has not been run. `signoff/pending` lists each open item of the sign-off command with its
figure; it is empty, since the slice passes and the top has not been judged.

## Building and testing

You need the sign-off command `signoff` on the path, the ASAP7 platform under `$FLOW_HOME`, and
the tools named in `tools/README.rst`, which also says which tool runs each step.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench and mutants, slice flow to placement with equivalence, the flow's checks on bad inputs, the scan shift simulation, the four-state check, early sign-off of both levels |
| `make bench`, `make mutants` | the testbench on the RTL, and with mutants, through the sign-off command |
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make slice-routed`, `make top-cts` | the slice to GDS and views, the top through its clock tree |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |

Build output goes to `build/`, which can be a link to a cache folder.

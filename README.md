# grenadier-fba

grenadier-fba is the inline compressed-frame-buffer allocator of a mobile display and GPU SoC, in
ASAP7 at a 1.1 GHz core clock. Two writers stream the sectors of 16x16-pixel tiles in, the allocator
bursts each body to its 1 KiB slot in system memory over two 256-bit AXI4 masters and makes the
tile's header visible once the body has its write response; two readers look headers up and receive
the used sectors. The top, `fba_top`, holds eight copies of the hardened slice partition
`fba_slice` (each with one 256x128 header SRAM and four 64x64 sector buffer register files), the
crossbars, the AXI masters, the AXI4-Lite configuration port and the clock controller.

![Placed top: eight slices in two rows around the spine](doc/images/fba_top_placed.png)

The specification is in `doc/`: the plan (structure, floorplan, clocking, budgets),
the ports and registers, the integration notes for the slice, and the design review table.

## Targets and results

The design is not signed off. Figures come from the runs named in the last column, on the
commit given below the table.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner (setup, placed, ideal clock) | 0.909 ns | slice +98 ps, top +18.6 ps | flow run 06 (`runs/runs.rst`) |
| core clock on global-route wires, top | 0.909 ns | -80.8 ps, not repaired yet | flow run 06 |
| hold, fast corner | 0 | not measured (no clock tree yet) | |
| slice cells | about 24,000 (estimate) | 14,765 at synthesis | flow run 06 |
| top cells | about 17,000 (estimate); size check 51,000 | 82,216 at synthesis | flow run 06 |
| slice utilization | 54% | 54.3% at floorplan, 57.0% placed | flow run 06 |
| column gaps | at most 12 um | 11.988 um | flow run 06, floorplan check |
| SLVT share | at most 32% | slice 1.1%, top 6.3% | flow run 06 |
| write rate, one sector a cycle per writer | 100% | 97% | bench `workload` |
| lookup rate, one a cycle per reader | 100% | 100% | bench `workload` |
| lookup latency, no contention | at most 10 cycles | 7 (10 with commits in the same slice) | bench `latency`, `workload` |
| clock insertion, skew | 600 ps, 100 ps | not measured (no clock tree yet) | |
| static IR drop | 3% | not measured | |

## Status

Closed: the RTL at full size (eight slices, 40 SRAM macros), the testbench with its reference
model (twelve runs, all passing), the protocol models, the constraints by level and mode, and the
flow through placement at both levels with the top placed on the slice's abstract.

Open: the top is far over its size estimate; the write rate is 97%; the top misses timing on
global-route wires in the fabric crossbar and the write crossbar; clock trees, scan stitching,
routing, GDS and the full sign-off runs are not done. `signoff/pending` lists each open item of
the sign-off command with its figure.

## Building and testing

You need the sign-off command `signoff` on the path, the ASAP7 platform under `$FLOW_HOME`, and
the tools named in `tools/README.rst`, which also says which tool runs each step.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, mutants, slice flow to placement with equivalence, the flow's checks on bad inputs, early sign-off of both levels |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |

Build output goes to `build/`, which can be a link to a cache folder.

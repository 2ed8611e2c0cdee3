# Ghaghara-FHC

Ghaghara-FHC is the uplink fronthaul compressor of an O-RAN radio unit. Four lane partitions
(`fhc_lane`) take frequency-domain samples from four DFE clusters, mute and compress every PRB with
block floating point, and pass packed words to the top (`fhc_top`). The top queues the compressed
sections in eight SRAMs, frames them as eCPRI U-plane packets with a section table in two more
SRAMs, and sends them on a 128-bit AXI4-Stream at 50 Gb/s. A rate loop lowers every lane's width
when the output cannot keep up. It is built in ASAP7 at 1.0625 GHz, in a functional mode and a
scan-shift mode.

![Routed top: four lanes along the north edge, queue SRAM pairs under them](runs/fhc_top_route.png)

The design is **not signed off**. Both levels are routed with no DRC violation and have GDS, and
each has had a whole sign-off run. The lane (`route-5`) misses setup by 61.6 ps on 20 endpoints of
its pool read, hold by 2.0 ps on 7, and the slew limit on 157 pins and the clock-pin slew limit on
32 (see `runs/fhc_lane_signoff.rst`). The top (`route-2`) meets setup and misses hold by 4.6 ps
on 9 endpoints, slew on 44 pins (mostly the unbuffered `test_mode` port), clock-pin slew under its
ICGx2 gates on 524 pins, and IR drop on VSS (2.44% against 2%). It was placed and routed on the
views of the lane's earlier `route-4`, so its sign-off also fails the lane's abstract against
`route-5` (see `runs/fhc_top_route.rst`). `signoff/pending` lists every open item with its
figure and cause. The RTL is frozen (see the specification's RTL freeze); the one change since,
in `top_apb`, fixed the failing `apb_reset` run, which is now one of the top bench's runs. The
figures below come from the runs listed in `runs/runs.rst`. `make signoff` has not yet been run
end to end from a clean checkout: the results here were built stage by stage.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 941.18 ps (1.0625 GHz) | lane setup WNS +0.2 ps at global route after repair (SS); top -281.5 ps at SS in sign-off's timing of the routed top | lane grt-10, top route-1 |
| lane throughput | at least 990 REs per 1,000 core cycles | 1000 | lane bench `+test=saturate` |
| output throughput | at least 47.5 Gb/s | 48.48 Gb/s | top bench `+test=workload` |
| lane cells | about 44,000 (planned, corrected from 22,000) | 45,138 cells, 14,712 flops (synthesis) | `make lane-sizes` |
| top cells of its own | about 30,000 (planned) | 45,584 (synthesis) | `make top-synth` |
| lane starting utilization | 58% | 58.1% | `scripts/targets/cell_budgets.py`, lane cts-7 |
| top channels | at most 12 um | 9.936 um between lanes, 8.64 um above them | as above, top cts-5 |
| SLVT share | at most 28% of cells | 16.0% lane, 14.9% top after the clock tree | as above, lane cts-7, top cts-4 |
| hold buffers | lane under 8%, top under 10% of cell area | 1.55% lane, 1.95% top after the clock tree | as above |
| scan chains | at most about 1,000 flops, one clock each | lane 15 of 923 or 924 and one of 828; top 11 of 948 or 949, 163 and 82; every lane chain shifts after restitching; the top's restitched chains were not simulated | lane cts-7 and cts-8, top place-6, scan shift simulation |
| coverage | 90% of lines and branches | lane 100% and 99.7%; top 99.3% and 98.8% | `make function-lane`, `make function-top` |
| mutants | 26 of 30 and 14 of 20 | lane 29 of 30 and 19 of 20; top 28 of 30 and 18 of 20 | as above |
| core_clk insertion inside the lane | plan window pin + 110 to 160 ps | register groups 243 to 260 ps mean, port registers 119 to 139 ps, at the clock-tree stage (estimate) | lane cts-7 |
| top register insertion | at most 350 ps | 437 to 469 ps at the clock-tree stage (estimate) | top cts-5 |
| skew across the hierarchy, flat timing, IR drop | 100 ps, 1% + 2% | not measured: the lane has no final database yet | |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its
`SIGNOFF PASS` at every level signs the design off. It also uses Verilator, Icarus Verilog, Yosys,
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both levels (lock, design, bench, coverage, mutants), the lane through global placement with its constraint, supply, floorplan and early sign-off checks, the top's early sign-off, and the four-state reset check |
| `make lane-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level; each stage saves a database under `build/` |
| `make lane-sizes` | the lane synthesized at `LANE_PORTS` 6, 8 and 10 |
| `make flow-ci` | the flow part of `make ci` |
| `make lane-final`, `make top-final` | a level through clock tree, routing and GDS |
| `make signoff` | every level from a clean checkout to GDS, the lane's views, a whole sign-off run of each level, and the project's own target scripts (hours; outside CI) |
| `make targets` | the project's own scripts on the final databases: floorplan and scan targets, scan shift simulation, flat timing, clock-tree insertion and skew, cell budgets and IR split |
| `make probe-apb-reset` | the top run `apb_reset` alone, which sweeps core resets across a table write; it passes since the `top_apb` fix and is also one of the bench's runs |
| `python3 scripts/scan_sim/scan_sim.py fhc_lane` | traces every scan chain of a level's database and flushes a pattern through all of them |
| `make xcheck-rtl` | four-state reset check of both levels' RTL in Icarus |
| `python3 model/gen_lane_cases.py`, `python3 model/gen_top_cases.py` | rewrite the testbench case files from the reference model |

`build/` holds every run's output and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the function, resets, clocks, sizes, floorplan and checks
- `doc/interface.rst`: ports, registers, buses between the levels, and what happens where requests meet
- `doc/design_review.rst`: the review cases and the tests or runs that cover them
- `runs/`: the table of runs and a record of each run that decided something

# Ghaghara-FHC

Ghaghara-FHC is the uplink fronthaul compressor of an O-RAN radio unit. Four lane partitions
(`fhc_lane`) take frequency-domain samples from four DFE clusters, mute and compress every PRB with
block floating point, and pass packed words to the top (`fhc_top`). The top queues the compressed
sections in eight SRAMs, frames them as eCPRI U-plane packets with a section table in two more
SRAMs, and sends them on a 128-bit AXI4-Stream at 50 Gb/s. A rate loop lowers every lane's width
when the output cannot keep up. It is built in ASAP7 at 1.0625 GHz, in a functional mode and a
scan-shift mode.

![Routed top: four lanes along the north edge, queue SRAM pairs under them](runs/fhc_top_route.png)

The design is **not signed off**. Both levels are routed and have GDS, and each has had a whole
sign-off run on the data that is now final in `build/`:

- the lane (`route-6`, finished from its route) ends `SIGNOFF OPEN` with 25 groups passed: it
  misses setup by 39.9 ps on 14 endpoints of its pool read, hold by 1.6 ps on 3, and the slew
  limit on 46 pins of six pool-read select nets (see `runs/fhc_lane_signoff.rst`);
- the top (`route-4` with its timing ECO `eco-3`, built on the lane views of `route-6`, its GDS
  holding that lane) ends `SIGNOFF OPEN` with 28 groups passed: setup +11.8 ps, hold +5.4 ps,
  routing, DRC, LVS, IR (1.22% and 1.27%), clocks and electrical pass, and only levels is open,
  because the lane's own run is open (see `runs/fhc_top_route.rst`).

The timing ECO stage on the routed databases (`flow/common/eco.tcl`, `make lane-eco`,
`make top-eco`) repairs on the extracted wires and routes the block again along its global
routes. At the top it closed setup, hold and slew. On the lane it has not yet given a clean
route: its last run (`eco-4`) held four to six routing violations from round 20 on and was
stopped in round 37, so `make lane-final` finishes the lane from its route unless `LANE_ECO=1`
(see `runs/fhc_lane_route.rst`). `signoff/pending` lists every open item of the last whole run
of each level with its figure and cause, and the project's own misses too. The RTL is frozen
(see the specification's RTL freeze); the one change since, in `top_apb`, fixed the failing
`apb_reset` run, which is now one of the top bench's runs. The figures below come from the runs
listed in `runs/runs.rst`. `make signoff` has not been run end to end from a clean checkout: the
results here were built stage by stage. A clean clone run through the lane's global route
(`make lane-cts`, then the flow's `grt` step with `lane-route`'s settings) gave logs equal to
those of `route-6` line for line, apart from file paths, run times and checksums; its detailed
route and everything after it were not run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 941.18 ps (1.0625 GHz) | sign-off at SS: lane setup -39.9 ps (14 endpoints of its pool read), top +11.8 ps; flat timing of both levels -96.8 ps on 115 endpoints, worst from the top's `scan_in` ports into the lanes' chains in the functional mode (see `runs/fhc_targets.rst`) | whole sign-off runs of lane route-6 and top route-4 with its ECO (eco-3), `scripts/targets/flat_timing.py` on lane route-6 in top route-4 with its ECO (eco-3) |
| hold | no negative slack | sign-off at FF: lane -1.6 ps (3 endpoints), top +5.4 ps; flat -9.1 ps (14, a lane port register into a top scan output, and the lane's pool scan hops) | as above |
| lane throughput | at least 990 REs per 1,000 core cycles | 1000 | lane bench `+test=saturate` |
| output throughput | at least 47.5 Gb/s | 48.48 Gb/s | top bench `+test=workload` |
| lane cells | about 44,000 (planned, corrected from 22,000) | 45,138 cells, 14,712 flops (synthesis) | `make lane-sizes` |
| top cells of its own | about 30,000 (planned) | 45,618 (synthesis) | sign-off of top route-4 with eco-3 |
| lane starting utilization | 58% | 58.1% | `scripts/targets/cell_budgets.py`, lane route-6 |
| top channels | at most 12 um | 9.936 um between lanes, 8.64 um above them | as above, top route-4 with eco-3 |
| SLVT share | at most 28% of cells | 13.3% lane, 16.2% top | as above |
| hold buffers | lane under 8%, top under 10% of cell area | 9.58% lane (missed: the split byte gates and 10 ps of hold margin), 2.02% top | as above |
| scan chains | at most about 1,000 flops, one clock each | lane 15 of 923 or 924 and one of 828; top 11 of 948 or 949, 163 and 82; every chain of both levels shifts in simulation | `scripts/scan_sim/scan_sim.py` and `scripts/check_floorplan.py` on lane route-6 and top route-4 with eco-3 |
| coverage | 90% of lines and branches | lane 100% and 99.74%; top 99.25% and 98.80% | whole sign-off runs of lane route-6 and top route-4 with eco-3 |
| mutants | 26 of 30 and 14 of 20 | lane 29 of 30 and 19 of 20; top 29 of 30 and 19 of 20 | as above |
| core_clk insertion at lane flops | at most 590 ps | 545.5 ps at SS | `scripts/targets/clock_tree.py`, flat, lane route-6 in top route-4 with its ECO (eco-3) |
| core_clk insertion at top flops | at most 350 ps | 473.8 ps at SS, 383.4 ps at TT, 338.9 ps at FF | as above |
| skew within a partition | at most 80 ps | 175.3 ps in each lane at SS (port registers on their early branch), 94.7 ps at the top | as above |
| skew across the hierarchy | at most 100 ps | 109.4 ps at SS, 96.6 ps at TT, 91.5 ps at FF | as above |
| IR drop | lane 1%, top 2% of the supply | sign-off: lane 0.42% VDD and 0.58% VSS, top 1.22% and 1.27%; own split (sum of both levels) 1.64% and 1.85% of 3% | whole sign-off runs of lane route-6 and top route-4 with eco-3, `scripts/targets/ir_split.py` |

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
| `make lane-final`, `make top-final` | a level through clock tree, routing and GDS; the top through its timing ECO, the lane only with `LANE_ECO=1` |
| `make lane-eco`, `make top-eco` | the timing ECO on a level's routed database (`flow/common/eco.tcl` with the level's edits): repair on the extracted wires, then the block routed again along its global routes |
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

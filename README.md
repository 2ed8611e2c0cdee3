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
sign-off run on the data that is now final in `build/`; the figures below come from those runs,
made with the constraints and sign-off settings of commit `977a0c3`:

- the lane (`route-7` with its timing ECO `eco-5`) ends `SIGNOFF FAIL` with 24 groups passed:
  setup misses by 9.9 ps on 4 endpoints, hold by 14.9 ps on 9 scan hops at FF, and 187 clock pins
  of pool slot registers are over the 60 ps slew limit at TT (see `runs/fhc_lane_signoff.rst`);
- the top (`route-5`, finished from its route without its timing ECO, on the lane views of
  `eco-5`, its GDS holding that lane) ends `SIGNOFF FAIL` with 17 groups passed in a run that left
  out the bench, coverage, mutants and gate-level simulation for lack of time (DRC, run on its
  own afterwards, passed): setup misses
  by 11.7 ps on 3 endpoints, 33 signal pins and 12 clock pins are over their slew limits on the
  branches from large clock gates that the ECO mended on route-4, and hold, LVS, routing, IR and
  equivalence pass (see `runs/fhc_top_route.rst`).

Since the previous pair (lane `route-6`, top `route-4` with `eco-3`) the pool's read was split by
buffer and the pool placed as one group per buffer, which closed the pool-read setup and slew
misses and cut the lane's hold buffers from 9.58% to under 1% of its cell area. The specification
now gives every core_clk sink an arrival window at SS, TT and FF that meets the four clock limits
together, and the lane's port and scan budgets are derived from them (see the specification's
clocks section and its review). The lane's own skew (77.5 ps) and the skew across the hierarchy
(82.7 ps) now meet their limits, but the windows are not met: on the final layout the lane's
registers lie 181 to 259 ps after its pin, which the trunk reaches at 235 to 243 ps, and the top's
registers 364 to 509 ps from the root against 350 ps (see `runs/fhc_top_cts.rst` and
`runs/fhc_targets.rst`). `signoff/pending` lists every open item of the last whole run of each
level with its figure and cause, and the project's own misses too. `make signoff` has not been run
end to end from a clean checkout: the results here were built stage by stage, and the lane's route
and ECO took 50 and 55 minutes.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 941.18 ps (1.0625 GHz) | sign-off at SS: lane -9.9 ps (4 endpoints), top -11.7 ps (3 endpoints, u_framer); flat timing on the hand-off views -11.7 ps on 19 endpoints (the same misses in each copy; the scan-input misses of the last pair are gone) | whole runs of lane eco-5 and top route-5; `scripts/targets/flat_timing.py --handoff` |
| hold | no negative slack | sign-off at FF: lane -14.9 ps (9 scan hops between pool slots), top +5.5 ps; flat -14.9 ps on 36 (the lanes' pool scan hops) | as above |
| scan-shift hold | clean at SS, TT and FF | lane sign-off: -14.9 ps at FF, -4.2 ps at TT (the same hops); flat -14.9 ps at FF and -4.2 ps at TT (the same hops), +9.1 ps at SS | as above |
| lane throughput | at least 990 REs per 1,000 core cycles | 1000 | lane bench `+test=saturate` |
| output throughput | at least 47.5 Gb/s | 48.48 Gb/s (framer 757 entries per 1,000 core cycles) | top bench `+test=workload` in `.ci/run` on commit `7868cdd` |
| lane cells | about 45,000 (corrected from 22,000) | 45,091 cells, 14,928 flops (synthesis) | `make lane-sizes` |
| top cells of its own | about 45,600 | 45,618 (synthesis) | top route-5 |
| outline | lane at most 15,800 um2, top at most 127,500 um2 | lane 15,365 um2, top 125,447 um2 | whole runs of lane eco-5 and top route-5 |
| lane starting utilization | 58% | 58.1% (scan netlist in the core); final 63.9% | `scripts/check_floorplan.py`, lane eco-5 |
| top channels | at most 12 um | 9.936 um between lanes, 8.64 um above them | top floorplan |
| SLVT share | at most 28% of cells | lane 25.5%, top 15.2% | own count of cells by threshold on the final databases (`scripts/targets/cell_budgets.py` stops at the lane's hold-buffer tracing) |
| hold buffers | lane under 8%, top under 10% of cell area | lane 0.77% (713 hold cells, 72.7 um2, 99.8% HB4xp67); top 4.62% (5,247 BUFx2; the top's repair does not use the HB cells) | own count on lane eco-5; `scripts/targets/hold_buffers.py` on lane route-7 (0.76%) |
| scan chains | at most about 1,000 flops, one clock each | lane 15 of 938 or 939 and one of 828, all shift in simulation; top 11 of 948 or 949, 163 and 82, all shift in simulation (70,275 flops) | `scripts/scan_sim/scan_sim.py`, `scripts/check_floorplan.py` |
| coverage | 90% of lines and branches | lane 100% and 99.7%; top 99.3% and 98.8% | `.ci/run` on commit `7868cdd` |
| mutants | 26 of 30 and 14 of 20 | by each level's own bench: lane 30 of 30 and 18 of 20, top 29 of 30 and 19 of 20; every survivor is explained in its sign-off configuration | as above |
| core_clk insertion at lane flops | at most 590 ps | 501.6 ps at SS (423.5 TT, 384.6 FF) | `scripts/targets/clock_tree.py` |
| core_clk insertion at top flops | at most 350 ps | 508.9 ps at SS, 430.6 TT, 392.3 FF (missed) | as above |
| skew within a partition | at most 80 ps | 77.5 ps in each lane at SS (was 175.3); top 145.0 ps (missed) | as above |
| skew across the hierarchy | at most 100 ps | 82.7 ps at SS, 81.4 TT, 82.0 FF (was 109.4) | as above |
| IR drop | lane 1%, top 2% of the supply | lane 0.45% VDD and 0.45% VSS; top 1.10% VDD and 1.14% VSS; sum of both levels 1.54% and 1.59% of 3% | whole runs; `scripts/targets/ir_split.py` |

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
| `make lane-final`, `make top-final` | a level through clock tree, routing and GDS; the lane through its timing ECO unless `LANE_ECO=0`, the top only with `TOP_ECO=1` |
| `make handoff` | the hand-off views of both levels from their final databases: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, stand-alone SDC whose reference points `fhc_corner` selects, and the hold-buffer report (see `runs/fhc_handoff.rst`) |
| `make lane-eco`, `make top-eco` | the timing ECO on a level's routed database (`flow/common/eco.tcl` with the level's edits): repair on the extracted wires, then the block routed again along its global routes |
| `make signoff` | every level from a clean checkout to GDS, the lane's views, a whole sign-off run of each level, and the project's own target scripts (hours; outside CI) |
| `make targets` | the project's own scripts on the final databases: floorplan and scan targets, scan shift simulation, the hand-off views and flat timing on them, clock-tree insertion, skew and windows, cell budgets and IR split |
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

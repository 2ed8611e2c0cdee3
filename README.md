# Ghaghara-FHC

Ghaghara-FHC is the uplink fronthaul compressor of an O-RAN radio unit. Four lane partitions
(`fhc_lane`) take frequency-domain samples from four DFE clusters, mute and compress every PRB with
block floating point, and pass packed words to the top (`fhc_top`). The top queues the compressed
sections in eight SRAMs, frames them as eCPRI U-plane packets with a section table in two more
SRAMs, and sends them on a 128-bit AXI4-Stream at 50 Gb/s. A rate loop lowers every lane's width
when the output cannot keep up. It is built in ASAP7 at 1.0625 GHz, in a functional mode and a
scan-shift mode.

![Routed top of eco-5 (make signoff on commit cc1becd): four lanes along the north edge, queue SRAM pairs under them](runs/fhc_top_eco5.png)

The design is **not signed off**. One `make signoff` from a clean checkout of commit `cc1becd`
built both levels from their RTL to GDS and views, ran a whole sign-off of each level and the
project's own scripts in 237 minutes on the project's 15-core machine (2026-12-27, 13:03 to 17:00
UTC; run record *make signoff*, "Run on commit cc1becd"):

- The lane (`route-11`, finished from its route) is `SIGNOFF PASS fhc_lane: 27 passed`, and
  passed again with the release bars and the lock check from a checkout beside the locked limits
  (28 passed): setup +14.1 ps at SS, hold +6.8 ps at FF, clock-pin slew 43.8 ps, skew 62.2 ps, IR
  0.40%, DRC, LVS, coverage, mutants and gate-level simulation.
- The top (`eco-5`, its timing ECO on `route-7`) is `SIGNOFF FAIL fhc_top` with 27 groups passed,
  levels among them (it read the lane's pass): setup passes (+14.8 ps), and so do bench,
  coverage, mutants, gate-level simulation, equivalence, DRC, LVS and IR. Two items fail: hold by
  9.7 ps at FF (2.3 ps at TT) on one path from the scan input `scan_in[73]`, because the ECO
  repaired to a port-budget reference register that the flow had measured before routing, and
  clock-pin slew on two registers (212.6 and 94.7 ps at TT against 60), each reached by a cluster
  driver's wire that detours around a queue SRAM.
- The project's own scripts pass, flat timing of both levels together included (setup +14.1 ps at
  SS, hold +6.8 ps at FF, shift hold +16.4 ps at TT), except the clock-tree script: the top's
  registers are reached at up to 477.7 ps at SS against 350 ps and spread over 97.1 ps against 80,
  the two misses that `signoff/pending` lists with three attempts.

Both of the top's misses came from its timing ECO stage, and the stage now closes them at their
causes (`flow/fhc_top/eco_edits.tcl`): it reads the constraints again on the extracted wires, so
that the port budgets count from the register nearest the routed tree's mean arrival as in
sign-off, and it moves a register that its cluster driver reaches only by a wire around a macro to
a nearer driver of the same gate. Run on the route of that `make signoff` (`eco-6`: the top's ECO
and finish with the new edits, on a copy of the run's build folder), the top passed every group
of its whole run with the release bars, the lock check among them, except the record check, which
compared its hold figure (+8.4 ps) with an older one; repeated with `--record`, it ended
`SIGNOFF PASS fhc_top: 29 passed`, and its figures are now in `runs/signoff.csv` (run record *Top
route*, last section). The project's own scripts were not run on `eco-6`, and a run with the
release bars after the record was not made. The current commit differs
from `cc1becd` in the top's ECO stage only, so a `make signoff` on it would rebuild the same lane
and the same top up to `route-7`; that run from a clean checkout has not been made yet, and the
design is not signed off until it passes.

## Release 1.0

| item | value |
|---|---|
| design | commit `836e978` (RTL, constraints, flow and sign-off configuration) |
| run | `make signoff` from a clean checkout, 2026-12-27, 01:18 to 06:06 UTC, 288 minutes |
| databases | lane `eco-6` on `route-8`, top `route-6` |
| verdicts | lane `SIGNOFF OPEN` (setup), top `SIGNOFF OPEN` (hold, slew, levels) |
| records | this README, the run record *make signoff* and the other records under `runs/`, `signoff/pending` |

Release 1.0 is not signed off, so `signoff run signoff/NAME.toml --release`, which fails on any
open item, was not run. It goes ahead from these databases with the open items above.

## Targets and results

Figures come from the `make signoff` run on commit `cc1becd` (lane `route-11`, top `eco-5`),
unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 941.18 ps (1.0625 GHz) | sign-off at SS: lane +14.1 ps, top +14.8 ps; flat timing on the hand-off views +14.1 ps | whole runs of both levels; `scripts/targets/flat_timing.py --handoff` |
| hold | no negative slack | sign-off at FF: lane +6.8 ps, top -9.7 ps (1 endpoint: `scan_in[73]` into `u_regs`, -2.3 ps at TT); flat +6.8 ps | as above |
| scan-shift hold | clean at SS, TT and FF | lane +26.3, +16.4 and +6.8 ps at SS, TT and FF; top +4.3 ps at SS, -2.3 ps at TT and -9.7 ps at FF (the functional miss, in shift too); flat +26.3, +16.4 and +6.8 ps | as above |
| lane throughput | at least 990 REs per 1,000 core cycles | 1000 | lane bench in the lane's whole run |
| output throughput | at least 47.5 Gb/s | 48.48 Gb/s (framer 757 entries per 1,000 core cycles) | top bench in the top's whole run |
| lane cells | about 45,000 (corrected from 22,000) | 45,091 cells, 14,928 flops (synthesis) | lane's whole run |
| top cells of its own | about 45,600 | 45,618 (synthesis) | top's whole run |
| outline | lane at most 15,800 um2, top at most 127,500 um2 | lane 15,365 um2, top 125,447 um2 | whole runs |
| lane starting utilization | 58% | 58.5% at the floorplan (58.8% with taps); final 64.2% | `scripts/targets/cell_budgets.py`; lane's whole run |
| top channels | at most 12 um | 9.9 um between lanes | `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells | lane 25.0%, top 15.9% | `scripts/targets/cell_budgets.py` |
| hold buffers | lane under 8%, top under 10% of cell area | lane 1.55% (1,442 HB4xp67: 398 at the clock tree, 1,044 at global route); top 2.39% (2,649, 99.9% BUFx2: 1,141 at the tree, 1,506 at global route, 2 in the ECO) | `scripts/targets/hold_buffers.py` in `make handoff` |
| scan chains | at most about 1,000 flops, one clock each | lane 15 of 938 or 939 and one of 828, all shift in simulation; top 11 of 948 or 949, 163 and 82, all shift in simulation (70,275 flops) | `scripts/scan_sim/scan_sim.py`, `scripts/check_floorplan.py` |
| coverage | 90% of lines and branches | lane 100% and 99.7%; top 99.4% and 98.9% | whole runs |
| mutants | 26 of 30 and 14 of 20 | by each level's own bench: lane 30 of 30 and 18 of 20; top 29 of 30 and 20 of 20 (96.7% of all by its own bench alone); every survivor is explained in its sign-off configuration | whole runs |
| core_clk insertion at lane flops | at most 590 ps | 483.3 ps at SS (404.4 TT, 364.6 FF) | `scripts/targets/clock_tree.py` in `make signoff` |
| core_clk insertion at top flops | at most 350 ps | 477.7 ps at SS, 398.8 TT, 359.4 FF (missed) | as above |
| skew within a partition | at most 80 ps | 62.2 ps in each lane at SS; top 97.1 ps at SS, 94.5 TT, 95.7 FF (missed) | as above |
| skew across the hierarchy | at most 100 ps | 68.0 ps at SS, 66.8 TT, 68.3 FF | as above |
| IR drop | lane 1%, top 2% of the supply | lane 0.39% VDD and 0.41% VSS; top 1.10% VDD and 1.14% VSS; sum of both levels 1.49% and 1.54% of 3% | whole runs; `scripts/targets/ir_split.py` |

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
| `make lane-final`, `make top-final` | a level through clock tree, routing and GDS; the lane finished from its route unless `LANE_ECO=1`, the top through its timing ECO unless `TOP_ECO=0` |
| `make handoff` | the hand-off views of both levels from their final databases: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, stand-alone SDC whose reference points `fhc_corner` selects, and the hold-buffer report (see `runs/fhc_handoff.rst`) |
| `make lane-eco`, `make top-eco` | the timing ECO on a level's routed database (`flow/common/eco.tcl` with the level's edits): repair on the extracted wires, then the block routed again along its global routes |
| `make signoff` | every level from a clean checkout to GDS, the lane's views, a whole sign-off run of each level, and the project's own target scripts (237 minutes on commit `cc1becd`, 288 on `836e978`; outside CI) |
| `make targets` | the project's own scripts on the final databases: floorplan and scan targets, scan shift simulation, the hand-off views and flat timing on them, cell budgets (`make targets-layout`), then clock-tree insertion, skew and windows and IR split, which read the sign-off reports (`make targets-signoff`) |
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

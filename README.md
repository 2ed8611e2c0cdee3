# Ghaghara-FHC

Ghaghara-FHC is the uplink fronthaul compressor of an O-RAN radio unit. Four lane partitions
(`fhc_lane`) take frequency-domain samples from four DFE clusters, mute and compress every PRB with
block floating point, and pass packed words to the top (`fhc_top`). The top queues the compressed
sections in eight SRAMs, frames them as eCPRI U-plane packets with a section table in two more
SRAMs, and sends them on a 128-bit AXI4-Stream at 50 Gb/s. A rate loop lowers every lane's width
when the output cannot keep up. It is built in ASAP7 at 1.0625 GHz, in a functional mode and a
scan-shift mode.

![Routed top: four lanes along the north edge, queue SRAM pairs under them](runs/fhc_top_route.png)

The design is **not signed off**. One `make signoff` from a clean checkout of commit `836e978`
built both levels from their RTL to GDS and views, ran a whole sign-off of each level and the
project's own scripts, in 288 minutes on the project's 15-core machine (see the run record
*make signoff*). Its databases are the final ones, and release 1.0 rests on them:

- The lane (`eco-6`, the timing ECO on `route-8`) is `SIGNOFF OPEN` with 26 groups passed: only
  setup is open, -24.5 ps at SS on 20 paths between two pool buffers' `largest` registers, which
  lose 41 ps to the skew between the large clock gates' feed buffers. Hold, clock-pin slew (46.2
  ps at TT against 60), DRC, LVS, IR, gate-level simulation, coverage and mutants pass.
- The top (`route-6`, finished from its route, on the lane views of `eco-6`, its GDS holding that
  lane) is `SIGNOFF OPEN` with 25 groups passed: setup passes (+3.5 ps), hold misses by 14.0 ps at FF on 17 paths into
  the section-table SRAM `u_ctab1`, whose clock wire comes out 92 ps long at FF, and 14 pins are
  over the slew limit at SS (0.395 ns at worst), eleven of them cluster-driver inputs behind
  u_qmgr's hold gates. Clock checks, bench, coverage, mutants, gate-level simulation,
  equivalence, DRC, LVS and IR pass. The top is open on levels too, because the lane is.

In the `make signoff` run itself both verdicts were `SIGNOFF FAIL`, on configuration only: two
rows of `signoff/pending` per level had nothing left under them, and the record check compared
with figures of earlier databases. The rows were then brought to these results and each level's
sign-off repeated on the same databases with `--record` (the lane's also once more into its own
folder, for the project's scripts that read its report).
Two of the project's scripts in that run, the clock-tree and IR-split checks, could not read the
lane's sign-off report, because the repeated lane run had emptied its folder at that moment, and
so failed. They were run again on the same databases once it had ended. `signoff/pending` lists
every open item with its figure and cause, the project's own misses too.

Since the previous pair (lane `eco-5`, top `route-5`), every pool slot gate of more than 16
registers is split in two at the lane's tree, which closed the lane's clock-pin slew (78.1 ps) and
its hold (-14.9 ps), and six large top clock gates stand at their cluster drivers' centre, which
closed the top's 12 clock pins over the slew limit; the top's setup now passes too. Detailed
routing now runs at 12 threads (30.6 and 42 minutes against 50 and 87 at 6).

## After release 1.0

The design after release 1.0 differs in its flow only (RTL, constraints and sign-off configuration
unchanged), and no `make signoff` has run on it yet. Each change was judged by a whole sign-off
run of the level it changes:

- The top is finished from its timing ECO by default (`TOP_ECO=1`). On `route-6`, the ECO
  (`eco-4`) closed the top's hold and slew misses: its whole run passed every group but levels
  (setup +7.0 ps at SS, hold +1.9 ps at FF, no pin over the slew limit), and failed only on the
  two `signoff/pending` rows of those misses, since removed. Its ECO now keeps 8 ps of hold.
- The lane is finished from its route (`LANE_ECO=0`), and its repairs after the tree and after
  global routing keep more setup on the paths across the pool (the running sums 40 ps, the head's
  token 80 ps) and more hold into the packer's output queue (8 ps). Built so from the placement of
  release 1.0 (`make lane-final` with `BUILD` set to a folder of its own), `route-11` passed every
  group of its whole run but the record check, whose recorded setup figure was `eco-6`'s (setup
  +14.1 ps at SS, hold +6.8 ps at FF, slew, DRC, LVS, IR 0.40%, mutants and gate-level simulation
  pass); repeated with `--record`, it ended `SIGNOFF PASS fhc_lane: 26 passed`, the lane's first. Its
  figures are now in `runs/signoff.csv`.
- `make signoff` runs the own scripts that read no sign-off report beside the top's sign-off.

The two levels have not yet been built and judged together: the top of `eco-4` stands on the
views of `eco-6`, and no top has been built on `route-11`'s views. The rows of `signoff/pending`
for the lane's setup and the top's levels are removed, for the next `make signoff`; its own
scripts were last run on lane `eco-6` in top `eco-4` (flat timing fails on the lane's setup, the
clock-tree script on the top's insertion of 474.5 ps and skew of 93.8 ps).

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

Figures come from the `make signoff` run on commit `836e978` and the sign-off runs repeated on its
databases, unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 941.18 ps (1.0625 GHz) | sign-off at SS: lane -24.5 ps (20 endpoints, pool buffers' `largest` registers), top +3.5 ps; flat timing on the hand-off views -24.5 ps on 80 endpoints (the lane's misses in each copy) | whole runs of lane eco-6 and top route-6; `scripts/targets/flat_timing.py --handoff` |
| hold | no negative slack | sign-off at FF: lane +6.0 ps, top -14.0 ps (17 endpoints into `u_ctab1`); flat -14.0 ps on the same 17 | as above |
| scan-shift hold | clean at SS, TT and FF | lane +27.2, +15.8 and +6.0 ps at SS, TT and FF; top +31.2 and +16.5 ps at SS and TT, -14.0 ps at FF (the functional misses, in shift too); flat +27.2 ps at SS, +15.8 ps at TT, -14.0 ps at FF | as above |
| lane throughput | at least 990 REs per 1,000 core cycles | 1000 | lane bench in the whole run of eco-6 |
| output throughput | at least 47.5 Gb/s | 48.48 Gb/s (framer 757 entries per 1,000 core cycles) | top bench in the whole run of route-6 |
| lane cells | about 45,000 (corrected from 22,000) | 45,091 cells, 14,928 flops (synthesis) | whole run of eco-6 |
| top cells of its own | about 45,600 | 45,618 (synthesis) | whole run of route-6 |
| outline | lane at most 15,800 um2, top at most 127,500 um2 | lane 15,365 um2, top 125,447 um2 | whole runs of eco-6 and route-6 |
| lane starting utilization | 58% | 58.5% at the floorplan (58.8% with taps); final 64.4% | `scripts/targets/cell_budgets.py`; whole run of eco-6 |
| top channels | at most 12 um | 9.9 um between lanes | `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells | lane 25.7%, top 15.6% | `scripts/targets/cell_budgets.py` |
| hold buffers | lane under 8%, top under 10% of cell area | lane 0.83% (777 hold cells, 99.9% HB4xp67, every one traced to its stage: 398 at the clock tree, 378 at global route, 1 in the ECO); top 3.29% (3,682 BUFx2: 1,397 and 2,285) | `scripts/targets/hold_buffers.py` in `make handoff` |
| scan chains | at most about 1,000 flops, one clock each | lane 15 of 938 or 939 and one of 828, all shift in simulation; top 11 of 948 or 949, 163 and 82, all shift in simulation (70,275 flops) | `scripts/scan_sim/scan_sim.py`, `scripts/check_floorplan.py` |
| coverage | 90% of lines and branches | lane 100% and 99.7%; top 99.3% and 98.8% | whole runs of eco-6 and route-6 |
| mutants | 26 of 30 and 14 of 20 | by each level's own bench: lane 30 of 30 and 18 of 20; top 29 of 30 and 20 of 20 (96.7% and 95.0% by its own bench alone); every survivor is explained in its sign-off configuration | as above |
| core_clk insertion at lane flops | at most 590 ps | 487.3 ps at SS (409.7 TT, 370.9 FF) | `scripts/targets/clock_tree.py`, run after `make signoff` on its databases |
| core_clk insertion at top flops | at most 350 ps | 495.9 ps at SS, 416.1 TT, 377.6 FF (missed) | as above |
| skew within a partition | at most 80 ps | 66.3 ps in each lane at SS; top 115.0 ps (missed, 145.0 on route-5) | as above |
| skew across the hierarchy | at most 100 ps | 69.4 ps at SS, 68.3 TT, 68.6 FF | as above |
| IR drop | lane 1%, top 2% of the supply | lane 0.38% VDD and 0.40% VSS; top 1.10% VDD and 1.14% VSS; sum of both levels 1.48% and 1.55% of 3% | whole runs; `scripts/targets/ir_split.py` |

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
| `make signoff` | every level from a clean checkout to GDS, the lane's views, a whole sign-off run of each level, and the project's own target scripts (288 minutes on commit `836e978`; outside CI) |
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

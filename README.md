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
sign-off run on the data that is now final in `build/`, built at commit `@COMMIT@`:

- the lane (`route-7` with its timing ECO `eco-5`) ends `SIGNOFF FAIL` with 24 groups passed:
  setup misses by 9.9 ps on 4 endpoints, hold by 14.9 ps on 9 scan hops at FF, and 187 clock pins
  of pool slot registers are over the 60 ps slew limit at TT (see `runs/fhc_lane_signoff.rst`);
- the top (`route-5`, finished from its route, on the lane views of `eco-5`) @TOP_VERDICT@

Since the last release of these figures the pool's read was split by buffer and the pool placed
as one group per buffer, which closed the pool-read setup and slew misses and cut the lane's hold
buffers from 9.58% to under 1% of its cell area. The specification now gives every core_clk sink
an arrival window at SS, TT and FF that meets the four clock limits together, and the lane's
port and scan budgets are derived from them (see the specification's clocks section and its
review). The windows are not met yet: the lane's tree puts its registers 173 to 224 ps after its
pin, and the corner-fed trunk and the top's tree put the top's registers about 100 to 180 ps
later than 350 ps (see `runs/fhc_top_cts.rst`). `signoff/pending` lists every open item of the
last whole run of each level with its figure and cause, and the project's own misses too.
`make signoff` has not been run end to end from a clean checkout: the results here were built
stage by stage, and the lane's route and ECO took 50 and 55 minutes.

## Targets and results

@TABLE@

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

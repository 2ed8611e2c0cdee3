# Ghaghara-FHC

Ghaghara-FHC is the uplink fronthaul compressor of an O-RAN radio unit. Four lane partitions
(`fhc_lane`) take frequency-domain samples from four DFE clusters, mute and compress every PRB with
block floating point, and pass packed words to the top (`fhc_top`). The top queues the compressed
sections in eight SRAMs, frames them as eCPRI U-plane packets with a section table in two more
SRAMs, and sends them on a 128-bit AXI4-Stream at 50 Gb/s. A rate loop lowers every lane's width
when the output cannot keep up. It is built in ASAP7 at 1.0625 GHz, in a functional mode and a
scan-shift mode.

![Routed top of make signoff on commit 548f2a9 (the fourth RTL change, with its timing ECO): four lanes along the north edge, queue SRAM pairs under them](runs/fhc_top_548f2a9.png)

## Status

The RTL at this commit carries the fourth change after the RTL freeze, which mends three faults
seen at the ports, each with a test that failed before the mend: the rate loop counts only the
pages of committed packets above a floor and the framer serves the lanes by deficit round robin,
and the FIFO read sides of `lane_rx` and `top_axis` take their reset from the registered copy
(specification, sections Framer, Rate loop and Resets).

The changed design passes sign-off at both levels on the layout of the run on commit `548f2a9`
with the lane's slew ECO by flavor (run record *make signoff*, "Run on commit 548f2a9" and "Lane
slew fix on the run of 548f2a9"):

- `make signoff` on commit `548f2a9` ran from a clean clone in 317 minutes (2026-12-30) and
  failed at the lane on two pins of one `u_stage` net at 0.3263 ns of slew at SS against
  0.32 ns, and at the top on `levels` (the lane's FAIL) and `record` (release 1.2's figures);
- the flow now ends the lane with a stage that swaps the driver of each pin within 10% of the
  slew limit for the next faster flavor of its footprint (`flow/common/flavor_eco.tcl`, commit
  `975e7db`). On that run's routed lane it swapped one SDFHx2 from RVT to LVT and took the two
  pins to 286.2 ps; the lane's views written again are byte for byte those the top was built
  on, and the top's GDS was merged again with the mended lane;
- sign-off on those databases (2026-12-31): `SIGNOFF PASS fhc_lane: 27 passed` (setup +15.6 ps
  at SS, hold +4.0 ps at FF) and `SIGNOFF PASS fhc_top: 29 passed`
  (setup +2.6 ps at SS, hold +7.9 ps at FF, clocks 22 of 22, drc, levels and record passed);
- the project's own scripts on them: floorplan, scan simulation (lane 16 chains of 14,901
  flops, top 77 chains of 70,365 flops), reference points, hand-off GDS and views, hold buffers,
  shell check, flat timing, cell budgets and IR split passed. The clock-tree script missed 6
  limits: the top's insertion (465.0 ps at SS, 387.4 ps at TT against 350 ps) and skew (98.5 ps
  at SS against 80 ps, and mac_clk 97.6 ps), the limits that `signoff/pending` holds open. Lane
  insertion was 511.4 ps at SS against 590 ps and the skew across the hierarchy 89.3 ps against
  100 ps.

The default flow at this commit is that of commit `975e7db`: the flow that built that layout,
with the lane's flavor stage added. Run again on a new machine (2026-12-31 to 2027-01-01), stage
by stage with the make targets that `make signoff` calls, it gave the lane's `SIGNOFF PASS
fhc_lane: 28 passed` (setup +15.6 ps, hold +4.0 ps, the same flavor swap; the `lock` check is now
judged) and the top's figures of the run on `548f2a9` through its route; the default top ECO
was not run again. Its top ECO ran instead with a clock ECO for the trunk (commit `6daed13`; now only with `FHC_TRUNK_CLOCK_ECO=1`), which delays
each top clock's early register groups to within 60 ps of its latest: on its estimate it took
mac_clk from 71.1-170.5 ps to 115.3-168.1 ps and core_clk from 374.6-476.9 ps to 386.9-450.7 ps,
with 1,484 BUFx4 cells. On sign-off's extraction the clock-tree script then read mac_clk within
47.8 ps at SS, but core_clk spread over 137.8 ps and reached 514.6 ps, and sign-off failed
(`SIGNOFF FAIL fhc_top`: hold -34.7 ps at FF, -20.9 ps at TT and -2.0 ps at SS into
`u_regs/g_cfg[1].lane_addr[6]`; run record *make signoff*, "Trunk clock ECO on the route of
commit 6daed13"). A delay cell added to a gate's extracted net was read without the net's wire
to it. The default flow therefore keeps the ECO of `548f2a9`.

The design is not signed off: the specification counts it signed off when one `make signoff`
gives `SIGNOFF PASS` at every level and the project's own scripts pass, and the clock-tree script
misses two limits of the specification. The top's core_clk registers are reached at up to
465.0 ps at SS against 350 ps, and the top's registers spread over 98.5 ps (core_clk) and 97.6 ps
(mac_clk) at SS against 80 ps (`signoff/pending`, six attempts at the skew). mac_clk's spread is
set at the clock stage: its free flip-flops hang two builder stages below the port, and the 145
behind the AXI4-Stream load gate come through the gate and a cluster driver, about 100 ps later.
core_clk's is set once routed, by the slow branches of `u_ctab`'s answer[2] gate and two `u_qmgr`
hold gates.

Release 1.2 is the latest release, of the RTL before the fourth change:

- Release 1.2's run: `make signoff` from a clean checkout of commit `4b5c508`, 2026-12-28, 15:04
  to 18:13 UTC, 189 minutes (run record *make signoff*, "Run on commit 4b5c508").
- Release 1.2's verdicts: `SIGNOFF PASS fhc_lane: 27 passed` (setup +14.1 ps, hold +6.8 ps) and
  `SIGNOFF PASS fhc_top: 29 passed` (setup +9.955 ps, hold +8.373 ps); every own script passes but
  the clock-tree script.
- Best routed database: release 1.2's (lane `route-11`, top `route-7` with the timing ECO of
  `eco-6`, the layout of release 1.1), the best signed-off result so far; `make signoff` on commit
  `4b5c508` builds it, and the default flow at this commit builds the changed RTL with the same
  clock plan.
- Fifth clock attempt (`FHC_CLOCK=fifth`, top clock-tree record): on routed trials the top's
  registers came at 326.0 ps at SS within 68.3 ps, but the skew across the hierarchy rose to
  114.8 ps at best against 100 and sign-off failed on hold; `make signoff` with it as the default
  (commit `e8b45c8`, 214 minutes) ended `SIGNOFF FAIL` at the top (run record *make signoff*).

## Releases

| release | commit | `make signoff` run | verdicts | status |
|---|---|---|---|---|
| none | `6daed13` (trunk clock ECO in the top's ECO) | stage by stage on a new machine with the make targets of `make signoff`, 2026-12-31 to 2027-01-01 | lane `SIGNOFF PASS` (28), top `SIGNOFF FAIL` (slack: hold -34.7 ps at FF; record) with setup +4.3 ps | a trial of the clock ECO; not a release, and its ECO is off by default |
| none | `548f2a9` with the flavor ECO of `975e7db` | the run below, its lane given the slew ECO by flavor and both levels signed off again, 2026-12-31 | lane `SIGNOFF PASS` (27), top `SIGNOFF PASS` (29) | the fourth RTL change; not a release |
| none | `548f2a9` | 2026-12-30, 317 minutes | lane `SIGNOFF FAIL` (electrical: 2 pins at 0.3263 ns against 0.32 ns), top `SIGNOFF FAIL` (levels, from the lane; record) with setup +2.6 ps and hold +7.9 ps | the fourth RTL change; not a release |
| none | `dbb8878` | 2026-12-30; the top resumed from its clock-tree database after the first session's stop | lane `SIGNOFF PASS` (27), top failed `clocks` (17 clock pins over 60 ps of slew at TT) | the third RTL change; not a release |
| 1.2 | `4b5c508` | 2026-12-28, 189 minutes | lane `SIGNOFF PASS` (27), top `SIGNOFF PASS` (29) | not signed off: clock-tree script misses top insertion and skew; hand-off views corrected, reference registers named |
| 1.1 | `c3b80e3` | 2026-12-27, 198 minutes | lane `SIGNOFF PASS` (27; 28 with `--release`), top `SIGNOFF PASS` (29; 30 with `--release`) | not signed off: the same two clock limits missed |
| 1.0 | `836e978` | 2026-12-27, 288 minutes | lane `SIGNOFF OPEN` (setup), top `SIGNOFF OPEN` (hold, slew, levels) | not signed off |

Each release's detail is in the run record *make signoff*, "Releases".

## Targets and results

Figures come from the `make signoff` run on commit `c3b80e3` (lane `route-11`, top `route-7` with
the ECO of `eco-6`), of the RTL before the third change, unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 941.18 ps (1.0625 GHz) | sign-off at SS: lane +14.1 ps, top +10.0 ps; flat timing on the hand-off views +10.0 ps; third change (`dbb8878`): lane +27.6 ps, top +16.7 ps; fourth change (`548f2a9`): lane +15.6 ps, top +2.6 ps | whole runs of both levels; `scripts/targets/flat_timing.py --handoff` |
| hold | no negative slack | sign-off at FF: lane +6.8 ps, top +8.4 ps; flat +6.8 ps; third change (`dbb8878`): lane +6.3 ps, top +1.1 ps; fourth change (`548f2a9`): lane +4.0 ps, top +7.9 ps | as above |
| scan-shift hold | clean at SS, TT and FF | lane +26.3, +16.4 and +6.8 ps at SS, TT and FF; top +29.6, +17.6 and +8.4 ps; flat +26.3, +16.4 and +6.8 ps | as above |
| lane throughput | at least 990 REs per 1,000 core cycles | 1000 | lane bench in the lane's whole run |
| output throughput | at least 47.5 Gb/s | 48.48 Gb/s (framer 757 entries per 1,000 core cycles); with the fourth change, 48.41 Gb/s, and at the carrier's load with the rate loop at its reset values 47.62 to 47.85 Gb/s (one lane's level alternating from PRB to PRB, seeds 1 to 8), 48.41 to 48.53 Gb/s (random-walk levels, seeds 1 to 6) and 48.35 to 48.93 Gb/s (allocations of 2 to 24 PRBs, seeds 1 to 6), no packet dropped | top bench in the top's whole run and in `make ci` on `548f2a9`; the rate-loop bench `fhc_top_rate_tb` on the RTL of `548f2a9`, compiled with Verilator, one run a seed |
| lane cells | about 45,000 (corrected from 22,000) | 45,091 cells, 14,928 flops (synthesis); 45,093 cells with the third change | lane's whole run; `make signoff` on `dbb8878` |
| top cells of its own | about 45,600 | 45,618 (synthesis); 46,252 with the third change | top's whole run; `make signoff` on `dbb8878` |
| outline | lane at most 15,800 um2, top at most 127,500 um2 | lane 15,365 um2, top 125,447 um2 | whole runs |
| lane starting utilization | 58% | 58.5% at the floorplan (58.8% with taps); final 64.2% | `scripts/targets/cell_budgets.py`; lane's whole run |
| top channels | at most 12 um | 9.9 um between lanes | `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells | lane 25.0%, top 15.9% | `scripts/targets/cell_budgets.py` |
| hold buffers | lane under 8%, top under 10% of cell area | lane 1.55% (1,442 HB4xp67: 398 at the clock tree, 1,044 at global route); top 2.40% (2,652, 99.8% BUFx2: 1,141 at the tree, 1,506 at global route, 5 HB4xp67 in the ECO) | `scripts/targets/hold_buffers.py` in `make handoff` |
| scan chains | at most about 1,000 flops, one clock each | lane 15 of 938 or 939 and one of 828, all shift in simulation; top 11 of 948 or 949, 163 and 82, all shift in simulation (70,275 flops) | `scripts/scan_sim/scan_sim.py`, `scripts/check_floorplan.py` |
| coverage | 90% of lines and branches | lane 100% and 99.7%; top 99.4% and 98.9% | whole runs |
| mutants | 26 of 30 and 14 of 20 | by each level's own bench: lane 30 of 30 and 18 of 20; top 29 of 30 and 20 of 20 (96.7% of all by its own bench alone); every survivor is explained in its sign-off configuration | whole runs |
| core_clk insertion at lane flops | at most 590 ps | 511.4 ps at SS on the layout of `548f2a9` with the flavor ECO (483.4 ps at SS, 404.5 TT, 364.7 FF on `c3b80e3`) | `scripts/targets/clock_tree.py` in `make targets-signoff` on the layout of `548f2a9` with the flavor ECO (run record *make signoff*, "Lane slew fix on the run of 548f2a9") |
| core_clk insertion at top flops | at most 350 ps | 465.0 ps at SS, 387.4 TT, 349.1 FF on the layout of `548f2a9` (missed at SS and TT; 478.3, 399.4 and 360.0 ps on `c3b80e3`) | as above |
| skew within a partition | at most 80 ps | top core_clk 98.5 ps at SS, 95.7 TT, 96.7 FF and top mac_clk 97.6 ps at SS on the layout of `548f2a9` (missed; `c3b80e3` gave core_clk 97.3, 95.6 and 96.7 ps with mac_clk within 80 ps); 62.2 ps in each lane at SS on `c3b80e3` | as above |
| skew across the hierarchy | at most 100 ps | 89.3 ps at SS, 89.7 TT, 92.8 FF on the layout of `548f2a9` (68.0, 66.9 and 68.0 ps on `c3b80e3`) | as above |
| IR drop | lane 1%, top 2% of the supply | lane 0.39% VDD and 0.41% VSS; top 1.10% VDD and 1.14% VSS; sum of both levels 1.49% and 1.54% of 3% | whole runs; `scripts/targets/ir_split.py` |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its
`SIGNOFF PASS` at every level signs the design off. It also uses Verilator, Icarus Verilog, Yosys,
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both levels (lock, design, bench, coverage, mutants), the lane through global placement with its constraint, supply, floorplan and early sign-off checks, the top's early sign-off, the four-state reset check and the reset race testbenches |
| `make lane-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level; each stage saves a database under `build/` |
| `make lane-sizes` | the lane synthesized at `LANE_PORTS` 6, 8 and 10 |
| `make flow-ci` | the flow part of `make ci` |
| `make lane-final`, `make top-final` | a level through clock tree, routing and GDS; the lane finished from its route unless `LANE_ECO=1` and then given its slew ECO by flavor (`flow/common/flavor_eco.tcl`), the top through its timing ECO unless `TOP_ECO=0`, with the trunk's clock ECO only if `FHC_TRUNK_CLOCK_ECO=1` (`flow/fhc_top/clock_eco.tcl`; it broke hold on its one run) |
| `make handoff` | the hand-off views of both levels from their final databases: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, stand-alone SDC whose reference points `fhc_corner` selects, and the hold-buffer report (see `runs/fhc_handoff.rst`) |
| `make handoff-shell` | the top's abstract and timing models read into OpenROAD above the top, in a shell that places the top as a macro with flip-flops on core_clk, mac_clk and apb_clk and times setup and hold through six of its pins at SS, TT and FF; the last step of `make handoff`, and `HANDOFF=` names another build's hand-off folder |
| `make lane-eco`, `make top-eco` | the timing ECO on a level's routed database (`flow/common/eco.tcl` with the level's edits): repair on the extracted wires, then the block routed again along its global routes; `FHC_ECO_REPAIR=slew` repairs slew only. The default flow uses the lane's ECO in neither form; both last ran on the routed lane of commit `548f2a9` (run record *make signoff*, "Lane slew fix on the run of 548f2a9") |
| `make signoff` | every level from a clean checkout to GDS and views, a whole sign-off run of each level, and the project's own target scripts, with the start of each step printed (189 minutes on commit `4b5c508` on this machine; outside CI) |
| `make top-cts-binary` | the fifth attempt's clock tree for the top (`flow/fhc_top/binary_tree.tcl`) from the top's placement into `build/fhc_top_binary`, read by the clock-tree script with the lane's clock-tree stage; `FHC_CLOCK=fifth` on any flow target builds the whole fifth attempt (top clock-tree record) |
| `make targets` | the project's own scripts on the final databases: floorplan and scan targets, scan shift simulation, the hand-off views and flat timing on them, cell budgets (`make targets-layout`), then clock-tree insertion, skew and windows and IR split, which read the sign-off reports (`make targets-signoff`) |
| `make clock-floor` | the least core_clk arrivals that the kit allows at the farthest top register, the far lane's pin and its port registers: repeater sweep, leaves and distances at SS on the placement estimate (`runs/clock_floor.rst`; about 35 s) |
| `make probe-apb-reset` | the top run `apb_reset` alone, which sweeps core resets across a table write; it passes since the `top_apb` fix and is also one of the bench's runs |
| `python3 scripts/scan_sim/scan_sim.py fhc_lane` | traces every scan chain of a level's database and flushes a pattern through all of them |
| `make xcheck-rtl` | four-state reset check of both levels' RTL in Icarus |
| `make races` | the reset race testbenches (`tb/races`) in Icarus: each holds one register that samples a synchronizer's output for one edge at the reset's assertion, and checks the ports; part of `make ci` |
| `make reference-registers` | writes the top's reference registers for the port budgets into both modes' constraints from the final layout; `make signoff` runs it before the top's sign-off, and the top's flow does not read the table |
| `python3 model/gen_lane_cases.py`, `python3 model/gen_top_cases.py` | rewrite the testbench case files from the reference model |

`build/` holds every run's output and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the function, resets, clocks, sizes, floorplan and checks
- `doc/interface.rst`: ports, registers, buses between the levels, and what happens where requests meet
- `doc/design_review.rst`: the review cases and the tests or runs that cover them
- `runs/`: the table of runs and a record of each run that decided something

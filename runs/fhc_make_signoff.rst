make signoff
============

``make signoff`` builds both levels from a clean checkout to GDS and views, runs a whole sign-off
of each level and the project's own scripts. It has run six times to its end on the project's 15-core
machine with 48 GB, each time from a clean clone of the repository with an empty ``build/``
folder: on commits ``e8b45c8`` (the fifth clock attempt), ``4b5c508`` (release 1.2), ``2a900d4``, ``c3b80e3`` (release 1.1), ``cc1becd``
and ``836e978`` (release 1.0). Its run on commit ``dbb8878`` was stopped in the top's repair after
global routing (below).

Releases
--------

Each release is one commit and one ``make signoff`` run of it. The README keeps a row for each;
this section keeps their detail.

Release 1.2
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - design
     - commit ``4b5c508``: release 1.1's RTL and flow, whose default flow built release 1.1's databases again; the hand-off timing models' clock-tree paths and the port budgets' reference registers changed (below)
   * - run
     - ``make signoff`` from a clean checkout of commit ``4b5c508`` with an empty home folder, 2026-12-28, 15:04 to 18:13 UTC, 189 minutes: lane 48 minutes (a CI run shared the machine for its first 22 minutes), top flow 106 minutes beside the lane's sign-off, top sign-off and layout targets 26 minutes, sign-off targets 7 minutes (the run record *make signoff*, "Run on commit 4b5c508"); the same target on commit ``2a900d4`` took 178 minutes ("Run on commit 2a900d4")
   * - verdicts
     - ``SIGNOFF PASS fhc_lane: 27 passed`` (setup +14.1 ps, hold +6.8 ps), ``SIGNOFF PASS fhc_top: 29 passed`` (setup +9.955 ps, hold +8.373 ps, against release 1.1's +10.0 and +8.4 ps, since the budgets count from the named registers); every own script passes, the shell check and the reference registers' check included, except the clock-tree script (the same six misses as release 1.1)
   * - changes
     - the top's abstract and timing models read back above the top (``make handoff-shell``); the timing models' clock-tree paths carry the lanes' own clock latency, which OpenROAD's model writer leaves out (hand-off record, "Clock-tree paths of the top's timing models"); the port budgets of core_clk and apb_clk count from one register per clock at every corner, chosen by a fixed rule and checked by ``scripts/handoff/reference_points.py`` (specification, "Budget reference points"; hand-off record, "Reference registers"); the least clock arrival that the kit allows (``make clock-floor``), the specification's clock windows set from it and reviewed (design review, K1 to K13); the fourth attempt at the top's insertion and skew as a flow option (``make top-cts-binary``); ``make signoff`` prints the start of each step
   * - fourth attempt
     - ``cts-27``: top registers at 394.6 ps at SS on the clock-tree script's estimate, against 505.2 ps for release 1.1 there; about 368 ps once release 1.1's difference to sign-off is taken off, and the skew across the hierarchy rose to 133.1 ps (105.1 ps with the lane's hubs moved half-way to its pin), so the tree was not routed (top clock-tree record)
   * - open items
     - the two top clock limits, with four attempts each in ``signoff/pending``; mac_clk's budgets still count from ``at_mean_arrival``'s register of each session, since no mac_clk flip-flop lies within 1% of the mean (the nearest 10.5 ps after it at SS; in this run that session register was the same flip-flop at every corner); the timing ECO counts from its own session's register (0.29 ps from the mean at most on this layout), not from the named one

Release 1.2 (commit ``4b5c508``) passes sign-off at both levels. The design is not signed off: the
specification counts it signed off when one ``make signoff`` gives ``SIGNOFF PASS`` at every level
and the project's own scripts pass, and the clock-tree script misses the specification's two top
clock limits, as in release 1.1, with the floor, the four attempts and the best figure in
``signoff/pending``.

A ``make signoff`` of commit ``90eb61e`` on another machine of the same kind gave release 1.1's
verdicts and figures in 250 minutes, against 198 minutes on this machine for ``c3b80e3``. At that
spread the steps of ``make signoff`` take about 4.2 hours, within 5.5. The target now prints when
each step starts, so each step's time is measured in its log.

Release 1.1
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - design
     - commit ``c3b80e3`` (RTL, constraints, flow and sign-off configuration)
   * - run
     - ``make signoff`` from a clean checkout, 2026-12-27, 19:00 to 22:19 UTC, 198 minutes
   * - databases
     - lane ``route-11``, top ``route-7`` with the timing ECO of ``eco-6``
   * - verdicts
     - lane ``SIGNOFF PASS`` (27 passed; 28 with ``--release``), top ``SIGNOFF PASS`` (29 passed; 30 with ``--release``)
   * - open items
     - top core_clk insertion (478.3 ps at SS against 350) and top skew (97.3 ps against 80), from ``scripts/targets/clock_tree.py``; listed in ``signoff/pending``
   * - records
     - this README, the run record *make signoff* ("Run on commit c3b80e3") and the other records under ``runs/``, ``signoff/pending``

Release 1.1 hands over both levels' GDS, abstracts, netlists, Liberty views and parasitics at SS,
TT and FF, and per-mode constraints, as ``make handoff`` writes them (``runs/fhc_handoff.rst``). The
open items are limits of the specification that the project's own clock-tree script checks and
the sign-off does not: the integrator gets the top's core_clk registers up to 128 ps later at SS
than the specification's 350 ps. The flat timing of both levels together, which times the built
trees' arrivals on the hand-off views, passes at SS and FF in both modes and at TT in shift.

The run of release 1.1, as the README gave it:

Both levels pass sign-off (``SIGNOFF PASS`` at each), and two clock-tree limits of the
specification are still missed (below), so the design is not signed off. One ``make signoff`` from a clean checkout of commit ``c3b80e3`` built
both levels from their RTL to GDS and views, ran a whole sign-off of each level and the project's
own scripts in 198 minutes on the project's 15-core machine (2026-12-27, 19:00 to 22:19 UTC; run
record *make signoff*, "Run on commit c3b80e3"):

- The lane (``route-11``, finished from its route) is ``SIGNOFF PASS fhc_lane: 27 passed``: setup
  +14.1 ps at SS, hold +6.8 ps at FF, clock-pin slew 43.8 ps, skew 62.2 ps, IR 0.40%, DRC, LVS,
  coverage, mutants and gate-level simulation.
- The top (``route-7`` with the timing ECO of ``eco-6``) is ``SIGNOFF PASS fhc_top: 29 passed``, the
  levels check among them (it read the lane's pass): setup +10.0 ps at SS, hold +8.4 ps at FF,
  clock-pin slew 51.6 ps, IR 1.14%, bench, coverage, mutants, gate-level simulation, equivalence,
  DRC and LVS.
- Each level's run was repeated with the release bars from a checkout of the same commit beside
  the locked limits' source, on the same build: ``SIGNOFF PASS fhc_lane: 28 passed`` and
  ``SIGNOFF PASS fhc_top: 30 passed``, the lock check passing in both.
- The project's own scripts pass, flat timing of both levels together included (setup +10.0 ps
  at SS, hold +6.8 ps at FF, shift hold +16.4 ps at TT), except the clock-tree script: the top's
  registers are reached at up to 478.3 ps at SS against 350 ps and spread over 97.3 ps against
  80. These two misses are listed in ``signoff/pending`` with four attempts each, their best
  figures and their cause, and ``make signoff`` therefore ends with an error from that script.

Release 1.0
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - design
     - commit ``836e978`` (RTL, constraints, flow and sign-off configuration)
   * - run
     - ``make signoff`` from a clean checkout, 2026-12-27, 01:18 to 06:06 UTC, 288 minutes
   * - databases
     - lane ``eco-6`` on ``route-8``, top ``route-6``
   * - verdicts
     - lane ``SIGNOFF OPEN`` (setup), top ``SIGNOFF OPEN`` (hold, slew, levels)
   * - records
     - this README, the run record *make signoff* and the other records under ``runs/``, ``signoff/pending``

Release 1.0 is not signed off, so ``signoff run signoff/NAME.toml --release``, which fails on any
open item, was not run. It goes ahead from these databases with the open items above.

Run on commit dbb8878 (the third RTL change, not finished)
-----------------------------------------------------------

Commit ``dbb8878`` carries the third change after the RTL freeze (specification, Verification):
the rate loop's page term, the answer to a TABLE_HI write that a core reset cuts short, and three
synchronized resets taken through one more register. It builds as one new run from the changed
RTL, with release 1.2's clock plan, and the top's reference registers written by ``make
reference-registers`` before its sign-off.

The lane was built first in a clean clone of commit ``b94449e``, whose lane RTL, constraints and
flow equal those of ``dbb8878`` (``make lane-final`` and ``make lane-abstract
LANE_VIEW_STAGE=6_final``, 21:21 to 23:32 UTC on 2026-12-29, beside three testbench sessions).
The clone then moved to ``dbb8878``, which changed no input of the lane's flow, and ``make
signoff`` started at 00:05 UTC on 2026-12-30 with an empty home folder. It found the lane's
stages up to date, wrote its views again and started the lane's sign-off and the top's flow:

.. code-block:: text

   make signoff: lane flow started at 00:05 UTC, 0 minutes in
   make signoff: lane views started at 00:05 UTC, 0 minutes in
   make signoff: lane sign-off and top flow started at 00:08 UTC, 3 minutes in

* ``SIGNOFF PASS fhc_lane: 27 passed`` (setup +27.6 ps at SS, hold +6.3 ps at FF; 45,093 cells
  at synthesis, 9,482.1 um2 of cells, 437,240 um of wire, 16.8 mW), against release 1.2's lane
  at +14.1 and +6.8 ps.
* The top synthesized at 46,252 cells (release 1.2: 45,618). Placement ended at 00:31 UTC and the
  clock stage at 00:40 UTC with setup +12.4 ps after its repair and 681 hold buffers.
* The top's global route took 50 minutes (3,028 s after pin access) and ended at about 01:35 UTC
  with no overflow and 801,458 um of wire. Its first pass left overflow, and each round of 30
  extra iterations ended with the router taking the non-default rule off one more clock net
  (GRT-0273 on ``clknet_0_apb_clk``, ``clknet_0_clk_top_tap37_net``,
  ``clknet_0_clk_top_tap24_net`` and ``clknet_0_clk_top_tap25_net``). The router's congestion
  reports put the overflow in a row of gcells at y = 40.5 um, x = 324 to 345 um, where the trunk
  net ``clk_trunk_node5_net`` (rule ``clock_trunk``) and ``clknet_0_clk_top_tap25_net`` each used
  200 tracks against a capacity of 15 to 18. The clock stage's delay cells for
  ``clk_top_tap50_net`` (``clk_delay_gate80_0`` to ``clk_delay_gate83_0``) and the SRAM clock
  buffer ``clk_sram_2`` lie there, at x = 343 um and y = 33 to 46 um. Release 1.2's run had one
  such net.
* The repair after the global route found 63 setup and 1,413 hold endpoints. At 02:12 UTC it had
  placed 1,330 hold buffers, and its worst hold endpoint had stayed at -134.8 ps
  (``u_qmgr/g_lane[1].g_port[4].hold[6]``, scan input) since its first rounds. The session ended
  the run there, so the top's detailed route, ECO, GDS, sign-off and the project's own scripts
  were not run on the changed design.

Run on commit e8b45c8 (fifth clock attempt as the default flow)
---------------------------------------------------------------

Run from a clean clone with an empty home folder from 21:05 UTC on 2026-12-28 to 00:39 UTC on
2026-12-29; the target printed ``make signoff: 214 minutes`` and ended with errors. The trials of
the fifth attempt in the working build (top clock-tree record) shared the machine for most of it.
This commit made the fifth clock attempt the default flow, without the clock ECO's partner window,
the detour edit for leaves and the 12 ps of ECO hold that came after it; it is not a release.

.. code-block:: text

   make signoff: lane flow started at 21:05 UTC, 0 minutes in
   make signoff: lane views started at 21:59 UTC, 53 minutes in
   make signoff: lane sign-off and top flow started at 22:00 UTC, 55 minutes in
   make signoff: top flow ended at 00:06 UTC, 180 minutes in
   make signoff: layout targets ended at 00:15 UTC, 190 minutes in
   make signoff: sign-off targets started at 00:32 UTC, 207 minutes in
   make signoff: 214 minutes

* ``SIGNOFF PASS fhc_lane: 27 passed`` (the lane with its hubs half-way to its pin).
* ``SIGNOFF FAIL fhc_top (not signed off): 24 passed; failed: slack, clocks, electrical, sdc,
  record``: setup -9.6 ps at SS (``u_qmgr/g_lane[2].commit_head[0]`` into ``u_framer``), one clock
  pin at 218.6 ps of slew at TT (``u_qmgr/g_lane[1].g_port[0].hold[33]``), one data pin at
  0.340 ns against 0.32 ns, the scan ports' budgets against the mean clock arrival (the
  constraints' reference registers belong to release 1.2's layout), and the record check (power
  170.2 mW, setup and wire 679,200 um against the recorded release).
* Own scripts: the reference registers' check failed for the same reason, so ``make handoff``
  wrote no top netlist and flat timing failed; cell budgets, floorplan and scan simulation passed.
  The clock-tree script: top insertion 348.6 ps at SS (293.3 TT, 266.0 FF), within 350; top skew
  87.3, 84.6 and 83.8 ps against 80; skew across the hierarchy 119.3, 108.0 and 102.2 ps against
  100.

On its own placement the fifth attempt's top came later and wider than on the trial, which
reused release 1.2's placement (326.0 ps and 68.3 ps there).

Run on commit 4b5c508
---------------------

Run from a clean clone with an empty home folder from 15:04 to 18:13 UTC on 2026-12-28; the target
printed each step's start and ``make signoff: 189 minutes``, and ended with an error from the
clock-tree script alone. A CI run (``.ci/run``) of the same commit ran beside the lane's flow in
another clone from 15:05 to 15:27 and passed, which is why the lane's flow took 48 minutes here
against 43 on commit ``2a900d4``.

.. code-block:: text

   make signoff: lane flow started at 15:04 UTC, 0 minutes in
   make signoff: lane views started at 15:52 UTC, 48 minutes in
   make signoff: lane sign-off and top flow started at 15:54 UTC, 49 minutes in
   make signoff: top flow ended at 17:40 UTC, 155 minutes in
   make signoff: top sign-off and layout targets started at 17:40 UTC, 155 minutes in
   make signoff: layout targets ended at 17:57 UTC, 173 minutes in
   make signoff: sign-off targets started at 18:06 UTC, 182 minutes in
   make signoff: 189 minutes

``SIGNOFF PASS fhc_lane: 27 passed`` (setup +14.1 ps, hold +6.8 ps) and ``SIGNOFF PASS fhc_top:
29 passed`` (setup +9.955 ps, hold +8.373 ps; 8,077.8 um2, 661,470 um of wire, 176.2 mW). The
flow's databases are those of commit ``2a900d4``: the ECO counted from the same register
(``u_regs/g_eaxc[12].eaxc_value[5]``) and gave the same hold-buffer counts (lane 1,442, 1.55%;
top 2,652, 2.40%). Sign-off's effective constraints count the core_clk budgets from
``u_regs/g_cfg[2].lane_wdata[30]`` and the apb_clk budgets from ``u_apb/apb_prdata[12]`` at SS,
TT and FF, and the mac_clk budgets from ``at_mean_arrival``'s ``u_axis/m_axis_tdata[23]`` at each
corner, so the top's setup and hold moved from +10.0 and +8.4 ps to +9.955 and +8.373 ps. Floorplan,
scan simulation, reference points (the constraints' reference registers among them), hand-off
views, the shell check, hold buffers, flat timing, cell budgets and IR split passed. The
clock-tree script missed the same six figures (top insertion 478.3, 399.4 and 360.0 ps, top skew
97.3, 95.6 and 96.7 ps). No run with the release bars was made.

Run on commit 2a900d4
---------------------

Run from a clean clone from 05:18 to 08:17 UTC on 2026-12-28; the target printed each step's start
and ``make signoff: 178 minutes``, and ended with an error from the clock-tree script and the new
shell check, as expected.

.. code-block:: text

   make signoff: lane flow started at 05:18 UTC, 0 minutes in
   make signoff: lane views started at 06:02 UTC, 43 minutes in
   make signoff: lane sign-off and top flow started at 06:03 UTC, 44 minutes in
   make signoff: top flow ended at 07:44 UTC, 145 minutes in
   make signoff: top sign-off and layout targets started at 07:44 UTC, 145 minutes in
   make signoff: layout targets ended at 08:01 UTC, 162 minutes in
   make signoff: sign-off targets started at 08:10 UTC, 171 minutes in

Both levels came out as on commit ``c3b80e3``: ``SIGNOFF PASS fhc_lane: 27 passed`` (setup
+14.1 ps, hold +6.8 ps) and ``SIGNOFF PASS fhc_top: 29 passed`` (setup +10.0 ps, hold +8.4 ps,
8,077.8 um2, 661,470 um of wire, 176.2 mW); the ECO made the same edits. Floorplan, reference
points, hand-off views, hold buffers, flat timing, cell budgets and IR split passed. The
clock-tree script missed the same six figures (top insertion 478.3, 399.4 and 360.0 ps, top skew
97.3, 95.6 and 96.7 ps). The shell check failed on the fast model's core_clk insertion (hand-off
record). No run with the release bars was made.

Run on commit c3b80e3
---------------------

Run from 19:00 to 22:19 UTC on 2026-12-27: the target printed ``make signoff: 198 minutes`` and
exited with an error, because the clock-tree script fails (below). Both whole sign-off runs ended
``SIGNOFF PASS``. Its lane is ``cts-15``, ``grt-22`` and ``route-11``, finished from its route;
its top is ``place-13``, ``cts-15``, ``grt-19``, ``route-7`` and the timing ECO of ``eco-6``.

What the commit changed since commit cc1becd
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Top ECO stage only (``flow/fhc_top/eco_edits.tcl``): a register that its cluster driver reaches
  only by a wire longer than twice its half-perimeter plus 10 um moves to a nearer driver of the
  same gate, and the constraints are read again on the extracted wires, so that the port budgets
  count from the routed tree's mean-arrival register (run record *Top route*, "ECO with moved
  registers and measured reference points (eco-6)").

Time
~~~~

The times are those of the logs' and results' files.

.. list-table::
   :header-rows: 1

   * - step
     - started
     - minutes
   * - lane synthesis, floorplan and placement
     - 19:00
     - 4.9
   * - lane clock tree (``cts-15``)
     - 19:05
     - 2.0
   * - lane global route and repair (``grt-22``)
     - 19:07
     - 8.1
   * - lane detailed route (``route-11``, 12 threads)
     - 19:15
     - 26.0
   * - lane finish, report and views
     - 19:41
     - 4.0
   * - lane whole sign-off (8 jobs, beside the top's flow)
     - 19:45
     - 11.2
   * - top synthesis, floorplan and placement (``place-13``)
     - 19:45
     - 8.9
   * - top clock tree (``cts-15``)
     - 19:54
     - 3.6
   * - top global route and repair (``grt-19``)
     - 19:58
     - 32.7
   * - top detailed route (``route-7``, 12 threads)
     - 20:31
     - 35.7
   * - top timing ECO (``eco-6``'s edits, 12 threads)
     - 21:07
     - 34.9
   * - top finish and report
     - 21:42
     - 1.8
   * - top whole sign-off (12 jobs)
     - 21:43
     - 28.1
   * - own scripts without sign-off reports (beside the top's sign-off)
     - 21:43
     - 19
   * - clock-tree and IR-split scripts
     - 22:11
     - 7.5
   * - all of ``make signoff``
     - 19:00
     - 198

The lane's stages took less time than in the run on commit ``cc1becd`` (global route 8.1 against
16.3 minutes, detailed route 26.0 against 43.4) with the same rounds and figures; the cause of the
difference was not examined. From 20:24 to 20:38 a lane sign-off run with the release bars (8
jobs, below) ran beside the top's global route, outside the target.

Lane
~~~~

The lane came out equal to ``route-11``: the global route's log lines and the final DEF are the
same as in the run on commit ``cc1becd`` (equal checksums), and the detailed route took the same 8
rounds (26,905 violations after the first, then 4,726, 3,973, 141, 16, 10, 10 and 0) at 21.9 GB.
The whole sign-off run (``signoff run signoff/fhc_lane.toml -j 8``, 11 minutes) ended:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 324 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fhc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup +14.1 ps at SS (+101.1 at TT, +141.2 at FF), hold +6.8 ps at FF (+16.4 at TT, +26.3 at SS),
the same in the shift mode; clock-pin slew 43.8 ps, skew 62.2 ps; 9,467.1 um2 of cells (64.2%),
438,698 um of wire, 16.7 mW, IR drop 0.40%; lines 100%, branches 99.7%, mutants 30 of 30 and 18
of 20.

The lock check is not applicable in a clean clone, which holds no copy of the locked limits'
source. The lane's run was repeated with the release bars from a checkout of the same commit
beside that source, on the same build (``signoff run signoff/fhc_lane.toml --release -j 8`` into
a folder of its own, 14 minutes, beside the top's global route):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS fhc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
~~~

Placement, clock tree, global route and detailed route came out equal to those of the run on
commit ``cc1becd`` (the global route's and the detailed route's log lines are the same; 7 rounds,
21,284 violations after the first, then 2,451, 1,574, 40, 6, 6 and 0, at 19.8 GB). The ECO made
the edits of ``eco-6``, with the same log lines:

.. code-block:: text

   ECO: 5 repeaters on clock-gate branches
   ECO: u_framer/chunk_bytes\[34\]$_SDFF_PP0_ moved from clk_gate_driver143 (32.3 um) to clk_gate_driver142 (9.5 um)
   ECO: u_qmgr/g_lane\[1\].g_port\[1\].hold\[52\]$_DFF_P_ moved from clk_gate_driver227 (27.7 um) to clk_gate_driver226 (3.1 um)
   ECO: core_clk port budgets now count from u_regs/g_eaxc[12].eaxc_value[5]$_DFF_P_/CLK
   ECO: 75 cells new, resized or moved; 159 nets touched

It added 5 hold buffers, routed all 52,747 signal wires again clean in 7 rounds (21,182 violations
after the first, then 2,532, 1,677, 31, 4, 4 and 0) and read +10.0 ps of setup and +8.4 ps of hold
on its own extraction. The whole sign-off run (``signoff run signoff/fhc_top.toml -j 12``, 28
minutes) ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 155 s
   PASS  clocks       22 of 22 items passed, 508 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fhc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures equal those of ``eco-6`` in every entry of the report: setup +10.0 ps at SS (+152.1
at TT, +212.0 at FF), hold +8.4 ps at FF (+17.6 at TT, +29.6 at SS), the same in the shift mode;
clock-pin slew 51.6 ps, port skew 62.5 ps, IR drop 1.14%; 8,077.8 um2 of cells (67.5% with the
macros), 661,467 um of wire, 176.2 mW; bench 48.48 Gb/s (757 framer entries per 1,000 cycles),
lines 99.4% and branches 98.9% (99.3% and 98.8% by the top's own bench), mutants 96.7% and 100%.
The DRC deck ran on 260 of the die's 1,296 windows, as sign-off draws them. The levels check read
the lane's ``SIGNOFF PASS``.

Sign-off reads the constraints in one session a corner, so ``at_mean_arrival`` took a different
core_clk register at each corner than the ECO's session of SS and FF together. Its effective
constraints (``timing/func/CORNER/effective.sdc``) count the top's core_clk port budgets from
``u_qmgr/g_lane[3].g_port[2].hold[50]`` at SS, ``u_regs/g_cfg[3].lane_wdata[20]`` at TT and
``u_qmgr/g_lane[1].lost_mask[0]`` at FF, where the ECO took ``u_regs/g_eaxc[12].eaxc_value[5]``.
The ECO's 8 ps of hold in hand covered the difference; no rule yet makes the two pick alike.

The top's run was likewise repeated with the release bars from that checkout on the same build,
after the target had ended (``signoff run signoff/fhc_top.toml --release -j 14`` into a folder of
its own, 22:20 to 22:44, 24 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 190 s
   PASS  clocks       22 of 22 items passed, 565 s
   PASS  mutants      2 of 2 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 1364 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fhc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own scripts
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/check_floorplan.py``
     - pass at both levels (lane: 15 chains of 938 or 939 flops and one of 828; top: 11 of 948 or
       949, 163 and 82)
   * - ``scripts/scan_sim/scan_sim.py``
     - pass: lane 16 chains, 14,900 flops; top 77 chains, 70,275 flops
   * - ``make handoff`` with ``scripts/handoff/check_views.py``
     - pass: 26 views
   * - ``scripts/targets/hold_buffers.py``
     - pass: lane 1,442 (1.55% of cell area: 398 at the tree, 1,044 at global route, all
       HB4xp67); top 2,652 (2.40%: 1,141 at the tree, 1,506 at global route, 5 in the ECO)
   * - ``scripts/targets/flat_timing.py --handoff``
     - pass: setup +10.0 ps at SS (a top path), hold +6.8 ps at FF, shift hold +26.3 ps at SS and
       +16.4 ps at TT (each the lane's own worst path)
   * - ``scripts/targets/cell_budgets.py``
     - pass: SLVT lane 25.0%, top 15.9%; lane starting utilization 58.5%; channels 9.936 um
   * - ``scripts/targets/clock_tree.py --stage final``
     - fail: top insertion 478.3 ps at SS (399.4 TT, 360.0 FF) against 350, top skew 97.3 ps
       (95.6, 96.7) against 80; lane insertion 483.4 ps and cross skew 68.0 ps pass
   * - ``scripts/targets/ir_split.py``
     - pass: VDD 0.388% in the lane and 1.098% at the top, 1.485% together; VSS 0.405% and
       1.138%, 1.543%

.. code-block:: text

   corner  figure          ps     limit  result  worst at
   SS      lane insertion  483.4  590    ok      u_lane1/u_stage/g_buffer[4].u_buffer/re_select[11]$_SDFF_PN0_
   SS      top insertion   478.3  350    FAIL    u_qmgr/g_lane[2].g_port[5].hold[49]$_DFF_P_
   SS      skew            97.3   80     FAIL    top core_clk
   SS      cross skew      68.0   100    ok      u_regs/cfg_req[1]$_SDFF_PN0_ -> u_lane1/u_regs/request_wdata[1]$_SDFFE_PN0P_

The top's registers lie at 381.0 to 478.3 ps at SS; each lane's at 410.8 to 483.4 ps (62.2 ps of
skew), 178.8 to 241.3 ps after its pin, which the trunk reaches at 232.0 to 242.1 ps. The two
misses are the ones that ``signoff/pending`` lists with three attempts (``clock-top-insertion``,
``clock-top-skew``); they are the only items of the run that fail.

Run on commit cc1becd
---------------------

Run from 13:03 to 17:00 UTC on 2026-12-27: the target printed ``make signoff: 237 minutes``. Its
lane is ``cts-15``, ``grt-22`` and ``route-11``, finished from its route; its top is
``place-13``, ``cts-15``, ``grt-19``, ``route-7`` and the timing ECO ``eco-5``.

What the commit changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Lane: finished from its route (no ECO); the repairs after the clock tree and after global
  routing keep more setup on the pool's cross-pool paths and 8 ps more hold into the packer's
  output queue (run record *Lane route*, "Finished from the route").
- Top: finished from its timing ECO, which keeps 8 ps of hold (run record *Top route*, "Timing
  ECO on route-6").
- The own scripts that read no sign-off report run beside the top's sign-off.

Time
~~~~

The times are those of the logs' and results' files.

.. list-table::
   :header-rows: 1

   * - step
     - started
     - minutes
   * - lane synthesis, floorplan and placement
     - 13:03
     - 7.7
   * - lane clock tree (``cts-15``)
     - 13:11
     - 3.5
   * - lane global route and repair (``grt-22``)
     - 13:15
     - 16.3
   * - lane detailed route (``route-11``, 12 threads)
     - 13:31
     - 43.4
   * - lane finish, report and views
     - 14:14
     - 6.7
   * - lane whole sign-off (8 jobs, beside the top's flow)
     - 14:21
     - 15
   * - top synthesis, floorplan and placement (``place-13``)
     - 14:21
     - 12.5
   * - top clock tree (``cts-15``)
     - 14:33
     - 4.2
   * - top global route and repair (``grt-19``)
     - 14:38
     - 35.7
   * - top detailed route (``route-7``, 12 threads)
     - 15:13
     - 35.6
   * - top timing ECO (``eco-5``, 12 threads)
     - 15:49
     - 35.7
   * - top finish and report
     - 16:25
     - 1.7
   * - top whole sign-off (12 jobs)
     - 16:26
     - 28.3
   * - own scripts without sign-off reports (beside the top's sign-off)
     - 16:26
     - 19
   * - clock-tree and IR-split scripts
     - 16:55
     - 6
   * - all of ``make signoff``
     - 13:03
     - 237

Lane
~~~~

The lane came out equal to ``route-11`` (run record *Lane route*, "Finished from the route") in
every figure that its logs and its sign-off print: the same placement and clock tree, 39 repair
buffers and 1,044 hold buffers in the global route's repair, and a detailed route of 8 rounds
(26,905 violations after the first, then 4,726, 3,973, 141, 16, 10, 10 and 0) in 43 minutes at
22.4 GB. The whole sign-off run (``signoff run signoff/fhc_lane.toml -j 8``, 15 minutes) ended:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 200 s
   PASS  clocks       16 of 16 items passed, 487 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fhc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup +14.1 ps at SS (+101.1 at TT, +141.2 at FF), hold +6.8 ps at FF (+16.4 at TT, +26.3 at SS),
the same in the shift mode; clock-pin slew 43.8 ps, skew 62.2 ps; 9,467.1 um2 of cells (64.2%),
438,698 um of wire, 16.7 mW, IR drop 0.40%; lines 100%, branches 99.7%, mutants 30 of 30 and 18
of 20.

The lock check is not applicable in a clean clone, which holds no copy of the locked limits'
source. The lane's run was therefore repeated with the release bars from a checkout of the same
commit beside that source, on the same build (``signoff run signoff/fhc_lane.toml --release -j 4``
into a folder of its own, 21 minutes, beside the top's global route, where the top's flow used
one thread):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS fhc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
~~~

The clock stage balanced 414 register groups to 433.1 to 464.0 ps in three passes (619 delay
buffers), and hung the lane pins at 275.3 to 282.5 ps. The global route's repair took 35.7
minutes (797 hold buffers at 12 ps, against 60 minutes and 925 buffers in the run on release 1.0).
Detailed routing ended clean in 7 rounds (21,284 violations after the first, then 2,451, 1,574,
40, 6, 6 and 0) in 35.6 minutes at 19.8 GB. The ECO read +8.1 ps of setup and +6.0 ps of hold on
its own extraction, put repeaters on 5 branches of u_ctab's answer[2] gate (0.379 to 0.388 ns of
slew at SS), 54 slew buffers, 1 resize and 2 hold buffers, routed all 52,754 signal wires again
clean in 7 rounds (35.7 minutes) and then read +14.8 ps of setup and +7.9 ps of hold.

The whole sign-off run (``signoff run signoff/fhc_top.toml -j 12``, 28 minutes) ended:

.. code-block:: text

   FAIL  slack        35 of 39 items passed, 356 s
         fail hold/func/TT: -0.002293 ns (at least 0), scan_in[73] to u_regs/g_count[2].low_full$_SDFF_PN0_/SI; 1 of 23810 endpoints miss, by 0.002293 ns in all
         fail hold/func/FF: -0.009707 ns (at least 0), scan_in[73] to u_regs/g_count[2].low_full$_SDFF_PN0_/SI; 1 of 23810 endpoints miss, by 0.009707 ns in all
         fail hold/shift/TT: -0.002293 ns (at least 0), scan_in[73] to u_regs/g_count[2].low_full$_SDFF_PN0_/SI; 1 of 23809 endpoints miss, by 0.002293 ns in all
         fail hold/shift/FF: -0.009707 ns (at least 0), scan_in[73] to u_regs/g_count[2].low_full$_SDFF_PN0_/SI; 1 of 23809 endpoints miss, by 0.009707 ns in all
   FAIL  clocks       20 of 22 items passed, 644 s
         fail slew/func/TT: 212.64 ps (at most 60), u_qmgr/g_lane[1].g_port[1].hold[52]$_DFF_P_/CLK; 2 of 10709 pins over
         fail slew/shift/TT: 212.64 ps (at most 60), u_qmgr/g_lane[1].g_port[1].hold[52]$_DFF_P_/CLK; 2 of 10709 pins over
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL fhc_top (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults

The top's levels check passed for the first time: it read the lane's ``SIGNOFF PASS``. Setup
passes (+14.8 ps at SS), and so do slew on data pins, bench (48.48 Gb/s, 757 framer entries per
1,000 cycles), coverage (99.4% of lines, 98.9% of branches), mutants (96.7% and 100%), gate-level
simulation, equivalence, LVS, DRC and IR (1.14%). Cells take 8,077.5 um2, 661,904 um of wire,
176.2 mW. Two items fail, neither of them on the pending list, so the verdict is ``FAIL``:

- Hold misses by 9.7 ps at FF and 2.3 ps at TT on one path, from the scan input ``scan_in[73]``
  through its input buffer straight into a scan input of ``u_regs``. The port budget counts from
  the register nearest the mean clock arrival. The flow measured that register after the tree,
  on the placement estimate (``u_regs/g_cfg[1].lane_wdata[27]``, 281.6 ps at FF on the final
  wires), and its written constraints keep it; sign-off measures on the final layout and takes
  ``u_regs/g_eaxc[16].eaxc_value[9]`` (264.0 ps at FF). The ECO, working to the flow's register,
  read +7.9 ps on this path. Reading the constraints again on sign-off's FF extraction gives
  -9.7068 ps, sign-off's figure; with the flow's written constraints the same session gives
  +7.9303 ps.
- Clock-pin slew misses at TT on two registers: ``u_qmgr/g_lane[1].g_port[1].hold[52]`` (212.6
  ps) and ``u_framer/chunk_bytes[34]`` (94.7 ps), against 60 ps. Each is a cluster register on
  the far side of a queue SRAM from its cluster driver. The wire of ``clk_gate_driver227`` runs
  204.5 um (37.5 um on M2, 166.1 um on M3, down to the die's south edge at y = 2.5 um and back,
  around ``u_qram3``) to a register 27.7 um away, 23.9 fF and 7.3 kohm in sign-off's extraction;
  that of ``clk_gate_driver143`` runs 114.5 um around ``u_qram4`` over a half-perimeter of 37.2 um.
  The detour was in ``route-7`` already, and the ECO's detailed route followed the same global
  route. Of the 1,852 clock nets of the top, these two have the largest ratio of routed length to
  half-perimeter among the cluster drivers' nets (4.95 and 2.43; the next is under 1.6).

Both causes are in the top's ECO stage: its repair works to stale reference points, and its
edits leave clock wires that detour. The ECO's edits now measure the reference points again and
move such registers to a nearer driver of the same gate; the run of those edits on this run's
route is ``eco-6`` (run record *Top route*).

Own scripts
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/check_floorplan.py``
     - pass at both levels (lane: 15 chains of 938 or 939 flops and one of 828; top: 11 of 948 or
       949, 163 and 82)
   * - ``scripts/scan_sim/scan_sim.py``
     - pass: lane 16 chains, 14,900 flops, 996 shift cycles; top 77 chains, 70,275 flops, 1,067
       shift cycles
   * - ``make handoff`` with ``scripts/handoff/check_views.py``
     - pass: 26 views
   * - ``scripts/targets/hold_buffers.py``
     - pass: lane 1,442 (1.55% of cell area: 398 at the tree, 1,044 at global route, all
       HB4xp67); top 2,649 (2.39%: 1,141 at the tree, 1,506 at global route, 2 in the ECO)
   * - ``scripts/targets/flat_timing.py --handoff``
     - pass: setup +14.1 ps at SS, hold +6.8 ps at FF, shift hold +26.3 ps at SS and +16.4 ps at
       TT (each the lane's own worst path)
   * - ``scripts/targets/cell_budgets.py``
     - pass: SLVT lane 25.0%, top 15.9%; lane starting utilization 58.5%; channels 9.936 um
   * - ``scripts/targets/clock_tree.py --stage final``
     - fail: top insertion 477.7 ps at SS (398.8 TT, 359.4 FF) against 350, top skew 97.1 ps
       (94.5, 95.7) against 80; lane insertion 483.3 ps and cross skew 68.0 ps pass
   * - ``scripts/targets/ir_split.py``
     - pass: VDD 0.388% in the lane and 1.098% at the top, 1.485% together; VSS 0.405% and
       1.138%, 1.543%

.. code-block:: text

   corner  figure          ps     limit  result  worst at
   SS      lane insertion  483.3  590    ok      u_lane1/u_stage/g_buffer[4].u_buffer/re_select[11]$_SDFF_PN0_
   SS      top insertion   477.7  350    FAIL    u_qmgr/g_lane[2].g_port[5].hold[49]$_DFF_P_
   SS      skew            97.1   80     FAIL    top core_clk
   SS      cross skew      68.0   100    ok      u_regs/cfg_req[1]$_SDFF_PN0_ -> u_lane1/u_regs/request_wdata[1]$_SDFFE_PN0P_

The top's registers lie at 380.6 to 477.7 ps at SS; each lane's at 411.1 to 483.3 ps (62.2 ps of
skew), 178.8 to 241.3 ps after its pin, which the trunk reaches at 232.3 to 242.0 ps. These two
misses are the ones that ``signoff/pending`` lists with three attempts (``clock-top-insertion``,
``clock-top-skew``).

Run on commit 836e978 (release 1.0)
-----------------------------------

``make signoff`` ran from a clean checkout of commit ``836e978``, with an empty ``build/``
folder, on the project's 15-core machine with 48 GB, from 01:18 to 06:06 UTC on 2026-12-27 (288 minutes,
as the target printed). It built the lane from its RTL to GDS and its
views, ran the lane's whole sign-off beside the top's flow, then the top's whole sign-off and the
project's own scripts (``make targets``). Its lane is ``cts-12``, ``grt-16``, ``route-8`` and the
timing ECO ``eco-6``; its top is ``place-11``, ``cts-13``, ``grt-18`` and ``route-6``, finished
from its route. Release 1.0 rests on these databases.

What the commit changed
~~~~~~~~~~~~~~~~~~~~~~~

- Lane: a pool slot gate of 32 registers is split in two gates of 16 at the clock-tree stage. As
  one ICGx5 its registers saw up to 72.1 ps of clock-pin slew at TT (route-7) and 78.1 ps after
  the ECO (eco-5).
- Top: a large clock gate that stands more than 80 um from one of its cluster drivers is moved to
  their centre. On route-5 the gate of u_ctab's answer[2] registers stood 106 to 125 um from five
  of its eight drivers, whose inputs reached 0.409 ns of slew at SS. Six gates moved.
- Detailed routing and the lane's ECO run at 12 threads (6 before), and the top's sign-off at 12
  jobs. Every detailed route in the target runs alone.

Time
~~~~

.. list-table::
   :header-rows: 1

   * - step
     - started
     - minutes
   * - lane synthesis, floorplan and placement
     - 01:18
     - 7
   * - lane clock tree (``cts-12``)
     - 01:25
     - 1.5
   * - lane global route and repair (``grt-16``)
     - 01:26
     - 7.6
   * - lane detailed route (``route-8``, 12 threads)
     - 01:34
     - 30.6
   * - lane timing ECO (``eco-6``, 12 threads)
     - 02:05
     - 44
   * - lane finish, report and views
     - 02:49
     - 5
   * - lane whole sign-off (beside the top's flow)
     - 02:54
     - 16
   * - top synthesis, floorplan and placement (``place-11``)
     - 02:54
     - 13
   * - top clock tree (``cts-13``)
     - 03:07
     - 4.8
   * - top global route and repair (``grt-18``)
     - 03:12
     - 60
   * - top detailed route (``route-6``, 12 threads)
     - 04:12
     - 42
   * - top finish and report
     - 04:54
     - 3
   * - top whole sign-off (12 jobs)
     - 04:57
     - 42
   * - own scripts (``make targets``)
     - 05:39
     - 27
   * - all of ``make signoff``
     - 01:18
     - 288

Lane
~~~~

The clock tree split 232 of the 322 clock gates, and the global route's repair met its 30 ps setup
margin and its 10 ps hold margin. Detailed routing ended clean in 8 rounds and 30.6 minutes at
22.6 GB (25,959 violations after the first round, then 4,733, 4,088, 148, 14, 2, 2 and 0). The
ECO read 25.5 ps of setup miss on one endpoint on the routed wires, repaired 1,361 cells on 2,017
nets with 25 ps of margin, took up all 47,708 signal wires and routed them again clean in 8 rounds
(34.9 minutes, 24.9 GB peak), and then read -24.5 ps on the extracted wires, with 142.9 ps of
total miss. No slot gate needed the ECO's stronger cell.

The whole sign-off run (``signoff run signoff/fhc_lane.toml -j 8``, 16 minutes) ended:

.. code-block:: text

   OPEN  slack        32 of 33 items passed, 162 s
         fail setup/func/SS: -0.02448 ns (at least 0), u_stage/g_buffer[16].largest[6]$_DFF_P_/QN to u_stage/g_buffer[0].largest[3]$_DFF_P_/D; 20 of 30388 endpoints miss, by 0.1429 ns in all
   FAIL  clocks       16 of 17 items passed, 402 s
         fail pending/*: nothing fails under the pending row fhc_lane:clocks: remove the row
   FAIL  record       15 of 16 items passed, 0 s
         fail hold_slack_ns: 0.005976, recorded as -0.014922 (within 0.0188)
   SIGNOFF FAIL fhc_lane (not signed off): 24 passed; failed: clocks, record; open: slack

Clock slew now passes (46.2 ps at TT against 60, on ``u_widthsel``, none in the pool), and so
does hold (+6.0 ps at FF, +15.8 at TT, +27.2 at SS), so the pending row on clocks and the slack
row's hold part are removed. The record check failed only because ``runs/signoff.csv`` still held
eco-5's hold figure, since the target runs without ``--record``. The figures: 9,501.8 um2 of
cells, 16.8 mW, IR drop 0.38% on VDD and 0.40% on VSS.

Setup misses on 20 endpoints, every one a path between two pool buffers' ``largest`` registers.
The worst starts at ``g_buffer[16]`` and ends at ``g_buffer[0]``, 1.13 ns of data arrival through
three wire repeaters, the compare and a second set of repeaters. Its launch clock arrives 255.5 ps
after the pin (through ``clk_big_feed8``, whose five gates carry 25.2 fF) and its capture clock
199.0 ps after it (through ``clk_big_feed0``, 15.8 fF), so the path loses 41 ps to skew after
the reconvergence credit. The large gates' feed buffers are not balanced against each other: they
are placed at the centres of their gates and driven from one hub. The logic is already in SLVT
cells, and the ECO's repair could not close it.

The lane's run was then repeated on the same database with its pending rows brought to these
results and ``--record`` (``signoff run signoff/fhc_lane.toml -j 6 --record``, 19 minutes, beside
the top's global route), which wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN fhc_lane (not signed off): 25 passed; open: slack

Only the pending rows of the lane were changed in the checkout for that run. The top's rows and
everything that the top's flow and sign-off read stayed as committed.

Top
~~~

The trunk moved six large gates to their drivers' centre (u_ctab's four answer gates, u_framer's
byte gate and u_regs' table-low gate), and the tree builder balanced 414 register groups to 435.5
to 466.3 ps in three passes. The global route's repair took 60 minutes, 12.1 of them in slew repair
and most of the rest in hold repair at 12 ps (925 buffers). Detailed routing at 12 threads ended
clean in 8 rounds and 42 minutes at 20.2 GB (20,363 violations after the first round, then 2,555,
1,625, 28, 12, 3, 3 and 0).

The whole sign-off run (``signoff run signoff/fhc_top.toml -j 12``, 42 minutes, DRC 39 of them)
ended:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 187 s
         fail slew/func/SS: 14 pins over; worst place9139/A 0.3952 ns (at most 0.32), u_regs/_05904_/Y 0.3756 ns (at most 0.32)
         fail slew/func/FF: 12 pins over; worst clk_gate_driver297/A 0.353 ns (at most 0.32), clk_gate_driver294/A 0.351 ns (at most 0.32)
   OPEN  slack        37 of 39 items passed, 193 s
         fail hold/func/FF: -0.013959 ns (at least 0), u_regs/table_low[1]$_SDFF_PN0_/QN to u_ctab1/u_ram/wd_in[1]; 17 of 23810 endpoints miss, by 0.06901 ns in all
   FAIL  clocks       22 of 23 items passed, 744 s
         fail pending/*: nothing fails under the pending row fhc_top:clocks: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
         fail fhc_lane: build/signoff/fhc_lane/report.json says FAIL
   FAIL  goals        2 of 3 items passed, 0 s
         fail pending/*: nothing fails under the pending row fhc_top:goals: remove the row
   FAIL  record       12 of 16 items passed, 0 s
   SIGNOFF FAIL fhc_top (not signed off): 23 passed; failed: clocks, goals, record; open: slack, electrical, levels

Setup passes at every corner (+3.5 ps at SS), and so do the clock checks: the moved gates closed
the 12 clock pins over the slew limit of route-5. Bench (48.48 Gb/s on the output, 757 framer
entries per 1,000 cycles), coverage (99.3% of lines, 98.8% of branches), mutants (96.7% and
95.0%), gate-level simulation, equivalence, LVS, DRC and IR pass. Hold misses by 14.0 ps at FF on
17 paths from u_regs' table-low registers into u_ctab1's write data. The SRAM's clock pin is
reached through 92 ps of wire at FF from its buffer ``clk_sram_8`` (0.209 ns of slew there), so the
SRAM is clocked later than the global route's repair estimated:

.. code-block:: text

     1   42.5856    0.0102    0.0162    0.2735 ^ clk_sram_8/Y (BUFx8_ASAP7_75t_SL)
                    0.2090    0.0923    0.3658 ^ u_ctab1/u_ram/clk (fakeram_256x64)

Slew misses on 14 pins at SS: the net from ``u_regs/_05904_`` to ``place9139`` (0.395 ns) and the
inputs of eleven cluster drivers behind u_qmgr's hold gates of one lane (up to 0.346 ns at SS and
0.353 ns at FF), whose gates stand within 80 um of their drivers and were not moved. The clocks and
goals rows of ``signoff/pending`` had nothing left under them, and the record check compared with
figures that route-5 never recorded.

Own scripts
~~~~~~~~~~~

``make targets`` ran the floorplan and scan checks, the scan shift simulation, ``make handoff``
and the target scripts on the final databases (27 minutes):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/check_floorplan.py``
     - pass at both levels (lane: 15 chains of 938 or 939 flops and one of 828; top: 11 of 948 or
       949, 163 and 82)
   * - ``scripts/scan_sim/scan_sim.py``
     - pass: lane 16 chains, 14,900 flops; top 77 chains, 70,275 flops
   * - ``make handoff`` with ``scripts/handoff/check_views.py``
     - pass: 26 views; hold buffers traced to their stages at both levels
   * - ``scripts/targets/hold_buffers.py``
     - pass: lane 777 (0.83% of cell area: 398 at the tree, 378 at global route, 1 in the ECO,
       99.9% HB4xp67), top 3,682 (3.29%: 1,397 and 2,285, all BUFx2)
   * - ``scripts/targets/flat_timing.py --handoff``
     - fail: setup -24.5 ps at SS on 80 endpoints (the lane's 20 in each copy), hold -14.0 ps at
       FF in both modes on 17 (the top's u_ctab1 paths); shift hold +27.2 ps at SS, +15.8 at TT
   * - ``scripts/targets/cell_budgets.py``
     - pass: SLVT lane 25.7%, top 15.6%; lane starting utilization 58.5%; channels 9.936 um
   * - ``scripts/targets/clock_tree.py``
     - failed to run: no lane sign-off report (see below)
   * - ``scripts/targets/ir_split.py``
     - failed to run: no lane sign-off report (see below)

The lane's sign-off was being repeated at that time (``signoff run signoff/fhc_lane.toml -j 4``,
started at 05:39 into its default folder so that the top's levels check would read the repeated
verdict), and that run had emptied ``build/signoff/fhc_lane`` when the two scripts looked for its
report. Both were run again once it had ended, on the same databases (next section).

After the run
~~~~~~~~~~~~~

The repeated lane run ended ``SIGNOFF OPEN fhc_lane (not signed off): 26 passed; open: slack``
(the record check now compares equal). ``scripts/targets/ir_split.py`` then passed: VDD 0.379% in
the lane and 1.103% at the top, 1.482% (10.37 mV) together, and VSS 0.403% and 1.144%, 1.547%
(10.83 mV), against 3%.

``scripts/targets/clock_tree.py --stage final`` then failed on two limits at every corner:

.. code-block:: text

   corner  figure          ps     limit  result  worst at
   SS      lane insertion  487.3  590    ok      u_lane1/u_stage/g_buffer[4].u_buffer/re_select[11]$_SDFF_PN0_
   SS      top insertion   495.9  350    FAIL    u_qmgr/g_lane[2].g_port[1].hold[33]$_DFF_P_
   SS      skew            115.0  80     FAIL    top core_clk
   SS      cross skew      69.4   100    ok      u_regs/cfg_req[1]$_SDFF_PN0_ -> u_lane1/u_regs/request_wdata[1]$_SDFFE_PN0P_

Each lane's registers spread over 66.3 ps, 177.7 to 244.0 ps after its pin, which the trunk
reaches at 233.4 to 243.1 ps. The top's registers lie at 380.8 to 495.9 ps (115.0 ps of skew,
against 145.0 on route-5). The clock pin of ``u_ctab1`` arrives 53.4 ps after the mean of the
registers that drive it, where the plan has it about 40 ps ahead, which is the top's hold miss.

The top's run was then repeated on the same database with its pending rows brought to these
results and ``--record`` (``signoff run signoff/fhc_top.toml -j 8 --record``, 61 minutes; its levels
check read the lane's verdict from the lane's ``--record`` run):

.. code-block:: text

   SIGNOFF OPEN fhc_top (not signed off): 25 passed; open: slack, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in these runs, because the checkout holds no copy of the locked
limits' source; the limits themselves are the committed ones.

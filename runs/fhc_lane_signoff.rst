Lane sign-off
=============

The first whole sign-off run of the lane (``signoff run signoff/fhc_lane.toml -j 8 --record``)
judged the finished database of ``route-4`` in both modes at SS, TT and FF. It ended
``SIGNOFF FAIL`` with 24 groups passed and three failed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 376 pins over; worst u_stage/_29918_/B 0.5049 ns (at most 0.32)
   FAIL  slack        30 of 33 items passed
         fail setup/func/SS: -0.097097 ns (at least 0), u_packer/close_read[0]$_SDFFE_PN0P_/QN to
              u_packer/q_data[3]$_SDFFE_PN0P_/D; 30 of 30372 endpoints miss, by 1.048 ns in all
         fail hold/func/FF: -0.002465 ns (at least 0), u_stage/pool_rd_data[30]$_DFF_P_/QN to
              u_stage/g_buffer[3].g_slot[0].value[28]$_DFF_P_/SI; 14 of 30358 endpoints miss
   FAIL  clocks       11 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.14606 ns (at most 0.047059), answer_row[39]$_DFF_P_/CLK
              at 0.1224, mean 0.2685; 206 of 206 port registers over
         fail slew/func/TT: 131.73 ps (at most 60), u_stage/g_buffer[9].g_slot[11].value[19]$_DFF_P_/CLK;
              5188 of 14712 pins over
   SIGNOFF FAIL fhc_lane (not signed off): 24 passed; failed: slack, clocks, electrical

Equivalence, crossings, DRC, LVS (traced metal), IR drop, bench, coverage, mutants and gate-level
simulation passed. The run recorded its figures in ``runs/signoff.csv``.

Causes
------

* Slew and setup have one cause. A pool read select of 147 loads on one BUFx24
  (``u_stage/place4044``) met its slew with global-route parasitics, and after detailed routing
  its far pins saw 505 ps at SS, which added 308 ps to the paths through it.
* Hold: 14 scan hops in the pool lost up to 7.5 ps between global and detailed routing, against
  the 5 ps margin of the repair.
* Clock-pin slew: every pin over 60 ps at TT hangs on an ICGx2 byte gate. Swapped for ICGx5 on
  the routed database's parasitics, 28 pins stayed over (84 ps at worst); ICGx8DC left 12.
* Port skew: the 206 port registers sit on the early branch of the tree on purpose (see the
  clock-tree record), since the lane's port budgets count from its clock pin.
  ``signoff/fhc_lane.toml`` now lists them under ``[[timing.offset]]`` with that reason.

ECO attempt
-----------

A timing ECO on the routed database (extraction for each corner, repair of slew, setup and hold,
upsizing of the gates, legalization, the wires of the 5,752 touched nets taken up, and an
incremental route) was stopped in the first round of its detailed route, which reported
1,052,676 violations at 60% with 23.9 GB in use. Its log shows guides read for every net of the
lane (669,039), not only for the touched ones; why the kept wires and the new routes clashed on
that scale was not found. The fixes were moved into the flow instead, and the lane was routed
again from its placement (``route-5``):

* ``flow/fhc_lane/cts.tcl`` makes every clock gate an ICGx5;
* ``flow/fhc_lane/route.tcl`` limits fanout to 32 for the repair after global routing;
* that repair keeps 8 ps of hold and 10% of slew in hand (``LANE_ROUTE_MARGINS``).

Sign-off of route-5
-------------------

The whole run on ``route-5`` (``signoff run signoff/fhc_lane.toml -j 6 --record``) ended
``SIGNOFF OPEN``: 24 groups passed, and the three that did not are listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - item
     - route-4
     - route-5
   * - setup, func, SS
     - -97.1 ps, 30 endpoints
     - -61.6 ps, 20 endpoints (``u_bfp/pool_rd_re`` to ``u_stage/pool_rd_data``)
   * - hold, FF
     - -2.5 ps, 14 endpoints
     - -2.0 ps, 7 endpoints
   * - slew, SS
     - 376 pins, 0.505 ns
     - 157 pins, 0.473 ns
   * - clock-pin slew, TT
     - 5,188 of 14,712 pins, 131.7 ps
     - 32 of 14,712 pins, 104.2 ps
   * - port skew
     - 206 port registers over
     - passed, with the port registers listed as offset
   * - wire
     - 417,330 um
     - 433,510 um

The fanout limit removed the long select but its repair drove groups of 32 loads from BUFx2
cells, and 157 pins on those nets and on ``scan_en`` at the gates' SE pins went over the slew
limit after detailed routing. The worst pool read path runs from ``pool_rd_re`` through the
select decode, which the repair now drives through BUFx2 and BUFx3 groups of 9 to 12 loads, and
lost 62 ps between global and detailed routing. Both need margin in the repair after global routing
that the lane's route can afford only with a route of its own (about 70 minutes); neither was
tried in this pass.

Two settings of the offset list did not match: the sign-off command took neither ``?`` nor a
bracket expression for one bit of ``u_unpack/claim_time``, so the list names the whole field.

Sign-off of route-6
-------------------

``route-6`` split the wide byte gates, kept BUFx2 and BUFx3 out of the repair of slew and fanout,
and gave that repair 30 ps of setup, 10 ps of hold and 20% of slew in hand (see the route
record). Its first whole run failed LVS because the first GDS had been streamed without the
cells' LEF (see the route record); with the GDS streamed again, the whole run
(``signoff run signoff/fhc_lane.toml -j 6 --record``) passed 24 groups, passed clocks with the
row for the clock-pin slew still pending (the run fails such a stale row), and left slack and
electrical open. The row was removed and the whole run repeated (same command), which ended
``SIGNOFF OPEN``: 25 groups passed, slack and electrical open.

.. list-table::
   :header-rows: 1

   * - item
     - route-5
     - route-6
   * - setup, func, SS
     - -61.6 ps, 20 endpoints
     - -39.9 ps, 14 endpoints (``u_bfp/pool_rd_buf`` to ``u_stage/pool_rd_data``)
   * - hold, FF
     - -2.0 ps, 7 endpoints
     - -1.6 ps, 3 endpoints (scan hops in the pool)
   * - slew, SS
     - 157 pins, 0.473 ns
     - 46 pins, 0.477 ns, on six select nets
   * - clock-pin slew, TT
     - 32 of 14,712 pins, 104.2 ps
     - passed
   * - cell area
     - 9,842.6 um2
     - 10,288.8 um2
   * - power
     - 17.51 mW
     - 18.54 mW

All 46 slew pins lie on six pool-read select nets of ``u_stage``: five driven by BUFx6f
buffers of the placement's repair with 16 to 25 loads each, one by an OR2x2 with 10. The worst
setup path runs through another such net, a BUFx6f with 13 loads and 44.5 fF, after which the
far OA22 gate and its wire take 181 ps at SS. The repair after global routing had met both with
30 ps of setup and 20% of slew in hand, so for these nets, which cross the pool's bit slices,
the estimate from global routing falls short of the extracted wires by more than any margin
tried. A limit on wire length in that repair (as the top now uses) or a split of these selects
at synthesis would bound them; neither was run here, since another route of the lane takes
about two hours with its detailed route (101 minutes for ``route-6``).

The split gates raised the hold buffers of the tree stage from 4,120 to 5,303, and with 10 ps of
hold margin after global routing the lane's hold buffers take 9.58% of its cell area against
the 8% target (``scripts/targets/cell_budgets.py``; see the targets record).

Sign-off groups of the lane's ECO
---------------------------------

The lane's ``eco-2`` (see the route record) was judged only in the groups it was meant to mend
(``signoff run signoff/fhc_lane.toml --only slack,clocks,electrical -j 6``) and in LVS
(``--only lvs``); no whole run was made on it:

.. list-table::
   :header-rows: 1

   * - item
     - route-6 (whole run)
     - eco-2 (groups)
   * - setup, func, SS
     - -39.9 ps, 14 endpoints
     - -37.1 ps, 3 endpoints (``u_bfp/pool_rd_re`` to ``u_stage/pool_rd_data``), 67.5 ps in all
   * - hold, FF
     - -1.6 ps, 3 endpoints
     - -1.1 ps, 2 endpoints (scan hops in the pool)
   * - slew, SS
     - 46 pins, 0.477 ns
     - 30 pins, 0.418 ns, on the select nets that the ECO split
   * - clocks
     - passed
     - passed
   * - LVS
     - passed
     - failed: 19 wires of the database missing from the GDS

The slew and setup misses moved to the new select nets, which the repair had split on the
placement estimate (84 to 101 ps at the pins that extraction then put at 321 to 418 ps). The LVS
fault comes from the stage's write after its own extraction, which drops the router's patches;
the stage now writes first. ``signoff/pending`` keeps the rows of ``route-6``, the lane's last
whole run.

Whole run on route-6 finished again
-----------------------------------

The lane's ECO (``eco-4``) did not route clean (see the route record), so the lane was finished
again from ``route-6``'s routed database (``5_3_fillcell.odb`` copied to ``5_route.odb`` and the
flow's finish run), its views written again from that finish, and the whole run repeated on it
(``signoff run signoff/fhc_lane.toml -j 6 --record``, 17 minutes). It ended as the run on
``route-6``'s first finish did, with the same figures:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        30 of 33 items passed
   SIGNOFF OPEN fhc_lane (not signed off): 25 passed; open: slack, electrical; not applicable:
   frozen, macros, antenna, rebuilt, levels, faults, record

Setup is -39.9 ps at SS on 14 endpoints (``u_bfp/pool_rd_buf[4]`` to
``u_stage/pool_rd_data[22]``, 272.6 ps in all), hold -1.6 ps at FF on 3 scan hops in the pool,
and slew is over on 46 pins at SS (0.477 ns at worst), 33 at TT and 28 at FF, in both modes. The
figures it wrote to ``runs/signoff.csv`` equal those there before. This is the lane in the top's
GDS and the lane whose views the top's ECO read.

Sign-off of route-7
-------------------

``route-7`` is the lane with the pool read by buffer (one gate per RE slot, the read select
registered in each buffer a cycle ahead), the pool placed as one group per buffer, the core_clk
pin at the middle of the south edge and the tree of ``cts-11``. Its detailed route ended clean in
8 rounds and 50 minutes at 20.9 GB (25,808 violations after the first round, 4,669, 3,904, 173, 18,
4, 14, 0), against 16 rounds and 108 minutes at 28.9 GB for ``route-6``. The whole run
(``signoff run signoff/fhc_lane.toml -j 6 --record``, 15 minutes) ended:

.. code-block:: text

   FAIL  lock         1 of 2 items passed
   FAIL  electrical   13 of 14 items passed
   OPEN  slack        30 of 33 items passed
         fail setup/func/SS: -0.003602 ns (at least 0), u_widthsel/job_valid$_SDFFE_PN0P_/QN to u_stage/tok_prb[1]$_DFFE_PP_/D; 3 of 30156 endpoints miss
         fail hold/func/FF: -0.000986 ns (at least 0), u_packer/emit_second_port[0]$_SDFF_PN0_/QN to u_packer/g_queue[1].port[0]$_DFF_P_/D; 3 of 30142 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 72.084 ps (at most 60), u_stage/g_buffer[17].u_buffer/g_slot[8].value[29]$_DFF_P_/CLK; 172 of 14928 pins over
   FAIL  sdc          19 of 21 items passed
   SIGNOFF FAIL fhc_lane (not signed off): 22 passed; failed: lock, clocks, electrical, sdc; open: slack

Every signal pin now meets the slew limit, so electrical failed only because its pending row
had nothing left to excuse. The pool read, which missed by 39.9 ps, now meets setup; the worst
path is 3.6 ps short, from the width selector's job flag to the stage's token PRB, and hold misses
by 1.0 ps on three packer paths at FF. The slot gates' registers saw up to 72 ps of clock slew at
TT on 172 pins: an ICGx5 drives its 32 registers itself. Lock failed because the locked limits
with the new outline goals had not yet been copied in; sdc failed because the shift-mode entry
for the core scan ports also matched the DFE-domain port ``scan_in[15]``, which keeps its own
budget. Both configuration faults were fixed. The run gave 9,289.7 um2 of cells, 16.0 mW, a die
of 15,365 um2 against the goal of 15,800 um2, and 691 hold buffers (0.76% of the cell area,
``scripts/targets/hold_buffers.py``).

Sign-off of eco-5
-----------------

The lane's timing ECO on ``route-7`` (``eco-5``, see the lane's routing record) was finished and
its views written one corner a session, and the whole run repeated with the locked limits copied
in and the port entries of the DFE-domain scan ports fixed (``signoff run signoff/fhc_lane.toml -j
6 --record``, 16 minutes):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row fhc_lane:electrical: remove the row
   OPEN  slack        28 of 33 items passed
         fail setup/func/SS: -0.009856 ns (at least 0), u_stage/sum_select[14]$_SDFF_PP0_/QN to u_stage/g_buffer[2].largest[0]$_DFF_P_/D; 4 of 30156 endpoints miss
         fail hold/func/FF: -0.014922 ns (at least 0), u_stage/g_buffer[7].u_buffer/g_slot[5].value[13]$_DFF_P_/QN to u_stage/g_buffer[7].u_buffer/g_slot[7].value[13]$_DFF_P_/SI; 9 of 30142 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 78.073 ps (at most 60), u_stage/g_buffer[8].u_buffer/g_slot[8].value[7]$_DFF_P_/CLK; 187 of 14928 pins over
   SIGNOFF FAIL fhc_lane (not signed off): 24 passed; failed: clocks, electrical; open: slack

Lock, sdc, DRC, LVS, IR, gate-level simulation, coverage and mutants passed. The ECO made setup,
hold and clock slew worse than on ``route-7``, as the routing record explains, and its cell area
rose to 9,478.2 um2 (16.6 mW). The electrical row was then removed from ``signoff/pending``, and
the slack and clocks rows give these figures.

Sign-off of eco-6
-----------------

``make signoff`` built the lane again from its RTL with every slot gate of more than 16
registers split (``eco-6``, the timing ECO on ``route-8``), and ran the whole sign-off beside the
top's flow (``signoff run signoff/fhc_lane.toml -j 8``, 16 minutes). That run failed clocks only on
the pending row that nothing failed under any more, and record on eco-5's hold figure. With the
lane's pending rows brought to its results, the run was repeated with ``--record`` (19 minutes):

.. code-block:: text

   OPEN  slack        32 of 33 items passed
         fail setup/func/SS: -0.02448 ns (at least 0), u_stage/g_buffer[16].largest[6]$_DFF_P_/QN to u_stage/g_buffer[0].largest[3]$_DFF_P_/D; 20 of 30388 endpoints miss, by 0.1429 ns in all
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fhc_lane (not signed off): 25 passed; open: slack

Hold passes at every corner in both modes (+6.0 ps at FF), clock-pin slew is 46.2 ps at TT, and
lock, electrical, sdc, DRC, LVS, IR (0.38% VDD, 0.40% VSS), gate-level simulation, coverage (100%
of lines, 99.7% of branches) and mutants (30 of 30, 18 of 20) pass. The cell area is 9,501.8 um2,
the utilization 64.4%, and the power 16.8 mW at TT on the interleave workload. Setup misses by
24.5 ps on 20 paths between the pool buffers' ``largest`` registers (see the routing record).

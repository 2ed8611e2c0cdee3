Hand-off views and hold buffers
===============================

``make handoff`` was run on the final pair: the lane of ``route-6`` (finished again from its
route) and the top of ``route-4`` with its timing ECO ``eco-3``, with ``HANDOFF_LANE``,
``HANDOFF_TOP`` and the two log folders pointed at that build. It took about eight minutes with two
threads and wrote, with ``scripts/handoff/check_views.py`` passing on the result:

.. code-block:: text

   fhc_lane/fhc_lane.gds          99,948,592
   fhc_lane/fhc_lane.lef              56,321
   fhc_lane/fhc_lane.v             9,809,080
   fhc_lane/fhc_lane.pg.v         11,624,002
   fhc_lane/fhc_lane_slow.lib        264,324
   fhc_lane/fhc_lane_typ.lib         263,643
   fhc_lane/fhc_lane_fast.lib        263,108
   fhc_lane/fhc_lane_slow.spef   130,639,905
   fhc_lane/fhc_lane_typ.spef    130,639,905
   fhc_lane/fhc_lane_fast.spef   130,639,905
   fhc_lane/fhc_lane.func.sdc          4,788
   fhc_lane/fhc_lane.shift.sdc         3,067
   fhc_top/fhc_top.gds           192,091,434
   fhc_top/fhc_top.lef               124,905
   fhc_top/fhc_top.v               8,275,205
   fhc_top/fhc_top.pg.v            9,786,317
   fhc_top/fhc_top_slow.lib          579,340
   fhc_top/fhc_top_typ.lib           578,631
   fhc_top/fhc_top_fast.lib          577,098
   fhc_top/fhc_top_slow.spef      93,215,309
   fhc_top/fhc_top_typ.spef       93,215,309
   fhc_top/fhc_top_fast.spef      93,215,309
   fhc_top/fhc_top.func.sdc            7,641
   fhc_top/fhc_top.shift.sdc           6,438

The parasitics come from the platform's extraction rules in each corner's own session. ASAP7 has
one set of rules, so the three files of a level are equal, and equal to the flow's
``6_final.spef`` apart from the date. Sign-off's own extraction gives the same parasitics with
another name escape. The netlists equal the flow's ``6_final.v``, and the lane's timing models
hold the same lines as the views that the top was built on. The top's GDS already held the
lane's final layout (equal shapes and instances in ``fhc_lane``), so it was copied. The SRAM
cells in it are empty, since the platform's fakeram has an abstract only. The abstracts carry
every port of the netlist as a pin, the supplies on M5 (lane) and M9 (top), and obstructions on
M1 to M5 and M1 to M9.

Hold buffers
------------

``scripts/targets/cell_budgets.py`` counted 13,518 instances named ``hold<N>`` in the lane
against 5,366 in the logs' ``RSZ-0032`` lines. The database is right. The lines come from three
logs, one of them stale:

.. code-block:: text

   4_1_cts.log:2072:[INFO RSZ-0032] Inserted 5303 hold buffers.
   5_1_grt.log:1255:[INFO RSZ-0032] Inserted 23 hold buffers.
   5_4_eco.log:363:[INFO RSZ-0032] Inserted 40 hold buffers.

The 40 are from the lane ECO ``eco-4``, whose detailed route never ended clean, so it wrote no
database and the final lane does not descend from it. The other two lines undercount because the
hold repair sets its running count to zero whenever it undoes an insertion that cost setup or
slew, and the line then reports only the buffers inserted after the last undo. The count can be
seen falling in the repair's own progress table:

.. code-block:: text

          90 |       0 |     123 |            0 |    +0.1% | -101.937 | -60365.645 | u_stage/queue_payl...
         100 |       0 |       7 |            0 |    +0.1% | -101.665 | -60215.902 | u_bfp/pool_free_bu...

Every undone insertion also leaves a number of the ``hold<N>`` names unused. Name patterns and
hierarchy are not the cause (441 of the lane's buffers sit under a module, as ``u_regs/hold<N>``,
and are counted), and no other command makes a hold buffer. The top's repairs undid nothing, and
there the logs and the database agree. ``scripts/targets/hold_buffers.py`` now traces every
buffer of the final database to the stage database that first holds it, and ``cell_budgets.py``
takes its figures from it. Both levels, from the reports that ``make handoff`` wrote:

.. list-table::
   :header-rows: 1

   * - level and stage
     - hold buffers
     - area (um2)
     - ``RSZ-0032``
     - unused numbers
   * - lane, clock tree repair
     - 6,617
     - 482.38
     - 5,303
     - 11
   * - lane, global-route repair
     - 6,901
     - 503.08
     - 23
     - 37
   * - lane, ECO
     - none (finished from its route)
     - 0
     - 40 in a log of ``eco-4``
     - none
   * - lane, total
     - 13,518, all BUFx2 (3 of them SLVT)
     - 985.46, 9.58% of 10,288.81
     - 5,366 before, 5,326 without ``eco-4``
     -
   * - top, clock tree repair
     - 995
     - 72.54
     - 995
     - 0
   * - top, global-route repair
     - 1,229
     - 89.59
     - 1,229
     - 0
   * - top, ECO (``eco-3``)
     - 0
     - 0
     - none (no hold violation found)
     - 0
   * - top, total
     - 2,224, all BUFx2_ASAP7_75t_R
     - 162.13, 2.02% of 8,021.35
     - 2,224
     -

The lane stays over its limit of 8%. The figure of 9.58% is unchanged, since the database was
counted right before. The tree stage's count of 5,303 that the earlier records give for the byte
gates' split is the log's, so the stage's real figure is 6,617.

Flat timing on the hand-off views
---------------------------------

``scripts/targets/flat_timing.py --handoff build/handoff`` times the hand-off netlists,
parasitics and the top's standalone constraints. The current mode (``--stage final`` on
sign-off's files) was run again beside it and gave its earlier figures exactly:

.. list-table::
   :header-rows: 1

   * - check
     - final files, constraints with ``at_mean_arrival``
     - hand-off views
   * - setup, func, SS
     - -96.8 ps on 115 endpoints
     - -39.9 ps on 56 endpoints
   * - hold, func, FF
     - -9.1 ps on 14 endpoints
     - -85.6 ps on 68 endpoints
   * - setup, func, FF
     - +153.9 ps
     - +128.3 ps
   * - hold, func, SS
     - +19.8 ps
     - +19.8 ps
   * - setup, shift, SS
     - +5,066.2 ps
     - +5,179.2 ps
   * - hold, shift, FF
     - -9.1 ps on 14 endpoints
     - -85.6 ps on 68 endpoints

Netlists and parasitics are the same in both, so every difference comes from the reference
points. In a flat session ``at_mean_arrival`` averages every register that the clock reaches,
the lanes' among them, and it put the reference of ``core_clk`` at 525.0 ps at SS, where the
top's own flip-flops give 411.9 ps, as in sign-off's run of the top. With 113 ps less input
delay, the top's ``scan_in`` paths into the lanes' chains that made the 115 misses now meet, and
only the lanes' pool read is left (-39.9 ps in each copy, as in the lane's sign-off). At FF the
hand-off constraints keep the SS figure of 412 ps, against 343.5 ps that the flat session chose,
so lane and top registers that drive the top's ``scan_out`` ports miss hold by up to 85.6 ps
(``u_lane3/u_packer/q_port[1]`` into ``scan_out[60]``). One more session of the functional mode
at FF, on a scratch copy of the hand-off constraints with the FF means of sign-off's run in place
of the SS figures (289, 81 and 46 ps), left -1.6 ps on 12 endpoints, all of them the lanes' pool
scan hops that the lane's sign-off reports, so those 68 misses are the SS figure's pessimism at
FF and not the layout's.

Reference points at each corner
-------------------------------

The hand-off constraints now carry each clock's reference point at SS, TT and FF, and the Tcl
variable ``fhc_corner`` selects the corner before the file is read. ``make handoff`` was run again
on the same pair with the same variables. It took 9 min 18 s with two threads, since
``reference_points.py`` now measures both modes at each corner in a session of its own, and
``check_views.py`` passed on the 26 views. The means agree with sign-off's clock arrivals of the
top at every corner, and both modes give the same figures:

.. code-block:: text

   mode   clock     corner  flip-flops  mean (ps)  in the SDC  range (ps)
   func   core_clk  SS      10446       411.9      412         379.1 to 473.8
   func   core_clk  TT      10446       331.2      331         301.8 to 383.4
   func   core_clk  FF      10446       288.8      289         261.7 to 338.9

``mac_clk`` gives 131.5, 97.9 and 80.7 ps, and ``apb_clk`` 74.3, 55.6 and 46.4 ps.

The top's timing models came out equal to the earlier ones byte for byte, because
``write_timing_model`` leaves the port delays out. ``flat_timing.py --handoff build/handoff``
now sets ``fhc_corner`` in each session, and both of its modes also time scan-shift hold at TT.
Each session logs the numbers that it read:

.. code-block:: text

   Flat: fhc_corner TT, reference points apb_clk 56 core_clk 331 dfe_clk0 0 dfe_clk1 0 dfe_clk2 0 dfe_clk3 0 mac_clk 98

.. list-table::
   :header-rows: 1

   * - check
     - hand-off views, SS numbers
     - hand-off views, numbers by corner
     - final files, ``at_mean_arrival``
   * - setup, func, SS
     - -39.9 ps on 56 endpoints
     - -39.9 ps on 56 endpoints
     - -96.8 ps on 115 endpoints
   * - hold, func, SS
     - +19.8 ps
     - +19.8 ps
     - +19.8 ps
   * - setup, func, FF
     - +128.3 ps
     - +251.3 ps
     - +153.9 ps
   * - hold, func, FF
     - -85.6 ps on 68 endpoints
     - -1.6 ps on 12 endpoints
     - -9.1 ps on 14 endpoints
   * - setup, shift, SS
     - +5,179.2 ps
     - +5,179.2 ps
     - +5,066.2 ps
   * - hold, shift, SS
     - +19.8 ps
     - +19.8 ps
     - +19.8 ps
   * - hold, shift, TT
     - not run
     - +6.9 ps
     - +3.1 ps
   * - setup, shift, FF
     - +5,291.4 ps
     - +5,414.4 ps
     - +5,317.0 ps
   * - hold, shift, FF
     - -85.6 ps on 68 endpoints
     - -1.6 ps on 12 endpoints
     - -9.1 ps on 14 endpoints

With the FF numbers the 68 misses at the top's scan outputs are gone, and what is left at FF is
the lanes' pool scan hops that the lane's sign-off reports, three in each copy, as the scratch
session above found:

.. code-block:: text

   -1.6   core_clk  u_lane3 -> u_lane3  u_lane3/u_stage/g_buffer[5].prb[5]$_DFF_P_/QN  u_lane3/u_stage/g_buffer[14].g_slot[7].value[16]$_DFF_P_/SI

The same hops set the worst hold at TT (+6.9 ps). The final files repeat their earlier figures in
every case that ran before, and give +3.1 ps at TT into ``scan_out[60]``, since the flat
session's ``at_mean_arrival`` still averages the lanes' registers.

Not checked
-----------

The hand-off views were not read by sign-off. Until the shell check below, no tool above the top
read its LEF and Liberty.
Flat timing ran at SS and FF, and at TT for scan-shift hold only. The checks of
``check_views.py`` were seen to fail on a lane LEF without its supply pins, on the top's
constraints from ``constraints/`` (which source sign-off's SDC procedures) and on the slow timing
model given as the fast one. ``hold_buffers.py`` was seen to fail when the top's databases were
read against the lane's logs.

The selection by corner was seen to fail as follows. An openroad session that read the top's
functional hand-off constraints at SS, TT and FF wrote ``scan_in[64]`` with a maximum input delay
of 788, 707 and 665 ps, and then stopped with exit status 1 when ``fhc_corner`` was ``XX``:

.. code-block:: text

   Error: fhc_top.func.sdc, 52 fhc_corner is XX, not SS, TT or FF

``flat_timing.py --handoff`` refused the earlier hand-off constraints, which have one number per
clock, with exit status 2 before any session started. ``check_views.py`` failed on a copy with
the TT and FF figures swapped in one mode and without the error branch in the other.
``reference_points.py`` failed on a lane folder without the TT timing model, and its check
across corners reported swapped SS and TT figures and a flip-flop count that differed by corner
when fed such figures.

Hand-off of the final pair
--------------------------

``make handoff`` ran on the lane of ``eco-5`` and the top of ``route-5``. It wrote every view of
both levels (lane GDS 91.4 MB, LEF 56.6 kB, Liberty about 264 kB a corner, SPEF 114.1 MB a corner;
top GDS 186.6 MB with the lane merged, LEF 125.1 kB, Liberty about 578 kB a corner, SPEF 97.7 MB a
corner) and the stand-alone SDC with the reference points of each corner (core_clk 407, 328 and
287 ps). The target then stopped at the hold-buffer report:

.. code-block:: text

   not reconciled: 6_final: 314 hold buffers appear in a stage that does no hold repair
   hold_buffers: FAIL: 1 levels have hold buffers that their logs do not account for

The lane's global-route and detailed-route databases of ``route-7`` had been removed by a make run
whose dependencies had changed, so the report cannot give the 314 hold buffers of the repair after
global routing and of the ECO their stage; it counts 713 hold buffers, 0.77% of the lane's cell
area, and the top's 5,247, 4.62%. ``python3 scripts/handoff/check_views.py build/handoff``, run
by hand after the stop, passed on all 26 views, and flat timing read them (see the target
record).

Hand-off of the make signoff pair
---------------------------------

``make handoff`` ran inside ``make signoff`` on lane ``eco-6`` and top ``route-6`` and wrote all 26
views, which ``scripts/handoff/check_views.py`` read back (lane: 357 port bits, supplies on M5;
top: 770 port bits, supplies on M9; Liberty mean arc delay 376.2, 289.6 and 242.2 ps for the lane
and 411.0, 307.7 and 250.7 ps for the top at SS, TT and FF). The hold-buffer report traced every
hold buffer to its stage at both levels. The reference points of the top's constraints are
408.4, 328.8 and 287.2 ps for core_clk at SS, TT and FF.

Read back in an integration shell
---------------------------------

``make handoff`` ends with ``make handoff-shell``, which reads the top's abstract and timing
models into OpenROAD above the top, as chip integration will. You can also run it alone on
another build's views, for example
``make handoff-shell HANDOFF=<other checkout>/build/handoff``.
``scripts/handoff/shell_check.py`` starts one openroad session a corner. Each session reads the
platform's tech and RVT cell LEFs with ``fhc_top.lef``, and the corner's RVT flip-flop Liberty
with ``fhc_top_<corner>.lib``. It matches the abstract's signal pins with the timing model's by
name and direction, and links ``fhc_shell``, which holds the top as the macro ``u_top`` and six
``DFFHQNx1_ASAP7_75t_R`` flip-flops that drive three of its inputs and capture three of its
outputs. The macro is placed at (10.8, 10.8) um in a 552.042 by 258.120 um die, and each
flip-flop next to its pin. The wires are estimated from placement, and the clocks are ideal. The
check fails on a missing file, a pin that one view lacks, a path that is not found, that misses
its macro pin or its clock, or whose slack is not finite.

On the views that ``make handoff`` wrote from the final databases of ``make signoff`` on commit
``2a900d4`` (release 1.2's layouts, which equal release 1.1's), with the clock-tree paths of the
top's timing models rewritten as described below, the check passed in 1 second a corner, with
770 signal pins in both views at every corner and the timing model's area (58,299.6 um2) inside
the outline. Slacks in ps:

.. list-table::
   :header-rows: 1

   * - path
     - macro pin
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - core_clk flop into the top
     - ``scan_in[0]``
     - 269.5
     - 495.3
     - 619.8
     - 658.8
     - 455.3
     - 342.5
   * - core_clk top into a flop
     - ``scan_out[0]``
     - 639.3
     - 737.6
     - 790.1
     - 365.3
     - 269.4
     - 215.4
   * - mac_clk flop into the top
     - ``m_axis_tready``
     - 2165.4
     - 2259.9
     - 2311.7
     - 253.3
     - 179.9
     - 134.6
   * - mac_clk top into a flop
     - ``m_axis_tvalid``
     - 2377.7
     - 2421.5
     - 2446.9
     - 143.8
     - 95.7
     - 65.6
   * - apb_clk flop into the top
     - ``apb_pwdata[0]``
     - 9522.6
     - 9582.0
     - 9613.5
     - 151.8
     - 99.4
     - 68.4
   * - apb_clk top into a flop
     - ``apb_prdata[0]``
     - 9548.3
     - 9599.5
     - 9624.2
     - 115.5
     - 78.8
     - 56.0

With ideal clocks the timer takes the macro's own insertion, from the clock tree path arcs of
its timing model, off the macro's checks and clock-to-output arcs. The slacks therefore assume a
clock tree that is balanced to the top's registers. At SS the setup check at ``scan_in[0]``
reads:

.. code-block:: text

                      912.9 ^ u_top/core_clk (fhc_top)
              -324.0  589.0   macro clock tree delay
              -136.0  453.0   library setup time
                      453.0   data required time

Clock-tree paths of the top's timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Written by OpenROAD's ``write_timing_model`` alone, the fast model of release 1.1 and of commit
``2a900d4`` gave ``core_clk`` a rising ``max_clock_tree_path`` of 176.95 ps, below its
``min_clock_tree_path`` of 244.21 ps, and the shell check failed on it:
``shell_check: FAIL: 1 problem with the views in .../fhc_top``. The cause is in the writer
(OpenSTA's ``MakeTimingModel::makeClkTreePaths``, read in its source). It picks each clock's
earliest and latest sink by the sink's whole latency, which for a lane's ``core_clk`` pin includes
the clock-tree path of the lane's own timing model, and then writes only the delay up to that pin.
In the fast session, with the derates removed as the writer removes them, the latest rising
arrival is lane 1's registers: 176.95 ps of network to ``u_lane1/core_clk`` and 186.58 ps inside the
lane, 363.53 ps in all, while the earliest sink is a register of the top, ``u_qram5/u_ram/clk``
at 244.21 ps. At SS and TT the latest ``core_clk`` sink is a register of the top, so only the
dfe clocks were wrong there: their sinks are all lane pins, and the models gave them 0.8 to 1.1 ps,
the wire from the top's pin to the lane's pin, in place of 76.9 to 145.6 ps at SS, 60.7 to
110.3 ps at TT and 52.4 to 92.1 ps at FF.

``flow/common/handoff.tcl`` therefore calls ``fhc_fix_clock_tree_paths``
(``flow/common/clock_tree_paths.tcl``) on each model right after writing it. For each clock with
a port, it reads ``report_clock_latency -include_internal_latency`` in the same session, checks
that each value in the model is that report's network latency for the same edge and side, and
writes the report's whole latency in its place. It stops with an error where the model's value
differs from the report's network latency by more than 0.001 ps, where the report has a line it
does not read, an inverted clock, a source latency or sums that do not add up, and where a model
has no clock port. In ``make handoff`` on the final databases of commit ``2a900d4`` (2026-12-28,
14:23 to 14:29 UTC) it read 8 values in each lane model and rewrote none, and read 28 values in
each top model and rewrote 16 at SS, 16 at TT and 17 at FF; the top's ``core_clk`` now reads
323.96 to 478.13 ps at SS, 271.22 to 401.62 ps at TT and 244.21 to 363.53 ps at FF. The target
then passed through ``check_views.py`` (26 views) and the shell check. With the clock-tree path
right, ``scan_out[0]`` arrives at FF later than before by the same 186.58 ps, and the two FF figures
of the core_clk paths above rose by that amount (hold at ``scan_in[0]`` from 155.9 to 342.5 ps,
setup at ``scan_out[0]`` from 603.5 to 790.1 ps).

The procedure was seen to fail once on a bad input: on a copy of the fast model whose rising
``min_clock_tree_path`` read 999 ps, it stopped with exit status 2 and

.. code-block:: text

   Error: clock-tree paths: core_clk min rise reads 999.00000 in the model but 244.20926 in report_clock_latency

The lanes' own models, written by ``flow/fhc_lane/abstract.tcl`` for the top's flow and by
``handoff.tcl`` for the hand-off, have no block inside, so the writer's values are already whole
there, as the 0 rewritten values show. The procedure handles no inverted clock-tree path; none of
the models has one, and it stops if one appears.

The check was seen to fail, with exit status 1, on three copies of the views outside the
checkout:

.. list-table::
   :header-rows: 1

   * - copy
     - messages
   * - slow model without the setup and hold arcs of ``scan_in[0]``
     - ``slow: core_in: no setup path through u_top/scan_in[0] on core_clk`` and the same for hold
   * - abstract with ``m_axis_tvalid`` renamed ``m_axis_tvalid_q``
     - at each corner ``timing model pin m_axis_tvalid has no pin in fhc_top.lef``,
       ``abstract pin m_axis_tvalid_q has no pin in fhc_top_slow.lib`` (and TT, FF), and the session's
       ``Error: shell_check.tcl, 99 u_top has no pin m_axis_tvalid``
   * - folder without ``fhc_top_typ.lib``
     - ``typ: missing or empty file .../fhc_top/fhc_top_typ.lib``, while SS and FF ran and met
       every check

Only six of the top's 770 pins are timed, on placement estimates without a clock tree or routes,
and the lane's views are not read, since the top's abstract needs none.

Reference registers
~~~~~~~~~~~~~~~~~~~

Sign-off reads the top's constraints in one session a corner, and ``at_mean_arrival`` takes the
register nearest the mean of that corner alone, so in ``make signoff`` on commit ``2a900d4`` the
core_clk budgets counted from ``u_qmgr/g_lane[3].g_port[2].hold[50]`` at SS,
``u_regs/g_cfg[3].lane_wdata[20]`` at TT and ``u_qmgr/g_lane[1].lost_mask[0]`` at FF, and the
timing ECO, whose session holds SS and FF, from ``u_regs/g_eaxc[12].eaxc_value[5]``. The
constraints now name one register per clock for every corner, chosen by a fixed rule (specification,
"Budget reference points"): the top's flip-flop whose clock arrival, midway between early and late, lies
nearest the mean of the top's flip-flops at SS, TT and FF together, by the least largest distance,
ties by name. ``scripts/handoff/reference_points.py`` measures every flip-flop's arrival in a
session per mode and corner on the final layout and applies the rule; with ``--registers`` it
writes the table in both modes' constraints, and otherwise, as in ``make handoff``, it fails when
the table names other registers. A clock whose nearest flip-flop lies more than 1% of the mean
from it at some corner is not named and keeps ``at_mean_arrival``, since sign-off restates a
budget against the mean within 1% of it. The flow's own sessions keep ``at_mean_arrival``
(``flow/fhc_top/flow.sdc``), so the flow's databases do not depend on the table.

On the final databases of ``make signoff`` on commit ``2a900d4`` (release 1.2's layouts) the
script gave, in both modes alike:

.. code-block:: text

   clock     nearest flip-flop (clock pin)               from the mean SS (ps)  TT      FF      in the constraints
   apb_clk   u_apb/apb_prdata[12]$_SDFFE_PN0P_/CLK       -0.06                  -0.06   -0.03   named
   core_clk  u_regs/g_cfg[2].lane_wdata[30]$_DFF_P_/CLK  -0.18                  +0.01   -0.21   named
   mac_clk   u_axis/m_axis_tdata[23]$_DFF_P_/CLK         +10.53                 +7.26   +5.36   not named: over 1% of the mean

From the same measurement, the ECO's register ``u_regs/g_eaxc[12].eaxc_value[5]`` lies +0.29,
+0.17 and -0.15 ps from the core_clk mean at SS, TT and FF, and sign-off's three earlier
registers each lie at 0.00 ps at their own corner and up to 5.75 ps off at the others
(``hold[50]`` at FF). The mac_clk flip-flops arrive in two groups (39.5 to 90.5 ps at FF), so no
flip-flop lies near their mean.

Sign-off's timing groups (``sdc``, ``slack``, ``clocks``, ``constrained``, ``exceptions``) ran
with these constraints on the same databases, from a copy of the checkout, with ``--only`` and a
folder of their own: all five passed, setup +9.955 ps and hold +8.373 ps (against +10.0 and +8.4
ps with ``at_mean_arrival`` alone). Its effective constraints count every core_clk budget from
``u_regs/g_cfg[2].lane_wdata[30]`` and every apb_clk budget from ``u_apb/apb_prdata[12]`` at SS,
TT and FF in both modes; ``at_mean_arrival`` took ``u_axis/m_axis_tdata[23]`` for mac_clk at each
of the three corners, the rule's flip-flop, which sign-off's budget check takes as the mean.

The check was seen to fail once on a bad input: with the functional constraints' core_clk entry
changed to ``u_regs/g_cfg[3].lane_wdata[20]``, the script ended with exit status 2 and

.. code-block:: text

   reference_points: problem: func core_clk: the constraints name u_regs/g_cfg[3].lane_wdata[20]$_DFF_P_/CLK but the final layout gives u_regs/g_cfg[2].lane_wdata[30]$_DFF_P_/CLK
   reference_points: FAIL: 1 reference points disagree across corners or with the constraints' reference registers; see .../rp_bad

``make signoff`` on commit ``4b5c508`` rebuilt both levels from a clean clone; its
``reference_points.py`` gave the same table and passed, and sign-off counted from the named
registers at every corner (run record *make signoff*, "Run on commit 4b5c508").

Limits of the rule: the table belongs to one layout, and a layout whose clock tree moves gives
other registers, so the script fails and the table must be written again, which rebuilds the top
from synthesis since the constraints changed (its flow does not read the table, so the rebuilt
layout is the same). The timing ECO still counts from its own session's register, 0.29 ps from the
mean at most on this layout, and not from the named one. The hand-off constraints count from the
mean itself, as numbers, up to 0.21 ps from the named register.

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

Not checked
-----------

The hand-off views were not read by sign-off, and no tool above the top read its LEF and Liberty.
Flat timing ran at SS and FF only. The checks of ``check_views.py`` were seen to fail on a lane
LEF without its supply pins, on the top's constraints from ``constraints/`` (which source
sign-off's SDC procedures) and on the slow timing model given as the fast one. ``hold_buffers.py`` was
seen to fail when the top's databases were read against the lane's logs.

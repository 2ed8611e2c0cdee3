Top routing
===========

The top routes M2 to M7 around and over the four lanes, which block M1 to M5. Routing starts
from the clock stage's database (``make top-route``), with the lane views of the lane's
clock-tree database as in the clock stage.

Repair after global routing
---------------------------

A trial route of an earlier clock tree on a copy routed globally with no overflow and then
stopped in the flow's repair step:

.. code-block:: text

   [INFO RSZ-0038] Inserted 398 buffers in 252 nets.
   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  wire13323
   [INFO DPL-0035]  wire13318
   [ERROR DPL-0036] Detailed placement failed.

The two long-wire buffers were not found again, since a failed step keeps no database. The
legalizer reaches 27 um each way, and only the lanes are wider than twice that, so the buffers
most likely sat on long nets that the router had taken over a lane. The top's routing now skips
this repair (``SKIP_INCREMENTAL_REPAIR=1``) and keeps the netlist that the clock stage repaired.

Congestion over the lanes
-------------------------

The first global route of the top's own run stopped with overflow:

.. code-block:: text

   M6             1506931        329910           21.89%             4 /  0 / 446
   M7             2202601         78083            3.55%             1 /  2 / 33
   Total          9764431       1303901           13.35%             6 /  2 / 480
   [ERROR GRT-0116] Global routing finished with congestion.

155 of the 157 congested cells lie in one row of cells at y = 217.2 um, inside the lanes, and
their nets are lane 0's and lane 1's DFE inputs. Each DFE port sits on the north edge above its
lane pin, but the placer has no row there, because the lanes reach the core's top edge, so the
port buffers went into the 10 um channels between the lanes:

.. code-block:: text

   dfe0_data[22]: port(26.544,236.12) input94/A(BUFx2_ASAP7_75t_L 130.734,233.82)
   net146: input147/Y(BUFx2_ASAP7_75t_L 128.574,233.82) u_lane0/dfe_port[3](fhc_lane 2.16,110.43)

Lane 0's inputs therefore cross 100 um of the lane twice on M6. Marking the clock nets below
the trunk as signal nets left the overflow exactly as it was, so the clock did not cause it.
The run now allows the congestion in global routing and leaves the single-track overflow to the
detailed router. The lasting fix belongs to the floorplan: a strip of rows between the lanes
and the north edge, or lanes moved down from the core's top edge, so that each DFE buffer sits
above its own pin.

Result
------

With congestion allowed, global routing ended in 617 s with the same 480 tracks of overflow
(M6 446, M7 33, M2 1) and 851,868 um of wire. Detailed routing was still running when this
record was written, so its violation count, the routed timing, fill, GDS and sign-off are not
recorded here.

Strip above the lanes
---------------------

The floorplan now leaves 24 rows (6.48 um) between the lanes and the core's north edge, and the
DFE port buffers are placed there, above their own lanes' pins. The global route of the next
clock tree (``grt-3``) ended with no overflow on any layer:

.. code-block:: text

   M6             1508517        254908           16.90%             0 /  0 /  0
   M7             2202601         10924            0.50%             0 /  0 /  0
   Total          9786666       1147562           11.73%             0 /  0 /  0

Pins between tracks
-------------------

Detailed routing of ``grt-3`` stopped in its first round with 37 errors of this kind, all at the
pin edges of the mirrored SRAMs and in the gap under lanes 1 and 3:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_ctab0/u_ram/rd_out[0]
   [ERROR DRT-0255] Maze Route cannot find path of net ctab_rdata\[64\] in worker of routeBox
   ( 15960 15960 ) ( 19950 19950 ).

The warning came on 1,001 pins of u_ctab0, u_ctab1, u_qram0, u_lane1 and u_lane3. Lanes had been
placed on the 0.054 um site grid, so only lane 0 (x = 2.16 um) had its M5 pins on the top's M5
columns (0.012 + 0.048k um). The SRAMs' M4 pins lie 0.060 + 0.048k um above their origin, and
their rows at y = 15.93 um put them all between the M4 rows (0.012 + 0.048k um).
``flow/fhc_top/macros.tcl`` now places lanes on a 0.432 um grid and SRAMs on 2.16 um rows and on
0.048 um columns (plus 8 nm when mirrored). Placed pins of both SRAM kinds and all four lanes were
read back on their tracks. The channels narrow from 10.044 to 9.936 um and the gap under the lanes
widens from 4.05 to 4.83 um.

Routed top
----------

The top of ``place-6`` (macro pins on their tracks), with the clock tree of ``cts-5`` on the
lane views of the lane's ``cts-7``, routed globally with no overflow and in detail in about an
hour at 6 threads (``route-1``). One violation is left, at a pin of the stacked section-table
SRAMs:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:ctab_rdata\[0\] inst:u_ctab1/u_ram
           bbox = (18.8640, 57.1200) - (18.8880, 57.1680) on Layer M4

``u_ctab0`` sits directly on ``u_ctab1``, so the lowest pin of the upper SRAM lies 48 nm above the
lower one's M4 obstruction. A gap of one 2.16 um row step between the two SRAMs in
``flow/fhc_top/macros.tcl`` is the fix for the next placement.

Early sign-off of the routed top
--------------------------------

The routed database (``5_route``, before fill and GDS, lanes as their ``cts-7`` views) was run
through sign-off's logic and timing groups
(``signoff run signoff/fhc_top.toml -D stage=5_route --only logic,timing``). Equivalence with
synthesis, equivalence with the RTL, crossings, size, parasitics and corners passed. The rest
failed:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - structure
     - ``apb_paddr[1:0]`` unread
     - the byte offset is ignored by design; now listed under ``[[allow]]``
   * - electrical
     - 347 pins over the 0.32 ns slew limit at SS (worst 2.87 ns on a reset synchronizer's
       output net in ``u_axis``), one pin at 65.7 fF against 46.1 fF
     - no repair after global routing (``SKIP_INCREMENTAL_REPAIR=1`` at the top)
   * - setup, func, SS
     - -281.5 ps, 139 of 23,837 endpoints, TNS -10.64 ns (``u_framer``)
     - as above: the clock stage's repair saw placement parasitics only
   * - output setup, func
     - -109.9 ps at SS on ``scan_out[74]``
     - a chain's last flop far from its port after restitching
   * - hold, func and shift
     - -54.4 ps at FF, 397 endpoints (``u_regs`` to ``u_ctab`` scan inputs)
     - no hold repair after global routing

The lane's own run showed that the repair after global routing takes minutes once the global
route is clean (``grt-10`` in the lane's route record); the top's route should repair again the
same way before its detailed route.

Route with repair on the routed lane
------------------------------------

The top was built again from synthesis (``place-7``, ``cts-6``, ``route-2``) on the views of
the routed lane of ``route-4``, with the ``top_apb`` fix and the section-table SRAMs stepped
1.2 um apart. ``flow/fhc_top/route.tcl`` gives the legalizer a reach of 150 um, so the flow's
repair after global routing now runs: it inserted 57 long-wire buffers, resized 86 cells and
placed 320 hold buffers, and left setup at -8.1 ps on five scan inputs of the lanes. Global
routing ended with no overflow and 719,891 um of wire, and detailed routing with no violation
after seven rounds in 53 minutes. The whole top flow took 74 minutes.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - route-1 (early run, logic and timing)
     - route-2 (whole run)
   * - setup, func, SS
     - -281.5 ps, 139 endpoints
     - +16.6 ps
   * - hold, FF
     - -54.4 ps, 397 endpoints
     - -4.6 ps, 9 endpoints (``u_regs`` to ``u_ctab0`` write data)
   * - slew, SS
     - 347 pins
     - 44 pins; worst 3.30 ns on ``test_mode``, which drives 13 reset-synchronizer gates from its
       port unbuffered
   * - clock-pin slew, TT
     - not run
     - 524 of 10,709 pins over 60 ps (90.7 ps), under ICGx2 gates
   * - DRC
     - one M4 spacing violation
     - passed
   * - IR drop, VSS
     - not run
     - 2.44% against 2%, at ``u_lane3``

The flow leaves ``test_mode`` unbuffered because the SDC holds it by case analysis, and
``buffer_ports`` skips such inputs; it needs an ``insert_buffer`` of its own. The clock gates
need the lane's fix (ICGx5). Neither was put into this run, which was already routing when the
lane's sign-off showed them.


Sign-off
--------

The last whole run of the top (``signoff run signoff/fhc_top.toml -j 8 --record``), after the
lane's run on ``route-5`` ended open, gave ``SIGNOFF OPEN``: 23 groups passed, and macros, ir,
slack, clocks, electrical and levels are open, each with its row in ``signoff/pending``
(levels is open because the lane's own run is). An earlier whole run, started before the lane's
run had ended, failed levels with "no run of its own has judged this GDS". Equivalence of the
route-2 layout with the top's synthesized netlist passed in both runs; that netlist had been
written again, from the same RTL, by a finish step that saw the newer lane views and started
over from synthesis before it was stopped.

Route on the views of the lane's route-5
----------------------------------------

The top was built again from synthesis on the views of the lane's ``route-5`` (``place-8``,
``cts-7``, ``route-3``), with five changes from the misses of ``route-2``:

* ``flow/fhc_top/flow.sdc`` frees ``test_mode`` as it frees ``scan_en``, so that the flow buffers
  the port and repairs its net (it has no input delay, so no path is added);
* ``flow/fhc_top/trunk.tcl`` makes the small clock gates of 13 to 24 registers ICGx5;
* ``flow/fhc_top/post_cts.tcl`` moves each leaf buffer of the tree builder that stands more than
  10 um from its registers to their centre (16 moved);
* ``flow/fhc_top/pdn.tcl`` halves the pitch of the M7 straps and of the M8 and M9 mesh to 12.6 um;
* the repair after global routing keeps 5 ps of hold and 15% of slew in hand.

Global routing ended clean and its repair left setup at +0.3 ps with 763 hold buffers; detailed
routing ended with no violation after seven rounds in 58 minutes, with 615,933 um of wire. The
whole flow took 83 minutes at 4 threads (6 for routing).

Its sign-off groups for timing, power and macros were run on their own
(``signoff run signoff/fhc_top.toml --only slack,clocks,electrical,macros,power,ir,parasitics,corners``):

.. list-table::
   :header-rows: 1

   * - item
     - route-2
     - route-3
   * - setup, func, SS
     - +16.6 ps
     - +4.2 ps
   * - hold, FF
     - -4.6 ps, 9 endpoints
     - -5.1 ps, 7 endpoints (``u_regs/table_low`` to ``u_ctab0`` write data)
   * - slew, SS
     - 44 pins, 3.24 ns (``test_mode``)
     - 5 pins, 0.349 ns (a two-load net of 228 um in ``u_framer`` on one BUFx6f)
   * - clock-pin slew, TT
     - 524 pins, 90.7 ps
     - 14 pins, 69.0 ps (six ``u_framer`` registers 25 um from their BUFx24, and seven
       ``u_axis`` registers on a gate driver of 36)
   * - IR drop, VSS
     - 2.44%
     - passed (42 source shapes a rail on M9)
   * - macros
     - failed on the lane's abstract
     - passed

The hold misses share one cause: ``u_ctab0``'s clock comes from a BUFx8 that stands beside its
tree driver, and its wire to the SRAM's clock pin came out at 77 ps and 176 ps of slew at FF,
so the SRAM's clock arrives later than the flow estimated and the 50 ps hold of its write data
is missed by 5 ps although the repair kept 5 ps in hand. The next run keeps 12 ps, moves every
last-level buffer of the tree builder (not only those named as leaves), splits the large gates'
drivers at 24 registers instead of 48, and repairs long nets with a repeater at least every
150 um.

Route on the views of the lane's route-6
----------------------------------------

The top was built again from synthesis on the views of the lane's ``route-6`` (``place-9``,
``cts-8``, ``route-4``) with the changes that ``route-3`` called for: the large gates' drivers
at 24 registers, every last-level buffer of the tree builder moved to the centre of its loads
(54 moved), and a repair after global routing with a repeater at least every 150 um, without
BUFx2 or BUFx3, and with 12 ps of hold and 20% of slew in hand. Global routing ended with no
overflow and 754,304 um of wire; its repair buffered 786 nets with 986 buffers, placed 1,229 hold
buffers and left setup at -24.0 ps on seven scan inputs of ``u_lane3`` (-30.3 ps after the tree).
Detailed routing ended with no violation after seven rounds in 56 minutes, with 636,624 um of
wire; the whole flow took 100 minutes while the lane's sign-off ran beside it.

The timing, power and macro groups were run first on their own
(``signoff run signoff/fhc_top.toml --only slack,clocks,electrical,macros,power,ir``), so that
``signoff/pending`` could be brought up to date before the whole run:

.. list-table::
   :header-rows: 1

   * - item
     - route-3
     - route-4
   * - setup, func, SS
     - +4.2 ps
     - +3.5 ps
   * - hold, FF
     - -5.1 ps, 7 endpoints
     - -7.9 ps, 2 endpoints (``u_regs`` eAxC values to ``u_framer/chunk_bytes``)
   * - slew, SS
     - 5 pins, 0.349 ns
     - 2 pins, 0.347 ns
   * - clock-pin slew, TT
     - 14 pins, 69.0 ps
     - passed (57.3 ps worst)
   * - IR drop
     - passed
     - passed (1.27%)
   * - macros
     - passed
     - passed

Both misses have one cause. ``u_framer/u_bytes_gate`` is a large gate whose ICGx4 now feeds
more BUFx16f drivers, one for each cluster of 24 registers, over a 72.5 fF net. The far driver
``clk_gate_driver141`` sees 0.347 ns of slew at its input and takes 121 ps, so its registers
capture 120 ps after the gate and two hold paths from ``u_regs`` miss by up to 7.9 ps. A
driver level under the large gates (a buffer per group of drivers, as the lane builds) or
drivers placed nearer the gate would remove both; neither was run.

Timing ECO on route-4
---------------------

The top's misses of ``route-4`` are repaired on its routed database by the same scripted stage as
the lane's (``flow/common/eco.tcl``, ``make top-eco``), with edits of the top's own
(``flow/fhc_top/eco_edits.tcl``) ahead of the repair: the repair leaves clock nets alone, so
every cluster driver of a large gate whose input slew is over 90% of the limit at SS gets a
BUFx16f half-way from its gate. Only ``clk_gate_driver141`` qualified (0.347 ns, 200 um from
``u_framer/u_bytes_gate``); at 80% four more would have, three of them under the gate of
``u_ctab``'s answer registers, whose paths into ``u_lane3`` hold the worst skew across the
hierarchy, so those were left as the tree was balanced. The top's stage ran on the lane views of
``route-6`` from before the lane's ECO, with 15 ps of setup, 4 ps of hold and 25% of slew in hand.

* ``eco-1``: the repair buffered 56 nets for slew (57 buffers, 8 long wires), resized 2 cells for
  setup and placed 96 hold buffers for six endpoints, the worst of them ``u_framer/chunk_bytes``
  registers behind the repeated driver, whose hold the estimate put at -47.9 ps once the repeater
  was in: the platform's clock-wire estimate (51 ohm/um) made the repeater's two nets 40 ps slower
  than the routed net they replaced. Detailed routing ended clean after five rounds (``20304 2468
  1653 33 0``). On the extracted wires the repeated clock came earlier than estimated, and
  sign-off's timing and electrical groups (``--only slack,clocks,electrical``) found slew passed
  and hold passed, but setup missed by 22.3 ps on those two paths (u_regs eAxC values to
  ``u_framer/chunk_bytes``).

  The whole run on ``eco-1`` (``signoff run signoff/fhc_top.toml -j 8 --record``, with the lane's
  views and GDS of its own ``eco-2``) ended ``SIGNOFF FAIL`` with 24 groups passed. Setup is open
  as above (hold +4.9 ps at FF); electrical, clocks, IR (1.08% and 1.03%), macros, power and the
  function groups passed. Routing failed on the rules of M2 to M7 (30,724 M2 minimum-area markers,
  3,773 M3 corner-spacing markers and more), DRC on 50,471 V1.M2.EN.2 and 5,391 corner-to-corner
  spacing markers in the windows it drew, LVS on 16 wires of the database missing from the GDS,
  and levels because no whole run of the lane has judged its ``eco-2`` GDS. Sign-off's routing
  note gives the cause of the first three: no wire had a patch, since ``extract_parasitics`` drops
  them, and the stage wrote its database after its own extraction for the log. The stage now
  writes the database before that extraction.
* ``eco-2``: the edits estimate new clock wires on M6, as the top's tree stage does
  (``flow/fhc_top/cts.tcl``). The repair then found no hold violation and left 60 cells new,
  resized or moved. Its detailed route was stopped in its third round, when less than 2 GB of
  memory was left, so that the lane's ECO beside it could go on; it wrote nothing.

* ``eco-3``: ``eco-2``'s settings with the corrected write, run through the flow's own targets
  (``run`` with ``flow/common/eco.tcl``, then ``clean_finish``, ``do-finish`` and ``do-gds`` with
  the lane's GDS), since the outer make would synthesize the top again on views newer than its
  synthesis. It read the lane's views written again from ``route-6``'s finish (see the lane's
  route record), the same views as the top's ``route-4`` was built on. The repair put the
  repeater on the branch to ``clk_gate_driver141`` (0.347 ns of slew before), buffered 56 nets
  for slew (57 buffers) and found nothing to repair for setup or hold on the estimate: 60 cells
  new, resized or moved and 123 nets touched. Detailed routing of the whole top ended clean after
  eight rounds:

  .. code-block:: text

     20423 2602 1697 54 5 5 14 0

  On the extracted wires afterwards the stage read +8.3 ps of setup, +5.4 ps of hold and no slew
  violator. Sign-off's timing and electrical groups (``--only slack,electrical,clocks``) passed:
  setup +11.8 ps at SS (``scan_in[56]`` to ``u_lane3/scan_in[8]``), hold +5.4 ps at FF in both
  modes, electrical 13 of 13 and clocks 22 of 22. ``eco-3`` is the top's finished database in
  ``build/``.

The whole run on ``eco-3`` (``signoff run signoff/fhc_top.toml -j 8 --record``, 44 minutes, DRC
43 of them), after the lane's whole run on the same lane and with the rows for the top's slack,
routing, DRC and LVS taken out of ``signoff/pending``, ended ``SIGNOFF OPEN``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 2589 s
   OPEN  levels       0 of 1 items passed
         fail fhc_lane: build/signoff/fhc_lane/report.json says OPEN
   SIGNOFF OPEN fhc_top (not signed off): 28 passed; open: levels; not applicable: frozen,
   antenna, rebuilt, faults, record

Setup is +11.8 ps at SS (``scan_in[56]`` into ``u_lane3``), hold +5.4 ps at FF, slew and
capacitance within their limits (0.288 ns and 18.1 fF at worst), port skew within its limits on
every clock, and IR drop 1.22% on VDD and 1.27% on VSS. Power on the workload run at TT is
184.4 mW (164.2 mW of it in the macros' views), as on ``route-4``; the 110.3 mW of the run on
``eco-1`` was read with the lane's ``eco-2`` views and was not examined further. The only open
group is levels, since the lane's own whole run is open.

The whole run on ``route-4`` (``signoff run signoff/fhc_top.toml -j 10 --record``), with the
rows for macros, IR and clock slew taken out of ``signoff/pending``, ended ``SIGNOFF OPEN``:
26 groups passed, and slack, electrical and levels are open (levels because the lane's own run
is open). DRC took 32 minutes of the run's 36.

Route on the lane of eco-5
--------------------------

``route-5`` rebuilt the top from synthesis on the views of the lane's ``eco-5`` (core_clk pin at
the middle of each lane's south edge), with the trunk of ``cts-12`` (see the top's clock-tree
record). Its global route ended with no overflow after the router took the double-spacing rule
off one node net (GRT-0273), and its repair took 64 minutes, most of it in hold repair: 1,673
endpoints at a 12 ps margin, of which one (``u_ctab/g_answer[2].answer_parity``, 106.6 ps short,
behind an SRAM clocked early) stayed worst for most of the run. It left setup 56.4 ps short on 13
scan inputs into the lanes at the old 40% budget. The detailed route ended clean in 6 rounds
(20,551, 2,594, 1,737, 74, 3, 3, 0), about 70 minutes of routing at 18 GB, 15 of them held
while the lane's ECO routed beside it. The timing ECO was not run: the top was finished from its
route (``TOP_ECO=0``) so that its sign-off could run in this pass.

The whole run left out the bench, coverage, mutants, gate-level simulation and DRC groups for
lack of time (``signoff run signoff/fhc_top.toml --only`` the other groups, ``-j 8``, 11
minutes):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 33 pins over; worst clk_gate_driver94/A 0.4085 ns (at most 0.32)
   FAIL  slack        38 of 39 items passed
         fail setup/func/SS: -0.011697 ns (at least 0), u_framer/buffer_head[0]$_SDFFE_PN0P_/QN to u_framer/stage_data[84]$_DFF_P_/D; 3 of 23835 endpoints miss
   FAIL  clocks       20 of 22 items passed
         fail slew/func/TT: 219.83 ps (at most 60), u_qmgr/g_lane[1].g_port[0].hold[44]$_DFF_P_/CLK; 12 of 10709 pins over
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL fhc_top (not signed off): 17 passed; failed: slack, clocks, electrical, goals; open: levels

Hold passes at +5.5 ps, and equivalence, crossings, LVS (traced metal), routing, IR (1.10% on
VDD and 1.14% on VSS), power (176.1 mW), sdc, constrained and exceptions pass. The slew misses
are the branch from a large clock gate to its cluster drivers that the ECO's repeater mended on
``route-4`` (``eco-3``); goals failed only because the bench, which measures ``bench_axis_gbps``,
was left out. The top holds 5,247 hold buffers, 4.62% of its 8,276.6 um2 of cells. DRC ran
afterwards on its own (``signoff run signoff/fhc_top.toml --only drc -j 8``, 32 minutes) and
passed on the 260 windows that the deck drew; bench, coverage, mutants and gate-level simulation
were not run on this layout.

route-6
-------

The top of ``make signoff`` (see the run record of that name) moved six large clock gates that
stood more than 80 um from one of their cluster drivers to the drivers' centre. Its global route
took 60 minutes and its detailed route at 12 threads 42 minutes, both clean.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-6
   * - setup at SS (sign-off)
     - -11.7 ps, 3 endpoints
     - +3.5 ps
   * - hold at FF (sign-off)
     - +5.5 ps
     - -14.0 ps, 17 endpoints into ``u_ctab1``
   * - signal pins over 0.32 ns at SS
     - 33 (0.409 ns)
     - 14 (0.395 ns)
   * - clock pins over 60 ps at TT
     - 12 (219.8 ps)
     - none
   * - cell area
     - 8,276.6 um2
     - 8,162.2 um2

The gates of u_ctab's answer registers no longer leave slow branches, and the clock checks pass.
Eleven cluster drivers behind u_qmgr's hold gates of one lane still see up to 0.353 ns of input
slew at FF: their gates stood within 80 um of every driver and were not moved, so the rule needs
a bound on the gate's whole net rather than on its farthest driver. Hold misses into u_ctab1's
write data, whose SRAM clock pin is reached through 92 ps of wire at FF from ``clk_sram_8``.

.. figure:: fhc_top_route.png

   The routed top of ``route-6`` (``scripts/layout_png.py`` on 6_final.odb of ``make signoff``): the four lanes
   along the north edge, the queue SRAM pairs under them, and the section-table SRAMs at the
   west end.

Timing ECO on route-6
---------------------

``eco-4`` is the top's timing ECO (``flow/common/eco.tcl`` with ``flow/fhc_top/eco_edits.tcl``,
``make top-final TOP_ECO=1``) on ``route-6`` of ``make signoff``, on the same lane views of
``eco-6``, with 15 ps of setup, 4 ps of hold and 25% of slew in hand, at 12 threads. On the
extracted wires before the repair it read what sign-off had found: setup +3.5 ps, hold -14.0 ps,
and the slew violators ``place9139/A`` (0.395 ns), ``u_regs/_05904_/Y`` and the cluster drivers
behind u_qmgr's hold gates of lane 2. The edits put a BUFx16f half-way on 13 branches from a
large gate to a cluster driver whose input slew was over 90% of the limit (0.288 to 0.353 ns, all
behind ``u_qmgr/g_lane[2].g_port[1,2,4].u_hold_gate``); the repair then buffered 58 nets for slew
(51 buffers, 9 long wires), resized 2 cells for setup and placed 7 hold buffers for 27 endpoints:
99 cells new, resized or moved and 191 nets touched. The whole top was then routed again in
detail along its global routes, clean after seven rounds (43 minutes, 22.5 GB at peak):

.. code-block:: text

   20491 2682 1652 63 4 4 0

On its own extraction afterwards the stage read setup +7.0 ps, hold +1.9 ps and no slew violator.
The stage took 49 minutes from its start to the written database, and the finish (fill check,
report, GDS with the lane's) 3 minutes.


The whole run on ``eco-4`` (``signoff run signoff/fhc_top.toml -j 4``, 110 minutes beside the
lane's routing, DRC and mutants the longest) ended:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row fhc_top:electrical: remove the row
   FAIL  slack        39 of 40 items passed
         fail pending/*: nothing fails under the pending row fhc_top:slack: remove the row
   PASS  drc          3 of 3 items passed, 6212 s
   OPEN  levels       0 of 1 items passed
         fail fhc_lane: build/signoff/fhc_lane/report.json says OPEN
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL fhc_top (not signed off): 27 passed; failed: slack, electrical; open: levels;
   not applicable: frozen, antenna, rebuilt, faults

Both failures are the pending rows of the misses that the ECO closed; every timing and electrical
item under them passed. Setup is +7.0 ps at SS (``u_framer/desc_port[1]`` to
``u_framer/chunk_bytes[40]``), hold +1.9 ps at FF in both modes (``u_regs/table_low[29]`` to
``u_ctab1/u_ram/wd_in[29]``, the path that missed by 14.0 ps), shift hold +29.9 and +16.2 ps at SS
and TT, no pin over the slew limit (0.306 ns at ``u_qmgr/place8514/A``), IR drop 1.10% on VDD and
1.14% on VSS, cell area 8,178.3 um2 (67.6%). The rows were removed afterwards. Hold into
``u_ctab1`` keeps only 1.9 ps: the ECO kept 4 ps in hand and the detailed route took 2.1 ps of it,
so the top's ECO now keeps 8 ps of hold. The cause stays in the tree: the clock stage hangs
``u_ctab1``'s clock pin 85 to 86 ps later than its target (``clk_sram_8`` on ``clk_top_tap0_net``,
the earliest leaf driver within 100 um), since no driver near the section-table SRAMs is early
enough.

Timing ECO on route-7 (make signoff on commit cc1becd)
------------------------------------------------------

``make signoff`` on commit ``cc1becd`` built the top on the lane views of ``route-11``: placement
``place-13``, tree ``cts-15``, global route ``grt-19`` (35.7 minutes, 797 hold buffers), detailed
route ``route-7`` (7 rounds, 35.6 minutes) and the ECO ``eco-5`` (35.7 minutes). The run record
*make signoff* ("Run on commit cc1becd") gives its figures and its sign-off, which failed on two
items, each of them a gap in this stage:

- Hold at FF on ``scan_in[73]`` into ``u_regs/g_count[2].low_full`` (-9.7 ps): the ECO's repair
  read the port budgets from the constraints that the flow wrote, which keep the reference
  register that the flow measured after the tree on the placement estimate
  (``u_regs/g_cfg[1].lane_wdata[27]``, 281.6 ps at FF on the final wires). Sign-off measures on
  the final layout and takes ``u_regs/g_eaxc[16].eaxc_value[9]`` (264.0 ps at FF), so the input's
  data arrives 17.6 ps earlier against the same capture clock. In one session on sign-off's FF
  extraction the path reads +7.9303 ps with the flow's written constraints and -9.7068 ps once the
  constraints are read again.
- Clock-pin slew at TT on ``u_qmgr/g_lane[1].g_port[1].hold[52]`` (212.6 ps) and
  ``u_framer/chunk_bytes[34]`` (94.7 ps): their cluster drivers stand on the other side of a queue
  SRAM, and their wires run around it (204.5 um over a half-perimeter of 30.7 um around
  ``u_qram3``, 114.5 um over 37.2 um around ``u_qram4``). The routed lengths come from the
  database's wires; the first is 37.5 um of M2 and 166.1 um of M3, down to the die's south edge
  and back. ``route-7`` had the same wires, and the ECO's detailed route followed its global
  route.

The top's ECO edits now do two more things ahead of the repair. A cluster-driver net whose routed
wire is more than twice its half-perimeter plus 10 um has each register that stands more than
10 um from its driver, and more than twice as far as from another driver of the same gate, moved
to that nearer driver; the net's pins change, so the stage routes it again. The constraints are
then read again on the extracted wires, so that the port budgets count from the register that
the routed tree puts nearest the mean arrival, as sign-off does.

.. figure:: fhc_top_eco5.png

   The routed top of ``eco-5`` (``scripts/layout_png.py`` on 6_final.odb of ``make signoff`` on
   commit ``cc1becd``).

ECO with moved registers and measured reference points (eco-6)
--------------------------------------------------------------

``eco-6`` ran the new edits on ``route-7`` of that run (``make top-final`` with ``BUILD`` set to a
copy of the run's build folder, so that only the ECO and the finish ran). Its log:

.. code-block:: text

   ECO: clk_gate_driver143_net routed 114.5 um over a half-perimeter of 37.2 um
   ECO: u_framer/chunk_bytes\[34\]$_SDFF_PP0_ moved from clk_gate_driver143 (32.3 um) to clk_gate_driver142 (9.5 um)
   ECO: clk_gate_driver227_net routed 204.5 um over a half-perimeter of 30.7 um
   ECO: u_qmgr/g_lane\[1\].g_port\[1\].hold\[52\]$_DFF_P_ moved from clk_gate_driver227 (27.7 um) to clk_gate_driver226 (3.1 um)
   ECO: 2 cluster-driver nets routed around a macro, 2 registers moved
   ECO: core_clk port budgets now count from u_regs/g_eaxc[12].eaxc_value[5]$_DFF_P_/CLK
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   ECO: 75 cells new, resized or moved; 159 nets touched

The repair now found 5 endpoints short of its 8 ps of hold margin where ``eco-5`` found 2.

The whole top was routed again in detail, clean in 7 rounds (21,182 violations after the first,
then 2,532, 1,677, 31, 4, 4 and 0; 28.7 minutes, 22.3 GB at peak); the stage took 33.7 minutes and
then read +10.0 ps of setup and +8.4 ps of hold on its own extraction. The two cluster-driver
nets no longer stand out: on the final database no cluster-driver net has a routed wire of more
than 2.83 times its half-perimeter plus 10 um.

The whole run with the release bars, from a checkout beside the locked limits' source on a copy
of the run's build folder (``signoff run signoff/fhc_top.toml --release -j 14``, 23 minutes), ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 180 s
   PASS  clocks       22 of 22 items passed, 565 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
         fail hold_slack_ns: 0.008373, recorded as -0.013959 (within 0.0188)
   SIGNOFF FAIL fhc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every group but the record check passed, the lock check among them: setup +10.0 ps at SS (+152.1
at TT, +212.0 at FF), hold +8.4 ps at FF (+17.6 at TT, +29.6 at SS), the same in the shift mode,
clock-pin slew 51.6 ps at worst, IR drop 1.14%, 8,077.8 um2 of cells (67.5%), 661,467 um of wire,
176.2 mW, bench 48.48 Gb/s, lines 99.3%, branches 98.8%, mutants 96.7% and 95.0%, DRC, LVS,
equivalence and gate-level simulation. The record check compared the hold figure with the one
that ``route-6`` recorded (-14.0 ps). The run was repeated with ``--record``:

.. code-block:: text

   SIGNOFF PASS fhc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

(``signoff run signoff/fhc_top.toml --record -j 14``, 24 minutes; the tool takes ``--record`` only
in a run without the release bars, and the lock check passed in it too). Its figures are now in
``runs/signoff.csv``. The project's own scripts were not run on this copy.

``make signoff`` on commit ``c3b80e3``, which holds these edits, rebuilt ``route-7`` and this ECO
from a clean checkout: the ECO printed the same moves, reference register and counts, and the
top's whole sign-off gave every figure of ``eco-6`` again (``SIGNOFF PASS fhc_top: 29 passed``;
30 passed with the release bars and the lock check). The project's own scripts ran in that run:
all pass but the clock-tree script (top insertion 478.3 ps, top skew 97.3 ps at SS); see the run
record *make signoff*, "Run on commit c3b80e3".

Fifth clock attempt (route-8, eco-7, eco-8)
-------------------------------------------

The fifth attempt's tree (top clock-tree record, "Fifth attempt") was routed on release 1.2's
top placement with the lane of ``route-12`` and the flow's settings, as a trial in the working
build, not from a clean checkout:

* Clock stage ``cts-32``: 5.8 minutes at 4 threads, 3,430 hold buffers in the repair after it.
* Global route ``grt-22``: no overflow (M6 at 18.0% and M7 at 0.5% of their capacity), 21.1
  minutes with the repair after it (1,051 buffers for slew, 5 for setup, 741 for hold; setup at
  +0.9 ps and hold at +12.0 ps on its own estimate); no GRT-0228.
* Detailed route ``route-8``: 7 rounds (20,770 violations after the first, then 2,461, 1,727, 50,
  6, 6 and 0), 27.4 minutes at 12 threads, 20.0 GB.

Its ECO (``eco-7``, 34 minutes) read setup at +0.6 ps and hold at +1.0 ps on the extracted wires
before its repair, ran the clock ECO (nine groups delayed by one BUFx4, no driver resized), then
the timing repair (100 cells new, resized or moved) and routed the whole top again in 7 rounds.
The whole sign-off run of the top on it ended:

.. code-block:: text

   FAIL  slack        37 of 39 items passed
        fail hold/func/FF: -3e-05 ns (at least 0), u_ctab/g_answer[0].answer_data[6]$_DFF_P_/QN to u_ctab/g_answer[0].answer_data[9]$_DFF_P_/SI
   FAIL  macros       14 of 15 items passed
        fail lef/fhc_lane: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   FAIL  clocks       20 of 22 items passed
        fail slew/func/TT: 232.8 ps (at most 60), u_regs/cfg_rdata_seen[22]$_DFF_P_/CLK; 6 of 10709 pins over
   FAIL  record       16 of 17 items passed
        fail power_mw: 170.07, recorded as 176.2 (within 3.52)
   SIGNOFF FAIL fhc_top (not signed off): 26 passed; failed: macros, slack, clocks, record

Setup was +16.8 ps at SS; 7,979.4 um2 of cells, 664,970 um of wire. Each failure has its cause:

* **macros**: the trial kept release 1.2's floorplan, which holds the LEF of the lane's
  ``route-11``, while sign-off reads ``route-12``'s; a build from a clean checkout floorplans the
  top on the lane's own LEF. This failure belongs to the trial's shortcut, not to the flow.
* **slack**: one scan hop into ``u_ctab``'s answer registers lost the ECO's 8 ps of hold in the
  detailed route; its capture group had one of the clock ECO's delay cells. The ECO now keeps
  12 ps of hold.
* **clocks**: ``clk_top_leaf4`` stood east of ``u_qram1`` and reached five registers west of it
  and one in the strip above, over 214.5 um of wire for a half-perimeter of 47.6 um. The ECO's
  detour edit, which moved such registers for the cluster drivers of release 1.1, now takes the
  binary tree's leaves too.
* **record**: the power differs from the recorded release's by more than the check allows, as a
  new layout does; the release's figures are recorded with ``--record`` on its own run.

The clock-tree script passed both top limits on this layout and missed the skew across the
hierarchy (top clock-tree record). The ECO was therefore run again on ``route-8`` with the clock
ECO's partner window of 15 ps, the detour edit for leaves and 12 ps of hold (``eco-8``). Its
clock ECO's first two runs stopped: the first put only one delay cell in front of each group
(``insert_buffer`` numbers the cell's name, so the next cell's load was not found: 89
``RSZ-3015`` warnings), and both stopped with ``EST-0104`` (inconsistent parasitics) at the
repair, after the clock ECO had read the extracted wires again and the detour edit had moved
registers. The clock ECO now finds each new cell as the driver of its load and reads nothing
again. The third run delayed 91 groups (15 by one BUFx4, 63 by two, 13 by three; 180 cells), put
the top's registers at 264.8 to 339.2 ps at SS on its own reading, and moved four registers from
``clk_top_leaf4`` to ``clk_top_leaf3``:

.. code-block:: text

   Clock ECO: 866 groups, registers from 260.9 to 334.9 ps before
   Clock ECO: clk_top_leaf44                           2 BUFx4 delay cells in front  before 283.9 to 285.6 ps, after 326.1 to 327.7 ps
   Clock ECO: u_ctab/g_answer[1].u_gate/u_icg_copy1    3 BUFx4 delay cells in front  before 270.9 to 271.0 ps, after 331.1 to 331.2 ps
   Clock ECO: u_regs/g_cfg[0].u_gate/u_icg_copy1       1 BUFx4 delay cells in front  before 293.6 to 295.2 ps, after 312.4 to 314.0 ps
   ...
   Clock ECO: 91 edits, 180 delay cells; registers from 264.8 to 339.2 ps after
   ECO: clk_top_leaf4_net routed 214.5 um over a half-perimeter of 47.6 um
   ECO: u_apb/reg_addr\[1\]$_DFFE_PP_ moved from clk_top_leaf4 (24.5 um) to clk_top_leaf3 (7.7 um)
   ECO: 1 cluster-driver nets routed around a macro, 4 registers moved

The whole list of edits is in the ECO's log (``5_4_eco.log``), one line per group with its
arrivals before and after.

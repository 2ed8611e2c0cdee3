Lane global routing
===================

These runs start from the clock tree of ``cts-3`` (see the clock tree record) and run the flow's
global route with its repair after it, at zero hold margin.

Overflow on M4 and M5
---------------------

The first global route (``grt-1``) ended with overflow on the two layers that the platform
reserves for clock nets, while both were far from full on average:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              405829        168669           41.56%             4 /  1 / 1247
   M5              390650        135859           34.78%             2 /  5 / 893
   [ERROR GRT-0116] Global routing finished with congestion.

The congested cells lay in a strip from x = 20 to 40 um over the southern half of the lane, where
the pool's bit slices are, and a third of the nets named in them were gated leaf nets of the pool.
``flow/fhc_lane/route.tcl`` derates M4 and M5 by 15% instead of 25%, and ``grt-2`` then routed
with no overflow.

Latency after global routing
----------------------------

With global-route parasitics, hold repair in ``grt-2`` found 4,627 failing endpoints (-266.9 ps,
TNS -136,705 ps) against 3,387 small ones after the tree, and was stopped at +3.8% of area because
it would have passed the hold-buffer budget. A global route of the same tree without repair gave
these core_clk arrivals at SS:

.. list-table::
   :header-rows: 1

   * - estimate
     - min (ps)
     - median (ps)
     - 90% (ps)
     - 99% (ps)
     - max (ps)
   * - placement, clock wires as M5
     - 191
     - 217
     - 238
     - 243
     - 245
   * - global route
     - 231
     - 278
     - 310
     - 425
     - 557

The late tail is the pool. Each slot gate drove its two to six leaf buffers through one driver
whose net crossed the lane, and with the routed topology one such net reached 78 fF:

.. code-block:: text

   78.1   11.4   15.5  167.8 ^ clk_gate119_drive/Y (BUFx24_ASAP7_75t_SL)
   28.8   49.3  255.6  423.4 ^ clk_gate119_leaf3/Y (BUFx16f_ASAP7_75t_SL)

That is the fast corner. The placement estimate had put the worst such stage at 60 ps at SS, so
it hid the wire resistance of the long unbuffered nets. Letting the clock use M2 to M5
(``grt-3``) did not change this (4,683 failing hold endpoints, TNS -109,631 ps), and that run was
stopped too.

Fix
---

The tree of ``cts-4`` buffers every gate's branch as it does the free registers: leaf buffers
over at most 16 registers within 40 um, mid buffers over at most four leaves within 60 um, and a
driver beside the gate only where it has more than one mid. The trunk from the corner pin is
repeated halfway to the hubs. At the tree stage (placement estimate) the registers sit at 202 to
257 ps, mean 232 ps, and hold repair took 5,792 buffers (4.4% of area).

That tree did not route (``grt-4``). The pool's 216 gates had 1,978 leaves, and global routing
wire grew from 559 mm to 738 mm with overflow on every layer:

.. code-block:: text

   M2              330658        219176           66.28%             5 /  1 / 2164
   M3              529593        381150           71.97%             3 /  3 / 2288
   M4              452827        214077           47.28%             7 /  1 / 2977
   M5              436233        172967           39.65%             2 /  4 / 1857
   Total          1749311        987370           56.44%            17 /  9 / 9286
   [ERROR GRT-0116] Global routing finished with congestion.

The tree now in ``flow/fhc_lane/cts.tcl`` (v15) keeps the coarser leaves of v12 (at most 16
registers within 90 um, 909 leaves) and puts a mid buffer over each pair of leaves, as a
repeater on the long nets. A global route of it without repair, with the settings of
``flow/fhc_lane/route.tcl``, gave these arrivals at SS (the router's overflow was not printed in
that session, so whether this tree routes is not known):

.. list-table::
   :header-rows: 1

   * - tree
     - min (ps)
     - 1% (ps)
     - median (ps)
     - 99% (ps)
     - max (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - v12, placement estimate
     - 191
     - not read
     - 217
     - 243
     - 245
     - -240.2
     - -32,571
   * - v12, global route
     - 231
     - 233
     - 278
     - 425
     - 557
     - -280.9
     - -144,462
   * - v15, placement estimate
     - 194
     - not read
     - not read
     - not read
     - 260
     - -253.7
     - not read
   * - v15, global route
     - 208
     - 221
     - 257
     - 316
     - 387
     - -292.2
     - -104,483

The v12 route held the clock to M4 and M5, and the v15 route let it use M2 to M5. The spread of
v15 after global routing (95 ps from 1% to 99%) is still over the 80 ps limit within a
partition, so it was not taken further. Neither tree has been routed in detail, so there is no
final database, GDS, view or sign-off run of the lane from this work.

Cause
-----

Every slot of the pool spreads its 32 registers over the bit slices, so each of the 216 slot
gates needs a tree of its own over the same region, whose Steiner length is about 0.5 mm a
slot. Fine buffering multiplies those trees' nets, and coarse buffering leaves long resistive
nets. Neither closes on this placement. The lasting fix is in the placement or the gating, not in
the tree: keep each slot's registers together (a region or a placement weight per slot), or gate
a slot's bit-slice groups from gates of their own, so that the gated clocks become short local
nets under a common tree.

Byte-gated lane
---------------

The byte-gated lane's clock tree (``cts-7``, see the clock-tree record) routed globally with the
M4 and M5 derate at 15% in ``grt-6``, and ended its 30 rounds with a little overflow, all in
the pool's bit slices:

.. code-block:: text

   M2              329460        213064           64.67%             1 /  0 / 13
   M3              529593        391065           73.84%             0 /  0 /  0
   M4              452827        241270           53.28%             1 /  0 / 34
   M5              436233        188134           43.13%             0 /  0 /  0
   Total          1748113       1033533           59.12%             2 /  0 / 47
   [ERROR GRT-0116] Global routing finished with congestion.

Rerun with ``-allow_congestion``, the repair after global routing found 528 slew and 7
capacitance violations and took 19 minutes (1,338 buffers), and the incremental route after it
then ran over 40 minutes in FastRoute's maze routing (read from a stack trace of the running
process). ``grt-7``, the same route of the lane whose chains end on port registers (``cts-8``),
gave 35 tracks of overflow (M2 7, M3 3, M4 24, M5 1).

Clean global route
------------------

With M2 and M3 derated by 20% and M4 and M5 by 10% (``grt-8``), one track of overflow was left on
M4. Hold repair after global routing then placed 25 buffers in 10 minutes, and a stack trace of
the process showed each buffer rerouting its nets through FastRoute's maze router
(``RepairHold::makeHoldDelay``, ``updateParasitics``, ``updateDirtyRoutes``, ``mazeRouteMSMD``).
A run with the repair left out stopped later on the same overflow, since the flow's incremental
route after global routing accepts none:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 4%
   [ERROR GRT-0116] Global routing finished with congestion.

``flow/fhc_lane/route.tcl`` now derates M2 and M3 by 15% and M4 and M5 by 5%. The global route
(``grt-10``, 8 threads) then ended clean in 3.5 minutes, with 15% less wire than grt-6, and the flow's own
repair after it ran in about 3.5 minutes:

.. list-table::
   :header-rows: 1

   * - run
     - derates M2-M3 / M4-M5
     - overflow
     - wire (um)
     - repair after global route
   * - grt-6
     - 25% / 15%
     - 47
     - 750,858
     - stopped after 40 minutes in the incremental route
   * - grt-8
     - 20% / 10%
     - 1
     - 676,355
     - stopped: hold repair at 25 buffers in 10 minutes
   * - grt-10
     - 15% / 5%
     - 0
     - 635,752
     - slew: 718 buffers in 68 s; setup WNS -221.8 to +0.2 ps; hold: 937 endpoints, left at
       -72.7 ps (TNS -175.5 ps)

The setup misses before repair were all in the pool's read path (``pool_rd_data``), which the
216-way select fills.

Detailed route of the clean global route
----------------------------------------

The detailed route of ``grt-10`` (``route-2``, 8 threads) did not converge. After three rounds
of 14 to 17 minutes each it still had 57,054 violations, spread over M2 to M5:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 81226.
   [INFO DRT-0199]   Number of violations = 56334.
   [INFO DRT-0199]   Number of violations = 57054.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0   2419      0   1604      0
   EOL                  0   1961      0   1797      0   1626      0    338
   Metal Spacing      128   1377      0   3100      0   1400      0    337
   Short                0   4440    539   3828    152   4937    190    468
   eolKeepOut           0   7575      0   5809      0  10142      0   1650

It was stopped. The lowered derates let the global router plan more wire on M2 to M5 than the
detailed router could place, while the platform's derates overflowed in the pool.

The next sections show the main cause, the order of the scan chains after the tree.

Scan order
----------

The chains were stitched again after the tree in tree order, so that each scan hop stays under
one leaf. In the byte-gated lane a leaf is a byte gate, whose eight registers lie in eight of the
pool's bit slices about 35 um apart, so the chains crossed the slices at nearly every register.
A count of half-perimeter wire by driver on the database of ``cts-8`` showed it:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - after placement (mm)
     - after the tree, tree order (mm)
     - after the tree, placement order (mm)
   * - pool register outputs (read select and scan)
     - 6,912
     - 18.8
     - 82.8
     - 18.7
   * - hold buffers
     - 852 / 4,819
     - not placed
     - not counted
     - 11.9
   * - every net
     - about 50,000
     - 262.7 (legalized)
     - 374.7
     - 306.1

``flow/fhc_lane/post_cts.tcl`` now restitches the chains in placement order and keeps the port
registers at their ends (``cts-9``, from the placement of ``cts-8``). Hold repair after the tree
then placed 4,819 buffers instead of 852. Global routing without repair gave:

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - derates M2-M3 / M4-M5
     - overflow
     - wire (um)
     - usage
   * - grt-10
     - cts-8
     - 15% / 5%
     - 0
     - 635,752
     - 45.5%
   * - grt-13
     - cts-9
     - 15% / 5%
     - 0
     - 517,951
     - 35.9%
   * - grt-14
     - cts-9
     - 25% / 15%
     - 0
     - 526,839
     - 40.3%

Pool in a fixed array
---------------------

A trial placed the pool's registers in a fixed array before the final global placement, one RE
slot to a row and one bit to a column, so that byte gates and read selects would run along rows.
It made the wire longer: 499,551 um of legalized half-perimeter with routability-driven placement
(``place-4``, which inflated cells by 41% around the array) and 348,450 um without it
(``place-5``), against 262,734 um for the free placement. Synthesis builds each bit's 216-way
read select as its own tree and pairs slots differently in every bit (slot 63 with slot 10 in
bit 5, for example), so no row order keeps a bit's select local, and the free placement's bit
slices already follow those trees. The array script was not kept.

Detailed route
--------------

Both global routes of ``cts-9`` were repaired by the flow and routed in detail side by side.
Violations after each round:

.. list-table::
   :header-rows: 1

   * - round
     - route-2 (cts-8, 15% / 5%, 8 threads)
     - route-3 (cts-9, 15% / 5%, 8 threads)
     - route-4 (cts-9, 25% / 15%, 6 threads)
   * - 1
     - 81,226
     - 39,634
     - 33,121
   * - 2
     - 56,334
     - 14,416
     - 8,608
   * - 3
     - 57,054 (stopped)
     - 13,191
     - 8,030
   * - 4
     -
     - 4,405
     - 1,051
   * - 5
     -
     - 2,454
     - 240
   * - 6
     -
     - 1,841
     - 120
   * - 9
     -
     - 959 in the round (stopped)
     - 10
   * - 15
     -
     -
     - 0

``route-4`` was the lane's first routed database. Its detailed route took 62 minutes and 20.6 GB
at its peak, and the check for antennas after it found no violations. ``flow/fhc_lane/route.tcl``
holds its derates and the Makefile routes the lane at six threads.

Its global route with the platform's derates is clean because the chains no longer cross the
bit slices. The repair after it placed 1,740 more hold buffers (1.4% of area) and left setup at
+0.2 ps, which the narrower derates of ``route-3`` had met with 6 buffers. Both the hold-buffer
share and the timing of the routed lane are measured by sign-off and the project's scripts on
the final database (see the sign-off record).

Route with the sign-off fixes
-----------------------------

The first sign-off run of ``route-4`` missed slew, setup and hold on a few nets and clock-pin
slew under the byte gates (see the sign-off record). ``route-5`` starts again from the same
placement with ICGx5 gates in the tree, a fanout limit of 32 and 8 ps of hold margin in the
repair after global routing. The repair split 608 nets over the fanout limit with 1,700 buffers
and left setup at +0.6 ps and hold at +3.7 ps. Hold repair after the tree placed 4,120 buffers,
against 4,819 in ``cts-9``. Detailed routing ended with no violation after 15 rounds in 69
minutes:

.. code-block:: text

   35346 10604 9609 1934 819 436 241 144 50 50 24 11 11 3 0

Route with the fixes of route-5's sign-off
------------------------------------------

``route-6`` starts again from the same placement (``cts-10``, then global and detailed routing)
with three changes from the misses of ``route-5``:

* ``flow/fhc_lane/cts.tcl`` splits each byte gate whose registers span 50 um or more (half
  perimeter) between the gate and a copy of it with the same clock, enable and test enable; each
  drives the half of the registers on its side from their centre. 390 of the 970 gates were
  split. Equivalence of a trial copy on ``route-5`` passed (``signoff run --only equiv``);
* ``flow/fhc_lane/route.tcl`` keeps BUFx2 and BUFx3 out of the repair of slew and fanout after
  global routing;
* that repair keeps 30 ps of setup, 10 ps of hold and 20% of slew in hand
  (``LANE_ROUTE_MARGINS``).

Hold repair after the tree placed 5,303 buffers (4,120 in ``cts-9`` for ``route-5``). After global
routing (537,799 um of wire, no overflow), the repair of slew and fanout inserted 1,922 buffers
and resized 69 cells, setup repair started from -162.7 ps (-362.6 ps in ``route-5``) and ended at
+30.4 ps, and hold repair ended at +1.9 ps with 5.1% more area. Detailed routing took 32 rounds
in 101 minutes at 6 threads and a peak of 28 GB; one M3 spacing violation stayed from round 15 to
round 29 before it cleared:

.. code-block:: text

   38635 12455 12078 2581 989 471 172 127 101 34 19 19 2 2 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 3 3 0

The flow ran this route in a scratch folder one level deeper than ``build/fhc_lane``, with the
platform's KLayout technology file copied from the old folder. Its LEF paths count from the DEF's
folder, so the first GDS of ``route-6`` was streamed with every standard cell as an empty
placeholder and its mirrored rows one row off; sign-off's LVS found all 116,036 cells out of place.
The GDS was streamed again in place (ORFS ``do-gds``, no "Macro not found" warning left) before
the sign-off run that the sign-off record gives.

``route-6`` is the lane's final database, and the top of ``route-4`` is built on its views.

Timing ECO on route-6
---------------------

The sign-off misses of ``route-6`` (setup, hold and slew, all on the pool read) are repaired on
the routed database by a scripted stage, ``flow/common/eco.tcl`` (``make lane-eco``), which
replaces ``5_route.odb`` before the flow's finishing steps. It reads the filled database, extracts
its wires (the same figures as sign-off's: -39.9 ps of setup, -1.6 ps of hold and 46 slew pins
before the repair), repairs slew, setup and hold on the extracted parasitics with the lane's
routing settings, legalizes only the new and resized cells (every other cell is locked), routes
the changed nets globally and then the whole lane again in detail along the global routes.

* ``eco-1`` (incremental detailed route). With only the wires of the 176 touched nets taken up,
  the detailed router assigned tracks to every net of the lane again and met the kept wires as
  shorts: its first round reported 1,203,954 violations at 30% with 27 GB in use and was stopped.
  The stage now takes up every signal wire and keeps the global routes as guides.
* ``eco-2`` (platform estimate). The repair with 25 ps of setup, 4 ps of hold and 25% of slew in
  hand inserted 67 buffers on 71 nets for slew, resized 31 cells for setup and placed 61 hold
  buffers (159 cells new, resized or moved; 330 nets touched). Detailed routing ended clean after
  14 rounds in 90 minutes (peak 26 GB):

  .. code-block:: text

     39025 12960 11428 2535 1131 615 400 268 243 197 69 15 15 0

  On the extracted wires afterwards, and in sign-off's timing and electrical groups
  (``signoff run signoff/fhc_lane.toml --only slack,clocks,electrical``), setup was -37.1 ps on 3
  endpoints, hold -1.1 ps on 2 and slew over on 30 pins up to 0.418 ns at SS, all on the new
  select nets. Those nets had been split on the placement estimate, which gave their 30 pins 84 to
  101 ps of slew where extraction gave 321 to 418 ps: a 16-load net of a BUFx16f across 86 um of
  the pool's bit slices carried 39.4 fF of wire and 9.27 kOhm in 208 segments, about 1.5 times
  the wire of its Steiner tree at 40 ohm/um with its vias, against 32 ohm/um in the estimate.
* ``eco-3`` (pessimistic estimate). ``flow/fhc_lane/eco_edits.tcl`` estimates every net that the
  repair creates or changes at three times the platform's signal resistance and one and a half
  times its capacitance (at 2.5 and 1.5 times the estimate gave those 30 pins 132 to 285 ps, at 3
  and 1.6 times 144 to 354 ps), and slew is repaired again after
  setup repair, whose resizing re-estimates the nets around each resized cell. The repair
  inserted 133 buffers on 71 nets for slew, then resized 189 cells, inserted 30 buffers and cloned
  2 gates for setup (-11.5 ps left on the estimate), buffered 12 more nets for slew and placed 40
  hold buffers (334 cells new, resized or moved; 600 nets touched). Its detailed route fell to 45
  violations by round 14 and held there through round 16:

  .. code-block:: text

     41008 13751 12691 3071 1302 616 441 340 236 128 63 49 48 45 45 45

  The router then grew to 30 GB in its stubborn-tile rounds (10 violations left at 80% of the
  first) while the top's sign-off ran beside it, and the kernel killed it; it wrote nothing. Its
  timing after routing is therefore not known.

Sign-off's routing check on the top's ECO (see the top's routing record) found that the ECO
wrote its database after its own extraction, which drops the router's patches, and the lane's
``eco-2`` database has the same fault: ``signoff run signoff/fhc_lane.toml --only lvs`` found 19
wires of the database missing from the GDS. The stage now writes the database before that
extraction.

* ``eco-4`` (``make lane-eco``: the repair of ``eco-3``, with the corrected write). At a fixed
  thread count the stage repeated ``eco-3`` exactly: the same 334 cells new, resized or moved and
  600 nets touched, and the same counts in each of the first 16 rounds. The stubborn-tile rounds
  then brought the violations down slowly, and not to zero:

  .. code-block:: text

     41008 13751 12691 3071 1302 616 441 340 236 128 63 49 48 45 45 45
     6 6 6 6 6 6 6 6 6 6 6 6 6 5 5 5 4 4

  The four left after round 34 were two shorts (M2, M3), one M3 spacing and one V3 cut spacing.
  The rounds took one to four minutes each at 25 to 30 GB. In round 37, two hours and ten minutes
  in, the lane's finish and the top's ECO had been started beside it, and a memory guard of its
  own stopped it when less than 6 GB was free; it wrote nothing. The stage stops on any violation
  left, so even a run to the router's last round would have written no database unless those
  four cleared. Not tried: taking up the wires of the nets in the last markers and routing them
  again in the same session.

The lane is therefore finished from ``route-6`` (``make lane-final`` leaves the ECO out unless
``LANE_ECO=1``): its ``5_3_fillcell.odb`` was finished again with the flow's finish and the
lane's views were written again from it, one corner a session, and the top's ECO ran on those
views. The whole lane run on that finish is in the lane's sign-off record.

Route of the pool in groups and its ECO
---------------------------------------

``route-7`` routes the lane with the pool read by buffer and the pool placed as one group per
buffer (``cts-11``, ``grt-15``). Its global route ended with no overflow at 57% of M2 and 54% of
M3, and the repair after it took 10 minutes against 35 for ``route-6``. The detailed route ended
clean in 8 rounds, 50 minutes and 20.9 GB:

.. code-block:: text

   25808 4669 3904 173 18 4 14 0

Its whole sign-off run (see the lane's sign-off record) left setup 3.6 ps short on 3 endpoints,
hold 1.0 ps short on 3, and the clock pins of 172 slot registers over 60 ps of slew at TT
(72.1 ps): an ICGx5 drives a slot's 32 registers itself.

The timing ECO ``eco-5`` (``make lane-eco``) ran on ``route-7`` with one edit more: every slot
gate whose registers saw over 70 ps of clock slew at SS on the extracted wires became an
ICGx6p67DC (132 of 216). A gate replaced outside the repair left the estimator inconsistent
(EST-0104) until the stage read its extraction again after the edit. The repair inserted 446
buffers on 169 nets for slew and 22 hold buffers (1,546 cells new, resized or moved; 2,418 nets
touched), and the detailed route of the whole lane along its global routes ended clean in 10
rounds:

.. code-block:: text

   30191 5983 5333 527 208 84 70 20 20 0

Both of its aims were missed. On its own extraction after the route, setup was -9.9 ps and hold
-14.9 ps; sign-off gave -9.9 ps on 4 endpoints (``u_stage/sum_select[14]`` to
``g_buffer[2].largest[0]``), hold -14.9 ps at FF on 9 scan hops between slots of one buffer whose
gates the edit left unequal (ICGx6p67DC against ICGx5), and 187 clock pins over 60 ps at TT
(78.1 ps): the detailed route of the whole lane laid the slot clock nets out afresh, and the
stronger gates did not make up for the longer wires. ``route-7``'s own routed database was
removed by a later make run whose dependencies had changed, so the lane is finished from
``eco-5``. The next change is at the tree: a slot gate of more than 16 registers gets a copy
that takes half of them, as a gate spanning 50 um already does.

route-8 and eco-6
-----------------

The lane of ``make signoff`` (see the run record of that name) split every slot gate of more
than 16 registers at the tree (``cts-12``). Its global route took 7.6 minutes, and the detailed
route at 12 threads ended clean in 8 rounds and 30.6 minutes at 22.6 GB. The ECO found no slot
gate to strengthen, repaired setup from -25.5 ps on the routed wires, and routed the whole lane
again clean in 34.9 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-5 (on route-7)
     - eco-6 (on route-8)
   * - setup at SS (sign-off)
     - -9.9 ps, 4 endpoints
     - -24.5 ps, 20 endpoints
   * - hold at FF (sign-off)
     - -14.9 ps, 9 endpoints
     - +6.0 ps
   * - clock-pin slew at TT
     - 78.1 ps, 187 pins over 60 ps
     - 46.2 ps, none over
   * - cell area
     - 9,478.2 um2
     - 9,501.8 um2
   * - detailed route, whole ECO
     - 50 and about 55 minutes at 6 threads
     - 30.6 and 44 minutes at 12 threads

The split closed the slot registers' clock slew and the scan hops' hold. Setup now misses on 20
paths between the ``largest`` registers of two pool buffers, which lose 41 ps to the skew between
the large gates' feed buffers (the run record gives the path). The feed buffers of the large
gates are placed at their gates' centres and driven from one hub without balancing, and that
level is the next change.

.. figure:: fhc_lane_route.png

   The routed lane of ``eco-6`` after the flow's finish (``scripts/layout_png.py`` on
   6_final.odb of ``make signoff``). The pool (yellow) lies in 18 groups over the west 60% of
   the core, the packer (pink) in the east, and the input FIFO and unpacker along the north edge.

Finished from the route
-----------------------

The lane's ECO repairs on the extracted wires and then routes the whole lane again in detail. On
``route-8`` it found setup at -25.5 ps on one endpoint, hold at +3.3 ps and no slew violator; its
repair, with the changed nets' wires estimated at three times their resistance, drove the setup
figure it worked on from -110.8 ps to -302.2 ps and stopped (RSZ-0062), and after 44 minutes the
lane came out at -24.5 ps on 20 endpoints. The runs below are finished from their detailed route
without the ECO (``LANE_ECO=0``), and their misses are fixed in the margins of the repairs before
the route. Each is judged by a whole sign-off run of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - route-9
     - route-10
   * - clock stage and global route
     - cts-13, grt-19
     - cts-14, grt-20
   * - extra setup in the repairs
     - running sums 40 ps
     - running sums and tokens 40 ps
   * - hold and slew in hand after global route
     - 10 ps, 20%
     - 14 ps, 20%
   * - hold buffers at global route
     - 320
     - 805
   * - detailed route (12 threads, beside other runs)
     - 9 rounds, clean, 39.8 minutes
     - 7 rounds, clean, 40.7 minutes
   * - sign-off verdict
     - OPEN, 26 passed (slack)
     - FAIL, 25 passed (slack, electrical)
   * - setup at SS
     - -12.2 ps, 1 endpoint (``head_select[15]`` to ``tok_prb[4]``)
     - -8.4 ps, 1 endpoint (``head_select[10]`` to ``tok_prb[4]``)
   * - hold at FF
     - -0.3 ps, 2 endpoints (``u_packer/emit_second_data[7]`` to ``g_queue[1].data[7]``)
     - +0.9 ps (the same path)
   * - pins over the 0.32 ns slew limit at SS
     - none
     - 2 (0.322 ns, ``u_stage/_13696_/A2`` and ``_09652_/A2``)
   * - clock-pin slew, lane skew (sign-off)
     - 47.8 ps, 78.8 ps
     - 37.8 ps, 60.0 ps
   * - cell area, IR drop
     - 9,382.2 um2, 0.41%
     - 9,420.3 um2, 0.40%

The running sums' paths no longer appear among the misses once they had 40 ps more in hand.
The head's token is read through synthesis's BUFx2 trees of ten loads each from ``head_select``;
on ``route-10`` its worst path read +80.0 ps on the placement estimate of the routed database
and -8.4 ps in sign-off, where each net's extracted capacitance was 10 to 25% higher and the data
path 100 ps slower:

.. code-block:: text

   output                      placement estimate     sign-off, SS
   head_select[10]/QN          12.9 fF  129.1 ps      16.5 fF  142.5 ps
   _13389_/Y (BUFx2)           21.3 fF   62.1 ps      24.9 fF   69.3 ps
   _13524_/Y (BUFx2)           33.4 fF  119.5 ps      36.7 fF  141.8 ps
   _13525_/Y (BUFx2)           27.0 fF  100.0 ps      30.1 fF  102.6 ps

The hold miss of ``route-9`` is a path from a free register of ``u_packer`` into its output queue,
whose registers hang on a large gate behind the large gates' hub: that branch's routed delay
exceeds the estimate (lane clock-tree record), so its capture clock came 35 ps after the launch.
``route-11`` gives the tokens 80 ps more, keeps 20 ps of hold and 30% of slew in hand.

``route-11`` (``cts-15``, ``grt-22``) closed the lane. Its global route's repair put 1,010 buffers
on 570 nets for slew at 30% in hand and 1,044 hold buffers, and its detailed route at 12 threads
took 45 minutes (8 rounds, clean, 23.0 GB at peak). A global route with 20 ps of hold in hand for
every path (``grt-21``) was stopped in its hold repair, with 3.5% of the cell area in hold buffers
and the worst hold still at 12.8 ps; the 8 ps more into the packer's queue replaced it.

The whole run on ``route-11`` (``signoff run signoff/fhc_lane.toml -j 12``, 15 minutes) passed
every group but the record check, whose recorded setup slack was still that of ``eco-6``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       15 of 16 items passed
         fail setup_slack_ns: 0.014081, recorded as -0.02448 (within 0.0188)
   SIGNOFF FAIL fhc_lane (not signed off): 26 passed; failed: record

Setup is +14.1 ps at SS (``u_bfp/pending_valid`` to ``u_stage/head_select[11]``; the token paths
no longer lead), hold +6.8 ps at FF (``u_unpack/claim_time[5]`` into ``u_stage/g_entry[4]``),
shift hold +26.3 and +16.4 ps at SS and TT, clock-pin slew 43.8 ps, lane skew 62.2 ps, IR drop
0.40%, cell area 9,467.1 um2 (64.2%), 16.7 mW on the workload at TT.

The run was repeated on the same database with ``--record`` (``signoff run
signoff/fhc_lane.toml -j 12 --record``, 16 minutes), which writes the figures to
``runs/signoff.csv`` in place of comparing them:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fhc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
   levels, faults, record

Both runs read the repository with ``build/`` pointing at the folder of ``route-11`` (lock is not
applicable there, as in CI). The lane's pending row is removed.

.. figure:: fhc_lane_route11.png

   The routed lane of ``route-11`` after the flow's finish (``scripts/layout_png.py`` on its
   6_final.odb): the pool (yellow) in 18 groups over the west 60% of the core, the packer (pink)
   in the east.

make signoff
============

``make signoff`` was run once from a clean checkout of commit ``836e978``, with an empty ``build/``
folder, on the project's 15-core machine with 48 GB. It built the lane from its RTL to GDS and its
views, ran the lane's whole sign-off beside the top's flow, then the top's whole sign-off and the
project's own scripts (``make targets``). Its lane is ``cts-12``, ``grt-16``, ``route-8`` and the
timing ECO ``eco-6``; its top is ``place-11``, ``cts-13``, ``grt-18`` and ``route-6``, finished
from its route. These are the final databases.

What the commit changed
-----------------------

- Lane: a pool slot gate of 32 registers is split in two gates of 16 at the clock-tree stage. As
  one ICGx5 its registers saw up to 72.1 ps of clock-pin slew at TT (route-7) and 78.1 ps after
  the ECO (eco-5).
- Top: a large clock gate that stands more than 80 um from one of its cluster drivers is moved to
  their centre. On route-5 the gate of u_ctab's answer[2] registers stood 106 to 125 um from five
  of its eight drivers, whose inputs reached 0.409 ns of slew at SS. Six gates moved.
- Detailed routing and the lane's ECO run at 12 threads (6 before), and the top's sign-off at 12
  jobs. Every detailed route in the target runs alone.

Time
----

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

Lane
----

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

Lane clock tree
===============

The lane's core_clk reaches 13,870 registers. Of these, 11,097 sit behind 322 clock gates and 2,773
are free. The pool alone has 216 slot gates of 32 registers, and each slot's registers lie one in
each bit slice, so a slot spans 118 um of half perimeter on a median gate (the lane core is
122 um square). The core_clk pin is at the south-west corner. The figures below are core_clk
arrivals at SS from the lane's pin, with placement parasitics and clock wires estimated as M5, in
the functional mode.

Stock tree
----------

The trial with the stock tree clocked the lane's registers at 330 to 390 ps. Hold repair against
the pin-relative port budgets then stopped:

.. code-block:: text

   final |       0 |    9692 |            0 |    +7.8% | -316.590 | -30663.980 | u_stage/g_buffer[1].g_slot[5].value[19]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

Its clock paths showed three causes. The port's driving cell charged 21 fF of trunk wire (52 to
82 ps at ``core_clk (in)``). The builder put the clock gates on a tree of their own and added two
delay buffers to the free registers' tree to match it. Behind every gate it built two more levels
(about 90 ps).

Own tree
--------

``flow/fhc_lane/cts.tcl`` now builds the whole core_clk tree from SLVT buffers and leaves only
dfe_clk to the tree builder. It finds the gates and registers on the core_clk net and the port
registers by their fan-in and fan-out to the ``q_``, ``sec_`` and ``cfg_`` ports. Groups are cut
by halving along the longer side until they are small and compact, and each buffer is placed at
its group's centroid.

* One root at the pin drives the free hub at the core centre and two gate hubs.
* Free registers: leaf buffers of at most 24 registers, taps of 12 leaves, 4 branches, hub.
* Port registers: their own leaves and taps under one branch from the hub.
* Clock gates: each gate is moved to the centroid of its registers and drives mid buffers over
  at most four leaves, and leaves over at most 16 registers, through a driver beside it where
  it has several mids. The gates are fed in groups of 24 from two gate hubs.
* The trunk from the corner pin is repeated halfway to the hubs.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - free (ps)
     - pool (ps)
     - other gated (ps)
     - all (ps)
   * - v1
     - own 4 x 4 taps, builder below the taps and behind every gate
     - 186 to 229
     - 251 to 296
     - 239 to 278
     - 159 to 296
   * - v5
     - own leaves, even fanout per level, one gate hub
     - 201 to 220
     - 226 to 272
     - 207 to 250
     - 201 to 272
   * - v10
     - placement with 16 chains, gate hub at the core centre
     - 177 to 203
     - 225 to 297
     - 207 to 265
     - 177 to 297
   * - v11
     - gates moved to their registers' centroid
     - 177 to 203
     - 223 to 265
     - 207 to 254
     - 177 to 265
   * - v12
     - two gate hubs
     - 191 to 218
     - 195 to 232
     - 199 to 245
     - 191 to 245
   * - v14
     - mid buffers under every gate, trunk repeater, sub-taps
     - 202 to 223
     - 216 to 257
     - 211 to 242
     - 202 to 257
   * - v15
     - as v14 with the coarser gate leaves of v12 and a mid over each pair
     - 202 to 223
     - 194 to 253
     - 218 to 260
     - 194 to 260

In v10 the placer had put all 216 slot gates in the north-west quarter beside the pool's
control logic, so a slot's far leaves hung 140 um of unbuffered wire from the gate. Moving each
gate to its registers' centroid took 32 ps off the pool's latest register. A single gate hub then
drove 25 feed buffers (103 fF, 62 ps, with 73 ps of slew into the feeds), and splitting it in two
took another 33 ps off. In v12 the port registers sit at 192 to 219 ps against a mean of 217 ps.
The v12 tree failed after global routing, because its gate drivers each fed leaves across the
lane through one unbuffered net (see the global routing record). v14 keeps every clock net within
about 60 um at the cost of one more level on both sides, but it did not route. v15, which the
script now builds, sits between the two.

Leaving ``-repair_clock_nets`` on made the builder put repeaters into the trunk nets (``wire5089``,
``max_length5088``), one or two per feed, which skewed the gate feeds by a stage. The builder now
gets only the dfe_clk nets and no repair.

Repair after the tree
---------------------

With the flow's 10 ps hold margin, hold repair found 10,697 endpoints, 9,349 of them scan inputs,
and stopped again at RSZ-0060 with 9,284 buffers. A scan hop between registers on two leaves has
about 30 ps of hold slack at SS before skew, because the 5% derates act on both branches below
the root. With the margin at zero, repair fixed every endpoint:

.. code-block:: text

   [INFO RSZ-0046] Found 3387 endpoints with hold violations.
   final |       0 |    4904 |            0 |    +4.0% |   0.004 |   0.000 | u_stage/g_buffer[3].g_slot[10].value[4]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 4904 hold buffers.

That was the v12 tree (``cts-3``). Setup was repaired to +0.006 ps with 456 resizes and 2
buffers. The worst setup endpoints before repair were the ``sec_`` and ``q_`` outputs (-119 ps),
which the port registers launch at about 205 ps against the 140 ps that the lane's constraints
assume. The v14 tree (``cts-4``, run through ``make lane-cts``) ended at -4.4 ps on
``sec_parity`` and took 5,792 hold buffers.

``make lane-cts`` prints its timing with the platform's clock wire estimate (51 ohm/um), so it
read -53.8 ps where the flow's own repair, with clock wires as M5, read -4.4 ps.

Not done
--------

No tree of this lane has been routed yet. The dfe_clk tree (842 registers, 100 to 160 ps) was
left to the tree builder and not judged beyond its spread.

The chains are stitched by placement before the tree exists, so a hop often joins a pool leaf and
a free leaf. Stitching each chain within one leaf buffer's registers where possible would remove
most of the scan hold buffers. The lane flops sit about 55 ps later than the specification's
window of pin plus 110 to 160 ps, which leaves the top little room for the 100 ps limit across
the hierarchy. Moving the core_clk pin from the corner to the middle of the south edge would
save the 121 um trunk wire to the hub, about 20 ps at every register.

Byte gates and restitched chains
--------------------------------

The global-route records showed that no tree could balance the 216 slot gates whose registers
spread over all bit slices. The pool now has a gate for each byte of an RE slot (864 gates of
eight registers, ``lane_stage``), and the lane synthesizes to 45,138 cells with 970 clock gates.
The tree of ``flow/fhc_lane/cts.tcl`` lets each such gate drive its registers from their
centroid, in place of a leaf buffer, and feeds the gates through feed buffers, sub-taps and taps.

After the tree, ``flow/fhc_lane/post_cts.tcl`` stitches every chain again in the tree's order
(``fhc_restitch_chains`` in ``flow/common/scan.tcl``): the flops under one leaf driver follow each
other, the leaves under one parent follow each other, and the parents follow a serpentine. The
chains keep their clocks and lengths (15 of 923 or 924 flops and one of 828); a scan hop now
changes leaf 59 to 117 times a chain, against almost every hop before. The scan shift simulation
passes on the restitched database of ``cts-7`` (16 chains, 14,684 flops).

All three runs start from the same placement of the byte-gated RTL. Arrivals are read by
``flow/fhc_lane/clock_groups.tcl`` at SS from the lane's pin, with placement parasitics and clock
wires as M5.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - free (ps)
     - pool (ps)
     - other gated (ps)
     - port registers (ps)
     - hold endpoints, buffers
   * - cts-5
     - byte gates, gates fed like the rest, restitched chains, zero hold margin
     - 219 to 238
     - 223 to 271
     - 246 to 292
     - 217 to 238
     - 1,315, 2,341 (1.9% of area)
   * - cts-6
     - large gates on a hub of their own, free hub one stage later, port branch from the root
     - 248 to 268
     - 238 to 279
     - 220 to 262
     - 119 to 139
     - 1,756, 747
   * - cts-7
     - as cts-6, tree nets named apart from their buffers, 5 ps hold margin
     - 248 to 268
     - 238 to 279
     - 220 to 262
     - 119 to 139
     - 1,969, 903

``cts-5`` put the port registers 80 to 100 ps later than the 140 ps that the lane's port budgets
assume, and its outputs missed setup by up to 61 ps; ``cts-6`` moved them to the root's branch.
The database of ``cts-6`` could not be simulated: its tree buffers and their output nets had one
name each, which a Verilog netlist cannot hold (Icarus: "has already been declared in this
scope"). ``cts-7`` is the clock tree that the lane's routing starts from.

.. figure:: fhc_lane_cts.png

   The lane after the clock tree of ``cts-8`` (``scripts/layout_png.py``). ``lane_stage`` and
   its pool (yellow) fill most of the core, the packer (pink) sits in the south-east, and the
   input FIFO (orange), unpacker, energy and width selection run down the west side.

Clock plan with the pool in groups
----------------------------------

The specification's clock arrival windows ask for every lane register 120 to 185 ps after the
lane's pin, with the port registers inside that window rather than on a branch of their own. Two
changes made the tree shallower. Each PRB buffer of the pool is placed as one group
(``flow/fhc_lane/pool_groups.tcl``, regions that hold during global placement only), and the
core_clk pin sits at the middle of the lane's south edge. The runs ``tree-1`` to ``tree-6`` built
only the tree, on one placement of the frozen RTL with its byte gates (``place-10``), and read the
arrivals with ``flow/fhc_lane/clock_groups.tcl``; ``cts-11`` is the clock-tree stage of the lane
with the pool read by buffer and one gate per RE slot.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - all registers (ps)
     - free (ps)
     - pool (ps)
     - port registers (ps)
   * - tree-1
     - the tree of ``cts-7`` without the port branch
     - 182.3 to 247.1
     - 202.5 to 221.6
     - 182.3 to 218.7
     - 204.3 to 221.3
   * - tree-2
     - no sub-taps, taps of six leaves, root drives the hub, gate hubs and large gates' feeds
     - 152.4 to 252.5
     - 225.5 to 252.5
     - 208.8 to 247.6
     - 235.3 to 249.3
   * - tree-3
     - as tree-2, trunk buffer halfway to the hub
     - 153.4 to 253.8
     - 226.2 to 253.8
     - 193.1 to 247.8
     - 236.0 to 250.5
   * - tree-4
     - as tree-3, four BUFx24 branches of eight taps
     - 153.4 to 250.8
     - 226.6 to 247.4
     - 193.1 to 247.8
     - 226.8 to 247.0
   * - tree-5
     - as tree-4, large gates' feeds on a hub of their own
     - 178.6 to 219.9
     - 191.7 to 212.4
     - 178.6 to 208.3
     - 191.9 to 212.1
   * - tree-6
     - as tree-5 without the trunk buffer
     - 171.2 to 212.5
     - 184.0 to 204.9
     - 171.2 to 200.2
     - 184.2 to 204.5
   * - cts-11
     - tree-6 on the lane with slot gates of 32 registers
     - 173.5 to 223.5
     - 189.0 to 223.5
     - 187.3 to 213.6
     - 189.2 to 209.2

Long clock wires, not the number of levels, set the delay. In ``tree-2`` the root drove 16 loads
across the lane and its hub 70 fF over eight branches, and the hub alone took 111 ps:

.. code-block:: text

     16   98.8   55.6   27.7   33.4 ^ clk_root/Y (BUFx24_ASAP7_75t_SL)
      8   70.0   54.3  111.3  144.7 ^ clk_hub/Y (BUFx24_ASAP7_75t_SL)
      4   15.1   24.1   70.1  214.8 ^ clk_branch2/Y (BUFx16f_ASAP7_75t_SL)

With the hubs driving four loads each (``tree-5`` and ``tree-6``) the spread fell to 41 ps. In
``cts-11`` the lane's skew is 50 ps against 80 ps, but its registers sit 173 to 224 ps after the
pin, about 40 ps later than the window: the pin-to-hub and hub-to-branch legs of about 60 um each
take 67 and 51 ps on single-width M5. The chains, stitched again in tree order, change leaf group
50 times in a chain of 939 flops, and the repair after the tree inserted 399 hold buffers, where
the clock-tree stage of ``route-6`` left 6,617 in its database (its log reports 5,303, see the
hand-off record).

Large gates' feeds and the pool's running sums
----------------------------------------------

The lane's only sign-off miss on ``eco-6`` is setup on the pool's running sums: each PRB buffer
keeps its sums (``low``, ``carry``, ``high`` and ``largest``, 51 registers) behind its own sum
gate, and the next sums of the buffer written come from a select across all 18 buffers, an adder
and a compare, and go back to every buffer, so the loop's wires cross the pool. The sum gates are
large gates (more than 32 registers), fed from the large gates' own hub through one level of feed
buffers.

Arrivals of the large gates' registers by feed buffer (``flow/fhc_lane/feed_arrivals.tcl``, SS,
no derate), once on the placement estimate of ``cts-12`` and once on ``eco-6`` with sign-off's SS
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-12, placement estimate
     - eco-6, SS extraction
   * - feed inputs (14 feeds)
     - 115.9 to 126.7 ps
     - 119.7 to 145.2 ps
   * - large gates' registers
     - 197.5 to 223.3 ps
     - 199.2 to 251.5 ps
   * - ``clk_big_feed8`` (launch of the worst path)
     - 214.9 to 223.3 ps
     - 238.3 to 251.5 ps
   * - ``clk_big_feed0`` (its capture)
     - 214.3 to 217.0 ps
     - 222.7 to 226.3 ps

On ``eco-6`` the hub's net was routed over 312.6 um (M2 12.6, M3 76.6, M4 165.9, M5 59.1 um) to 14
feeds, and ``clk_big_feed8``'s over 82.7 um to five gates (``scripts/net_layers.py``), so the far feeds and their gates came later after
routing than the placement estimate (clock wires as single-width M5) had them. Three trees that
shorten those nets were built on ``cts-12``'s placement and read on the estimate:

.. list-table::
   :header-rows: 1

   * - run
     - large gates' feeds and hubs
     - all registers (ps)
     - free (ps)
     - pool (ps)
   * - cts-12
     - feeds of up to six gates within 40 um, one hub (14 feeds)
     - 177.9 to 225.2
     - 190.7 to 225.2
     - 179.3 to 204.6
   * - tree-7
     - feeds of up to eight gates within 30 um (26), six hubs of up to six feeds on the root
     - 157.0 to 248.3
     - 213.9 to 248.3
     - 203.3 to 228.9
   * - tree-8
     - feeds as tree-7, two hubs on the root
     - 166.2 to 228.5
     - 194.0 to 228.5
     - 182.4 to 209.8
   * - tree-9
     - feeds as cts-12, two hubs on the root
     - 166.9 to 230.5
     - 196.0 to 230.5
     - 183.9 to 212.2

Every split widened the lane's window: hubs nearer the root came early (u_regs' and u_widthsel's
gates at 166 to 180 ps in tree-8 and tree-9), and in tree-7 the root's nine loads put the free
registers 23 ps later. The single hub of ``cts-12`` was kept.

``cts-13`` keeps ``cts-12``'s tree and gives the loop more setup in hand instead: during the setup
repair after the tree and after global routing, the 918 running-sum registers' clock pins carry a
setup uncertainty 40 ps above the clock's (68.24 ps), which is removed again after the repair
(``flow/fhc_lane/pool_margin.tcl``). The 40 ps cover the 55 ps that detailed routing took from the
loop on ``route-8`` (+30 ps in hand at global route, -25.5 ps on the ECO's extraction), with the
flow's own 30 ps margin. The repair after the tree ended at +0.7 ps with the extra margin (5
buffers inserted and 136 cells resized, against 1 and 81 on ``cts-12``) and the same 398 hold
buffers; the tree and its arrivals are those of ``cts-12``.

The two later clock-tree stages keep the same tree and widen the margin of the repair after it
(``flow/fhc_lane/pool_margin.tcl``), as the lane's routing record explains: ``cts-14`` also gives
the head's 71 token registers 40 ps more (4 buffers inserted, 156 cells resized), and ``cts-15``
gives them 80 ps more (4 buffers, 172 cells resized). Both place the same 398 hold buffers.

Hubs towards the pin
--------------------

For the fourth attempt at the top's insertion limit, the lane's port registers had to come sooner
after the pin, since the top's new tree brought its registers 110 ps sooner and the lane pins only
7 to 36 ps (the top's clock-tree record). Four trials moved the four hubs (the free registers' hub,
the two gate hubs and the large gates' hub) in the clock stage of ``route-11``'s placement, after
the tree was built and before the repair; nothing else changed. They are trials and were not kept
in the flow. Figures from ``flow/fhc_lane/clock_groups.tcl`` (SS, placement parasitics, clock
wires on M5, counted from the lane's pin):

.. list-table::
   :header-rows: 1

   * - run
     - hubs
     - all registers (ps)
     - port registers (ps)
     - free registers (ps)
     - pool (ps)
   * - route-11's clock stage
     - at their loads' centres, the free hub at the core's centre
     - 177.9 to 225.2
     - 190.9 to 211.0
     - 190.7 to 225.2
     - 179.3 to 204.6
   * - tree-10
     - at the pin
     - 157.5 to 252.7
     - 173.8 to 204.2
     - 164.6 to 224.7
     - 157.5 to 210.0
   * - tree-11
     - half-way between the pin and their centres
     - 158.7 to 219.1
     - 169.4 to 182.5
     - 168.9 to 196.5
     - 158.7 to 198.9
   * - tree-12
     - a third of the way from the pin
     - 156.1 to 221.5
     - 165.5 to 198.9
     - 156.1 to 220.1
     - 156.2 to 201.2
   * - tree-13
     - two thirds of the way from the pin
     - 162.5 to 225.1
     - 173.1 to 190.3
     - 172.6 to 204.6
     - 162.5 to 195.1

With the hubs at the pin the root's net shrank and the hubs' nets grew over the lane: u_packer's
large gates came 37 ps later and the window widened to 95 ps. Half-way, the port registers came
21 to 29 ps sooner, the latest register 6 ps sooner and the window widened from 47 to 60 ps; a
third or two thirds of the way kept the port registers later or the window wider.
``scripts/targets/clock_tree.py --stage 4_cts`` on ``tree-11`` with the top's ``cts-27`` put the
port registers 162.8 to 175.9 ps after the pin (184.3 to 204.4 with ``route-11``'s clock stage),
the lane's skew at 60.5 ps and the skew across the hierarchy at 105.1 ps at SS (133.1 with
``route-11``'s lane). No trial was routed, and none was kept in the flow then.

Hubs in the flow
----------------

For the fifth attempt at the top's limits, ``tree-11``'s placement of the hubs was the lane's
default flow in commit ``e8b45c8`` and is kept in it as ``FHC_CLOCK=fifth``:
``flow/fhc_lane/cts.tcl`` moves each of the four hubs half-way from its
loads' centre to the root at the pin, after the tree is built and before the repair. Its clock
stage on ``route-11``'s placement (``cts-16``) gave ``tree-11``'s figures again:

.. code-block:: text

   core_clk arrival of fhc_lane at 4_cts, corner slow, placement parasitics
   group                    count  min (ps)  max (ps) mean (ps)
   all registers            14086     158.7     219.1     182.7
   free registers            2783     168.9     196.5     178.5
   gated u_packer            1335     182.7     219.1     197.1
   gated u_regs               304     175.3     187.2     181.6
   gated u_stage             2210     159.6     216.8     193.6
   gated u_widthsel           336     165.5     177.7     173.9
   pool                      6912     158.7     198.9     178.7
   port registers             206     169.4     182.5     175.1

The lane was then routed from it with the flow's settings (``route-12``): global route with no
overflow, detailed route in 9 rounds (26,445 violations after the first, 0 after the last) in
27.6 minutes at 23.1 GB, finished from its route. Its whole sign-off run ended
``SIGNOFF PASS fhc_lane: 28 passed`` with setup +15.5 ps at SS and hold +6.4 ps at FF, against
+14.1 and +6.8 ps on ``route-11``. Its routed arrivals are in the top's clock-tree record, "Fifth
attempt".

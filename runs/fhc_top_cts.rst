Top clock tree
==============

The top's core_clk reaches 2,977 free registers, 382 clock gates with about 7,500 gated
registers behind them, ten SRAM clock pins and the four lanes' clock pins. The port is at the
south-west corner and the farthest column of registers is about 520 um of Manhattan distance
away. The figures below are core_clk arrivals at SS without OCV derates, with placement
parasitics and clock wires estimated as M6, in the functional mode. The lane views came from
the lane's clock-tree database (``4_cts``) of its concurrent run, because its routed views did
not exist yet, so the lanes' own insertion is an estimate.

Structure
---------

``flow/fhc_top/trunk.tcl`` builds the trunk before the tree builder runs, and
``flow/fhc_top/post_cts.tcl`` balances and completes it afterwards.

* Root at the port, two feed buffers in the south strip, and a centre buffer at the die's
  centre. The corner leg is cut in thirds of about 106 um.
* West and east branches at the middle of each column pair, which also drive the four lane
  stubs placed below the lanes' clock pins.
* Two nodes per column, each at the centre of its half's taps.
* 24 register taps of at most 160 registers, each with a two-level leaf tree from
  ``clock_tree_synthesis``, and 30 gate taps that drive at most 24 clock gates each directly.
* Gates of up to 24 registers become SLVT ``ICGx2`` cells that drive their registers. Larger
  gates become ``ICGx4`` cells that drive a ``BUFx16f`` for every cluster of up to 48 registers
  within 40 um (309 such buffers).
* Trunk nets are clock nets between buffers, so the global router keeps them on M6 and M7
  (``set_routing_layers -clock M6-M7``), with twice the spacing (rule ``clock_trunk``).

The tree builder is told that trunk buffers are built clock buffers, so it walks through them
to the register taps and leaves every net that touches them alone. Gate taps and gated nets are
given as skip nets.

After the tree, every register group (a register tap's tree, or one gate's registers) is read,
and the early ones get ``BUFx4`` delay chains in front of their tap or gate, three passes
towards the latest group. The lane pins are then hung on their stubs, and each SRAM clock pin
gets a ``BUFx8`` of its own beside a leaf-tree driver that arrives about 30 ps ahead of the
target, 40 ps before the mean of the registers that drive the SRAM's inputs.

Trials
------

Each trial ran the clock stage on a copy of the placed top.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top registers (ps)
   * - 1
     - LVT BUFx24 trunk to four column taps, leaf trees from ``-clk_nets``
     - 499 to 553 free, 512 to 1,325 gated
   * - 2
     - SLVT trunk, stock clock search through the marked trunk
     - 627 to 700
   * - 3
     - SLVT gates, lane pins off during the tree, M6 estimate
     - 485 to 540
   * - 5
     - no insertion-delay balancing, gates drive their registers, stubs on the branches
     - 314 to 528
   * - 6
     - 44 taps
     - 350 to 476
   * - 10
     - own balancing at SS
     - 419 to 529
   * - 13
     - two nodes per column, gate taps without a tree, spread-limited gate buffers
     - 430 to 555

Trial 1 showed why the gated registers were so late. With ``-clk_nets`` the builder does not
find the nets behind the gates, so a gate of 146 registers drove them unbuffered:

.. code-block:: text

   1    9.8  152.8   83.3  593.2 ^ u_axis/g_entry[5].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)

In trial 2 the builder's latency balancer put delay buffers into the trunk itself
(``delaybuf_191_core_clk`` on ``clk_trunk_east_net``) and balanced the lane pins against the
registers, and ``-repair_clock_nets`` put repeaters (``wire9198``) into the corner leg. The
trunk nets are now left to the project's scripts, and the tree runs with
``-no_insertion_delay`` and without clock-net repair.

In trial 9 the balancing read the arrival as the mean of the session's late and early values,
and the early one came from the fast corner. It added about twice the delay needed, and three
passes drove the registers to 681 ps. It now reads the slow corner alone, with the 5% late
derate taken out, and counts 20 ps a ``BUFx4`` stage.

Result
------

The clock stage of the top's own run (``make top-cts``) gave these figures:

.. code-block:: text

   Clock tree: pass 1, 406 register groups from 342.2 to 474.3 ps, 579 delay buffers inserted
   Clock tree: pass 3, 406 register groups from 456.4 to 484.3 ps, 26 delay buffers inserted
   Clock tree: u_lane3/core_clk arrives at 265.9 ps
   Clock tree: u_lane0/core_clk arrives at 297.5 ps

.. list-table::
   :header-rows: 1

   * - point
     - arrival (ps)
   * - root, feed 0, feed 1, centre
     - 32, 75, 117, 164
   * - west and east branches
     - 223
   * - column nodes
     - 270 to 294
   * - lane clock pins (window 250 to 280)
     - 266, 277, 295, 298
   * - register groups after balancing (limit 350)
     - 456 to 484
   * - SRAM clock pins, lead on their input registers (plan about 40)
     - -31 to 68

Repair after the tree, at zero hold margin as in the lane, gave:

.. code-block:: text

   [INFO RSZ-0046] Found 2077 endpoints with hold violations.
       final |       0 |    3286 |            0 |    +0.3% |   0.007 |   0.000 | u_framer/desc_section[10]$_DFF_P_/SI
       final |       0 |     200 |        0 |      0 |     0 |    +0.0% | -225.001 |   -16193.2 |    -8009.8 |     60 | u_lane3/scan_in[11]

The 3,286 hold buffers take 239.5 um2, 3.1% of the top's 7,841 um2 of standard cells, and the
clock tree's own cells 351.6 um2. The 60 setup misses are all scan inputs into the lanes in the
functional mode. Their budget of 40% of the period counts from the mean arrival at the top's
registers (about 465 ps), 170 to 200 ps after the lanes' clock pins.

The first run of this stage hung three SRAMs on the taps that the balancing had just aligned,
and their pin loads made 90 registers under tap 0 arrive at 550 to 558 ps. Giving each SRAM its
own buffer removed that.

Missed
------

The top's registers arrive about 110 to 135 ps later than the specification's limit of 350 ps,
and lanes 0 and 2 about 15 ps after their window. Before balancing, the earliest groups sit at
342 ps, so the trunk reaches the far columns' taps at about 300 ps. Each trunk stage takes 40 to
60 ps at SS for 106 to 134 um of M6, and the latest groups are large gates whose registers
spread far from the gate, two stages behind their tap. The SRAM leads range from 31 ps late
(``u_ctab1``) to 68 ps early, because a buffer near a distant tree driver adds a wire delay
that the placement estimate only roughly predicts.

Not checked here: arrivals on extracted parasitics, the TT and FF corners, and the shift mode.
The project's clock-tree script (``scripts/targets/clock_tree.py``) needs signoff's extraction
of both levels and was not run.

Clock plan with the lane pin mid-south
--------------------------------------

The specification's clock arrival windows ask for the lane pins at 210 to 230 ps and the top's
registers at 270 to 340 ps at SS. These runs rebuilt the top's tree on the views of the lane's
clock-tree stage ``cts-11`` (pool in groups, core_clk pin at the middle of each lane's south
edge), and read the windows with ``scripts/targets/clock_tree.py --stage 4_cts`` on both levels
(placement parasitics, clock wires as single-width M5). The wide-wire figures rerun the same
script with the top's clock wires estimated as 0.16 um M6 (2.37 ohm and 0.32 fF per um), which
also counts the leaf nets as wide and so bounds the gain from below.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - lane pins (ps)
     - top registers (ps)
     - lane registers (ps)
     - cross skew (ps)
   * - cts-9
     - lane views of ``cts-11``, trunk wires 0.16 um wide
     - 312.5 to 323.6
     - 455.6 to 525.9
     - 483.8 to 539.7
     - 41.4
   * - cts-10
     - as cts-9, large clock gates ICGx5 in place of ICGx4
     - 312.5 to 323.6
     - 448.7 to 519.4
     - 483.8 to 539.7
     - 42.6
   * - cts-10, wide estimate
     - as cts-10
     - 266.0 to 268.4
     - 419.1 to 470.8
     - 437.0 to 483.8
     - 36.7
   * - cts-11, wide estimate
     - as cts-10, one corner leg of about 310 um with no repeater
     - 236.7 to 239.1
     - 389.8 to 441.4
     - 407.6 to 454.4
     - 36.7
   * - grt-16
     - global route of cts-11
     - stopped
     - stopped
     - stopped
     - stopped

The cross skew meets with about 60 ps to spare and the top's own skew with 10 ps, but every
register is 90 to 180 ps later than its window. The top's latest group shows where the time goes
(``cts-9``, placement parasitics):

.. code-block:: text

      1   19.7   20.7   51.2   85.7 ^ clk_trunk_feed0/Y (BUFx24_ASAP7_75t_SL)
      1   19.7   20.8   51.6  137.2 ^ clk_trunk_feed1/Y (BUFx24_ASAP7_75t_SL)
      2   50.7   31.6   55.9  193.1 ^ clk_trunk_centre/Y (BUFx24_ASAP7_75t_SL)
      6   52.4   38.8   71.7  264.8 ^ clk_trunk_east/Y (BUFx24_ASAP7_75t_SL)
     16   39.6   36.3   73.7  338.5 ^ clk_trunk_node4/Y (BUFx24_ASAP7_75t_SL)
      1    2.4   16.1   37.5  376.0 ^ clk_delay_tap41_1_0/Y (BUFx4_ASAP7_75t_SL)
     18   15.1   18.0   22.7  398.7 ^ clk_top_tap41/Y (BUFx16f_ASAP7_75t_SL)
      1    2.2   14.3   27.3  426.0 ^ clk_delay_gate182_0/Y (BUFx4_ASAP7_75t_SL)
      9   36.2  103.9   53.3  479.3 ^ u_framer/u_desc_gate/u_icg/GCLK (ICGx4_ASAP7_75t_SL)
      3    6.3   17.8   37.1  516.4 ^ clk_gate_driver148/Y (BUFx16f_ASAP7_75t_SL)

The trunk takes 265 ps to the east node, and the top's own tree below it 190 ps more: a node,
a tap, a gate and its cluster drivers, and 60 ps of delay buffers that balance each group to
the latest one (groups spread over 345 to 455 ps before balancing). Even with every top clock
wire wide, the lanes' registers end at 454 ps, so the top's registers on lane paths could not lie
within 100 ps of them and below 350 ps at once. The wide trunk could not be routed: the global
router stopped with

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (652, 136) usage=65345 limit=3300

a value just under 65,536, which points at an underflow in the router's cost of wide nets rather
than at congestion, so the trunk went back to single-width wires with double spacing and its
two feed buffers for the top that was routed (``route-5``).

Fourth attempt: a binary tree of the project's own
--------------------------------------------------

The least arrival that the kit allows (``runs/clock_floor.rst``, on the placement estimate with
clock wires on M6) is 304 ps at the farthest top register behind a tap and a clock gate, and
191 ps at the far lane's pin. Release 1.1's tree reaches that register at 456 ps on the same
estimate: about 50 ps more in the trunk, 88 ps in four delay cells in front of its tap, and 87 ps
in the node, the tap and three builder levels over its last 48 um. The fourth attempt replaces
the tree below the port and leaves the placement and the lane unchanged.

``make top-cts-binary`` builds it (``FHC_TOP_TREE=binary``, ``flow/fhc_top/binary_tree.tcl``) from
the top's placement into ``build/fhc_top_binary`` and reads the windows on it and on the lane's
clock-tree stage. Without ``FHC_TOP_TREE`` the clock stage is release 1.1's: with the trunk's
common part moved to ``flow/fhc_top/clock_sinks.tcl`` and the balancing's window made a setting,
release 1.1's placement gave the same clock-tree database as ``make signoff`` on ``c3b80e3``, every
instance, location and connection alike.

* Every core_clk gate drives its registers itself. A gate whose registers spread over more than
  one cluster of up to 24 within 40 um gets a copy for each further cluster, with the same clock,
  enable and test enable, at the cluster's centre: 318 copies of 382 gates.
* Free registers hang on 166 BUFx12f leaves of up to 24 within 40 um.
* 72 BUFx16f taps drive up to 16 gates or leaves within 60 um each.
* The taps are halved along x three times. Each part gets a BUFx12f node midway across its taps,
  the last eight a BUFx16f, and every leg gets BUFx12f repeaters about every 160 um.
* A second root at the port drives the lane pins through a tree of their own along the strip under
  the lanes, with BUFx12f nodes and stubs, so that the pins get equal wire and no load on the
  top's trunk.
* Groups (one gate's or one leaf's registers) more than one delay cell earlier than 40 ps below the
  latest group get BUFx4 cells; groups that hold a lane's partner go to 10 ps below the latest.
* mac_clk's large gate keeps its cluster buffers as in release 1.1; with the tree builder below
  it, mac_clk's skew rose from 78.9 to 108.0 ps on the clock-tree script's estimate (``cts-21``).

Each candidate ran the clock stage on release 1.1's top placement, with the lane's views of
``route-11``. Arrivals are the clock stage's own report (SS, no derate, clock wires on M6), before
and after the balancing:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - groups before (ps)
     - groups after (ps)
     - lane pins (ps)
   * - release 1.1
     - trunk of BUFx24 stages, builder's leaf trees, delay cells to the latest group
     - 339.4 to 452.5
     - 433.1 to 464.0
     - 275.3 to 282.5
   * - cts-14
     - own tree of depth 3, taps of 12 within 60 um, CKINVDCx20 pairs about every 70 um, lane stubs on
       the quarter nodes
     - 366.8 to 435.5
     - 397.5 to 447.3
     - 306.3 to 335.7
   * - cts-15
     - INVx13 pairs about every 60 um
     - 342.1 to 418.9
     - 379.9 to 428.8
     - 281.5 to 323.7
   * - cts-16
     - BUFx12f repeaters about every 140 um, BUFx24 nodes, groups to 40 ps below the latest
     - 340.6 to 402.8
     - 338.2 to 402.8
     - 256.4 to 318.4
   * - cts-17
     - lane stubs on the trunk's first legs, every gate ICGx5
     - 362.4 to 418.0
     - 364.6 to 418.0
     - 246.8 to 281.8
   * - cts-18
     - nodes midway across their taps and the split there, not by count
     - 326.6 to 431.1
     - stopped
     - stopped
   * - cts-19
     - second root and tree for the lane pins, ICGx2 for gates of up to 12 registers
     - 337.7 to 393.2
     - 337.6 to 393.2
     - 284.3 to 285.4
   * - cts-20
     - depth 2, taps of 24 within 80 um
     - 325.1 to 382.9
     - 323.4 to 382.9
     - 284.3 to 285.4
   * - cts-21
     - nodes midway across their taps, split by count; stub as the last cell of its leg; partner
       groups to the latest
     - 311.3 to 381.6
     - 320.0 to 395.3
     - 261.7 to 262.8
   * - cts-22
     - BUFx12f nodes, repeaters about every 160 um, partner groups to 10 ps below the latest
     - 303.7 to 371.2
     - 311.3 to 375.8
     - 262.3 to 263.4
   * - cts-23
     - BUFx24 taps
     - 308.8 to 375.3
     - 317.4 to 378.8
     - 261.7 to 262.8
   * - cts-24
     - gates and leaves of up to 16 within 30 um, BUFx16f leaves
     - 319.2 to 387.1
     - 326.4 to 390.2
     - 261.7 to 262.8
   * - cts-25
     - cts-22 with mac_clk's large gate on cluster buffers
     - 303.7 to 371.2
     - 311.3 to 375.8
     - 262.3 to 263.4
   * - cts-26
     - cts-25 with depth 3, eight last nodes of about eight taps
     - 317.0 to 362.1
     - 316.1 to 362.2
     - 262.3 to 263.4
   * - cts-27
     - cts-26 with taps of 16 within 60 um, BUFx16f last nodes, BUFx12f nodes and stubs in the lane
       pins' tree (each alone: -4.5, -1.9 and 0 ps at the latest group, the last 15.7 ps sooner at
       the pins; repeaters every 140 um instead of 160 changed nothing)
     - 314.1 to 357.0
     - 313.8 to 357.8
     - 246.5 to 247.1

Inverter pairs at 60 to 70 um were slower than buffers every 140 um, and the repair before the
tree cloned the inverters that drove two legs. Lane stubs on the trunk loaded its first legs and
delayed every top register by 10 to 15 ps, and nodes placed and split midway left the eastern
nodes with twice the taps of the western ones. On ``cts-27``, the tree that
``flow/fhc_top/binary_tree.tcl`` builds, the root's output comes at 41.1 ps, the middle node
after 106.3 ps of repeated wire at 147.4 ps, the eight last nodes at 256.9 to 266.5 ps, the taps
at 291.5 to 313.1 ps and the top's registers at 314.6 to 359.5 ps (the latest in ``u_qmgr``).
The repair after the tree placed 3,126 hold buffers (2,546 on ``cts-26``), against 1,141 on
release 1.1's.

On the same estimate the repeated wire from the root to the middle node took 106.3 ps over
297 um, 35.7 ps per 100 um, against 132 ps over 307 um
(43.1 ps per 100 um) from release 1.1's root to its centre buffer through two BUFx24 feed buffers
(table above); the clock-floor record gives 34.1 ps per 100 um for a bare line of BUFx12f every
140 um and 39.3 ps for BUFx24 every 120 um. The trunk keeps release 1.1's routing rule (single
width, twice the spacing on M6 and M7). Whether its taps' wires cross the SRAMs was not measured.

Judged on the clock-tree script
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/targets/clock_tree.py --stage 4_cts`` read ``cts-26`` and ``cts-27`` with the lane's
clock-tree stage of ``route-11``. Its estimate puts every clock wire on M5. The same script on release 1.1's two
clock-tree databases, against release 1.1's sign-off, gives the differences that the
specification's windows section takes off:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - release 1.1, clock-tree stage
     - release 1.1, sign-off
     - difference
     - cts-26, clock-tree stage
     - cts-27, clock-tree stage
     - cts-27 less the difference
   * - top insertion
     - 505.2
     - 478.3
     - -26.9
     - 394.9
     - 394.6
     - 367.7
   * - top's earliest register
     - 465.6
     - 381.0
     - -84.6
     - 344.1
     - 337.7
     - 253.1
   * - top core_clk skew
     - 39.6
     - 97.3
     - +57.7
     - 50.8
     - 56.9
     - 114.6
   * - lane pins
     - 312.1 to 322.9
     - 232.0 to 242.1
     - about -80
     - 305.0 to 306.5
     - 285.6 to 286.5
     - about 206
   * - lane port registers after the pin
     - 186.1 to 206.2
     - 194.3 to 222.8
     - +8 to +17
     - 185.0 to 205.1
     - 184.3 to 204.4
     - about 192 to 221
   * - skew across the hierarchy
     - 49.0
     - 68.0
     - +19.0
     - 144.2
     - 133.1
     - 152.1

``cts-27`` takes 111 ps off the top's insertion on this estimate (394.6 against 505.2 ps at SS,
327.6 at TT and 293.4 at FF), keeps mac_clk's skew at 76.9 ps, and meets the TT and FF insertion
limits on the estimate. It misses at SS by about 18 ps once release 1.1's difference is taken off,
and the top's skew would miss too if it widened by release 1.1's 58 ps, which came from cluster
buffers routed round the SRAMs that this tree no longer has. The skew across the hierarchy misses
by itself: the top's registers came 111 ps sooner but the lane pins only 26 to 36 ps, so the
lanes' port registers (470 to 491 ps) lie 133 ps after ``u_regs/cfg_req[0]``, which feeds
``u_lane0/u_regs/request_wdata[1]``; on ``cts-26`` the worst pair was ``lane_offset[3]``, the rate
loop's register, into ``u_lane0/offset[3]`` at 144.2 ps. Holding every lane partner late cannot close that within the
top's own window of 70 ps. It needs the lane pins about 55 ps sooner on this estimate, near their
floor of 191 ps on M6, or the lane's tree faster after its pin, neither of which this attempt
changed.

With the lane's hubs moved half-way towards its pin (``tree-11`` in the lane's clock-tree record),
the same script put the lane's port registers 162.8 to 175.9 ps after the pin and the skew across
the hierarchy at 105.1 ps at SS and 97.5 ps at TT on ``cts-27`` (115.4 and 104.3 ps on
``cts-26``), still over the limit at SS on the estimate before release 1.1's 19 ps of difference
is added.

The tree was therefore not routed. A global route without repair, with arrivals on its own
estimate, was the only step taken past the clock stage:

.. list-table::
   :header-rows: 1

   * - top core_clk registers at SS on the global route's estimate
     - release 1.1
     - cts-25
     - cts-26
   * - earliest, 1st percentile (ps)
     - 435.3, 439.0
     - 335.1, 344.3
     - 328.0, 329.5
   * - 99th percentile, latest (ps)
     - 545.5, 608.7
     - 432.1, 499.0
     - 396.0, 450.0
   * - lane pins (ps)
     - 278.2 to 284.4
     - 264.4 to 271.9
     - 278.5 to 284.4

On that estimate the new tree's top registers come 107 to 159 ps sooner than release 1.1's, and
its lane pins at 278.5 to 284.4 ps, no sooner than release 1.1's (cts-25's, with the same tree
for the lane pins, came at 264.4 to 271.9 ps). The cause was not examined. Release 1.1's global-route estimate lay 43 ps after its sign-off at the lane pins and
130 ps after it at the top's latest register, before the timing ECO's branch repeaters, so it does
not settle the difference for the new tree either.

.. figure:: fhc_top_cts27.png

   Clock tree of ``cts-27`` (``scripts/clock_png.py``): trunk in black, the lane pins' tree in
   orange, taps' wires in blue, delay cells in green; SRAMs and lanes in grey, the port in red.

Not done here: the route, extraction and sign-off of the new tree, its ECO, scan and equivalence
checks on it, the lane's tree, and any tree with wide trunk wires, which would need a routing rule
that the global router accepts.

Fifth attempt: the lane pins on a line, wide trunk wires and a clock ECO
------------------------------------------------------------------------

The fourth attempt left the skew across the hierarchy to the lanes: its top registers came 111 ps
sooner, the lane pins only 26 to 36 ps sooner, and the lanes' port registers stayed about 200 ps
after their pins. The fifth attempt changes all three together and is judged on the routed
extraction. It was the default flow in commit ``e8b45c8``; since its routed trials missed the
skew across the hierarchy and sign-off (below), the default flow is release 1.2's clock plan again,
and ``FHC_CLOCK=fifth`` on any flow target builds the fifth attempt at both levels
(``make top-cts-binary`` builds its top tree alone).

* The lane's four hubs stand half-way from their loads' centres to the lane's pin (``tree-11``,
  kept in the lane's flow; the lane's clock-tree record, "Hubs in the flow").
* The lane pins hang on a line of their own. A second root at the port (BUFx12f) starts a
  repeated line east along the strip south of the SRAMs, which holds no macro, and north through
  the gap between ``u_qram6`` and ``u_qram7`` to ``u_lane3``'s pin: 552.8 um in four hops of
  138.2 um, BUFx12f repeaters, the last of which drives the pin. Each nearer pin leaves the line
  through a stub of two BUFx12f stages that runs back west along the strip and north through the
  gap below its pin. The point at which a stub leaves the line balances the pins: it starts at
  equal wire and moves by 1/0.68 um per picosecond of difference in four rounds of the closing
  step (``flow/fhc_top/post_cts.tcl``). No delay cell balances the pins.
* A trunk node that starts two legs is a pair of BUFx12f side by side, one for each leg.
* The trunk's legs and the lane line take 0.16 um wires on M6 and M7 with 0.096 um of spacing.
  M7 is the platform's north-south layer and carries the vertical legs; M6 carries the east-west
  ones, since M8 and M9 hold the supply mesh and no signals (``MAX_ROUTING_LAYER = M7``).
* Groups with a lane partner are balanced to the same 40 ps below the latest group as the others.
* A clock ECO on the routed database evens out the top's register groups on the extracted
  arrivals before the timing ECO repairs anything (``flow/fhc_top/clock_eco.tcl``, below).

Clock stage
~~~~~~~~~~~

Trials on release 1.2's top placement with the lane views of ``route-11`` (``cts-28`` to
``cts-31``), then the clock stage of the routed candidate on the same placement with the lane
views of ``route-12`` (``cts-32``). Figures are the clock stage's own (SS, no derate, clock wires
on M6):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - groups before balancing (ps)
     - groups after (ps)
     - lane pins (ps)
     - hold buffers
   * - cts-27
     - fourth attempt, for comparison
     - 314.1 to 357.0
     - 313.8 to 357.8
     - 246.5 to 247.1
     - 3,126
   * - cts-28
     - lane line; the rounds read the pins after moving a stub, before the next estimate
     - 314.0 to 356.9
     - 313.7 to 357.7
     - 230.1 to 298.0
     - 3,132
   * - cts-29
     - every pin read before any stub moves
     - 314.0 to 356.9
     - 313.7 to 357.7
     - 230.8 (all four)
     - 3,126
   * - cts-30
     - node pairs
     - 291.6 to 350.6
     - 297.6 to 352.0
     - 230.8
     - 3,539
   * - cts-31
     - partner groups in the 40 ps window
     - 291.6 to 350.6
     - 298.5 to 350.6
     - 230.8
     - 3,404
   * - cts-32
     - the stub-to-pin nets read on M6 in the rounds; lane views of ``route-12``; wide rule
     - 291.8 to 350.8
     - 298.7 to 350.8
     - 203.8 to 204.7 on M6 (210.2 to 234.1 on the platform's signal wire)
     - 3,430

On ``cts-28`` the rounds read each nearer pin right after the stub before it had moved, when the
moved stub's nets had no parasitics until the next estimate, so the points ran east and the pins
ended 35 and 67 ps late. On ``cts-30`` a partner group held 10 ps below the latest got one BUFx4,
which takes about 30 ps at SS and not the 20 ps counted, and became the latest group (353.5 ps).

The lane line on the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``cts-29`` the line's arrivals at SS on the clock stage's estimate were:

.. code-block:: text

   cell              A (ps)  Y (ps)  input slew (ps)  at (um)
   clk_lane_root       12.7    35.7   31.8            10.9, 5.9
   clk_lane_line1      56.1    82.4   70.1           149.1, 6.2
   clk_lane_line2     105.3   132.5   79.0           287.3, 6.2
   clk_lane_stub3     156.5   183.5   82.6           425.5, 6.2
   u_lane3/core_clk   230.8           151.6          465.9, 104.0

The last hop took 47.3 ps for 138 um, against 23 to 24 ps for the same length between two of the
line's repeaters. The estimator counts the net from a stub to a lane's pin as a signal net, since
no register of the top lies behind the pin, and gives it the platform's signal wire (32.3 ohm/um)
instead of M6 (11.9 ohm/um). With signal wires on M6 too, the same database put the pins at 202.5,
215.3, 221.3 and 204.8 ps. From ``cts-32`` on, the balancing rounds read the pins with signal wires
on M6 and put the platform's settings back afterwards: the far pin came at 203.8 ps, 13.1 ps after
its floor of 190.7 ps on M6, and the four pins within 0.9 ps of each other. The same line on M7
has a floor of 176.7 ps (BUFx12f every 150 um, built by ``make clock-floor`` on release 1.1's
layout, ``paths.tsv``); M7 runs north-south only here, so the line's east-west legs are on M6. The
same effect explains part of release 1.1's 40 ps between the estimate and the routed extraction at
the lane pins.

Wide trunk wires
~~~~~~~~~~~~~~~~

Two global routes without repair of ``cts-29``, with arrivals on the global route's estimate at SS
(``grt-20`` with the spacing rule alone, ``grt-21`` with 0.16 um wires on the same 27 nets):

.. list-table::
   :header-rows: 1

   * - figure
     - grt-20
     - grt-21
   * - lane pins (ps)
     - 217.1 to 239.7
     - 173.4 to 194.0
   * - top registers: least, 1st percentile (ps)
     - 323.0, 328.1
     - 261.1, 267.0
   * - median, 99th percentile (ps)
     - 359.8, 403.6
     - 289.3, 317.6
   * - overflow, wire
     - 0, 781,282 um
     - 0, 779,734 um

The global router accepted the rule: no GRT-0228 and no overflow, on OpenROAD's current build
and this tree's 27 nets. On release 1.1's trunk the same width had stopped it with GRT-0228
(``grt-16``).

First route of the fifth attempt (route-8, eco-7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cts-32`` was routed with the flow's settings on release 1.2's top placement and the lane of
``route-12`` (top routing record, "Fifth clock attempt"), and its ECO (``eco-7``) ran the clock ECO
of commit ``e8b45c8`` before the timing repair. The clock ECO read the top's registers at 260.9 to
334.9 ps on the extracted wires at SS (late arrival less its 5% derate) and put BUFx4 delay cells
in front of nine groups more than 70 ps before the latest:

.. code-block:: text

   Clock ECO: 866 groups, registers from 260.9 to 334.9 ps before
   Clock ECO: clk_top_leaf1                            1 BUFx4 delay cells in front  before 263.5 to 263.5 ps, after 283.3 to 283.3 ps
   Clock ECO: clk_top_leaf2                            1 BUFx4 delay cells in front  before 260.9 to 260.9 ps, after 283.9 to 283.9 ps
   Clock ECO: clk_top_leaf150                          1 BUFx4 delay cells in front  before 264.8 to 264.8 ps, after 286.6 to 286.6 ps
   Clock ECO: u_ctab/g_answer[0].u_gate/u_icg_copy2    1 BUFx4 delay cells in front  before 263.2 to 263.3 ps, after 283.1 to 283.2 ps
   Clock ECO: clk_top_leaf5                            1 BUFx4 delay cells in front  before 263.9 to 264.8 ps, after 283.1 to 284.1 ps
   Clock ECO: u_framer/u_desc_gate/u_icg_copy2         1 BUFx4 delay cells in front  before 262.7 to 262.7 ps, after 279.7 to 279.7 ps
   Clock ECO: clk_top_leaf111                          1 BUFx4 delay cells in front  before 263.5 to 265.2 ps, after 287.1 to 288.8 ps
   Clock ECO: u_qmgr/g_lane[1].g_commit[3].u_row_gate/u_icg 1 BUFx4 delay cells in front before 264.8 to 265.0 ps, after 287.0 to 287.2 ps
   Clock ECO: u_regs/u_table_low_gate/u_icg_copy3      1 BUFx4 delay cells in front  before 262.7 to 262.7 ps, after 285.0 to 285.0 ps
   Clock ECO: 9 edits, 9 delay cells; registers from 265.4 to 334.9 ps after

No group came after 340 ps, so no driver was resized. ``scripts/targets/clock_tree.py`` on the
sign-off runs of both levels (lane ``route-12``, top ``route-8`` with ``eco-7``):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - TT
     - FF
     - release 1.2 at SS
   * - top insertion (ps)
     - 350
     - **326.0**
     - 275.8
     - 251.6
     - 478.3
   * - top core_clk registers (ps)
     -
     - 257.7 to 326.0
     - 207.3 to 275.8
     - 181.5 to 251.6
     - 381.0 to 478.3
   * - skew within a partition (ps)
     - 80
     - 74.2 (mac_clk; core_clk 68.3)
     - 68.5
     - 70.2
     - 97.3
   * - lane insertion (ps)
     - 590
     - 434.7
     - 370.1
     - 338.9
     - 483.4
   * - skew across the hierarchy (ps)
     - 100
     - **131.5** (missed)
     - **117.8** (missed)
     - **112.2** (missed)
     - 68.0
   * - lane pins (ps)
     - window 210 to 230
     - 173.3 to 189.1
     - 142.7 to 162.5
     - 127.5 to 149.7
     - 232.0 to 242.1
   * - lane port registers after their pin (ps)
     - window 0 to 185
     - 177.6 to 209.8
     - 146.0 to 173.1
     - 129.3 to 154.4
     - 194.3 to 222.8
   * - lane registers after their lane's earliest (ps)
     - window 0 to 65
     - 67.6 to 68.1
     - 66.5 to 66.9
     - 67.8 to 68.1
     -

Both top limits are met on the routed extraction at SS, TT and FF: the top's registers come
152 ps sooner than release 1.2's at SS and within 68.3 ps of each other. The skew across the
hierarchy is missed instead. The worst pair at SS runs from ``u_lane3/u_packer/q_data[30]`` to
``u_qmgr/g_lane[3].word_data[30]``, at TT and FF from ``u_lane3/u_unpack/claim_valid`` to
``u_ctab/request[3]``. The lanes' port registers come 177.6 to 209.8 ps after pins at 173.3 to
189.1 ps, so up to about 399 ps, while the top's partners lie anywhere in the top's window
(258.8 ps at the earliest): the clock stage balanced them to 40 ps below its latest group
(case F3 of the design review), and the routed tree spread them further. The lane's port
registers also miss the lane's own window by up to 24.8 ps, 8 to 27 ps later than on the clock
stage's estimate, as on release 1.1.

The routed lane line and trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At SS on the flow's own extraction of the final database (OpenRCX, ``6_final.spef``), the line's
and the trunk's repeaters arrive at:

.. code-block:: text

   cell             A (ps)   leg to the next cell                      next A (ps)  ps per 100 um
   clk_lane_root     12.1    138.2 um to clk_lane_line1                   45.6        24.2
   clk_lane_line1    45.6    138.2 um to clk_lane_line2                   85.8        29.1
   clk_lane_line2    85.8    138.2 um to clk_lane_stub3                  128.9        31.2
   clk_lane_stub3   128.9    137 um to u_lane3's pin                     193.1        46.9
   clk_trunk_root    12.0    148.8 um to clk_trunk_n_1                    53.0        27.6
   clk_trunk_n_1     53.0    148.5 um to clk_trunk_n                      94.7        28.1
   clk_trunk_n       94.7    158.5 um to clk_trunk_n1                    141.3        29.4

Leg lengths are the Manhattan distances between the placed cells. The repeated wire in 0.16 um
on M6 and M7 takes 28.2 ps per 100 um over the line's three hops and 28.4 ps over the trunk's
first three legs, against the clock-floor record's 34.05 ps on M6 and 31.42 ps on M7 for single
width on the placement estimate. The last hop to each lane pin is slower (46.9 ps per 100 um to
``u_lane3``): its net ends at a block's clock pin, which the global router counts as a leaf, so the
router's clock layers (M6 and M7) do not apply to it and it was routed on M2 to M5 (M3 74.2 um,
M2 39.0 um, M5 23.4 um for ``u_lane3``). The same holds for the stubs' last nets.

ECO again with the partner window (eco-8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO ran again on ``route-8`` with the clock ECO's 15 ps window for the lanes' partners, the
detour edit for leaves and 12 ps of hold (top routing record, "Fifth clock attempt"). Only the
timing, clock and macro groups of sign-off were run on it (``--only parasitics,slack,clocks,
electrical,macros``), then ``scripts/targets/clock_tree.py``:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - TT
     - FF
   * - top insertion (ps)
     - 350
     - 329.9
     - 266.3
     - 235.5
   * - top core_clk registers (ps)
     -
     - 254.7 to 329.9
     -
     -
   * - skew within a partition (ps)
     - 80
     - 75.2
     - 66.9
     - 68.1
   * - skew across the hierarchy (ps)
     - 100
     - **114.8** (missed)
     - **103.4** (missed)
     - 97.0
   * - lane pins (ps)
     - window 210 to 230
     - 173.4 to 196.8
     -
     -
   * - lane port registers after their pin (ps)
     - window 0 to 185
     - 177.7 to 212.2
     -
     -

The worst pair is now ``u_lane0/u_regs/cfg_rdata[22]`` into ``u_regs/cfg_rdata_seen[22]``, the
register that stayed on ``clk_top_leaf4`` when the detour edit moved four others off it. Sign-off's
clock group passed (the six slow clock pins are gone), and its timing group failed hold at FF by
2.1 ps on ``u_apb/u_request_sync/stage[0][0]`` into ``stage[0][1]``, whose first stage also stayed
on that leaf. The macro group failed as on ``eco-7``, from the trial's floorplan. The rest of
sign-off was not run on ``eco-8``.

What is left
~~~~~~~~~~~~

The fifth attempt meets the top's insertion (326.0 and 329.9 ps at SS on sign-off's extraction)
and skew (68.3 and 75.2 ps) on both routed trials, 148 ps sooner than release 1.2, and misses the
skew across the hierarchy, by 31.5 ps at SS before the partner window and by 14.8 ps after it.
Not done: a leaf for the registers that ``clk_top_leaf4`` reaches only around ``u_qram1``
(its remaining two registers decide both the worst crossing pair and the hold miss); the lane
pins' last nets on M6 and M7 (the router treats them as leaf nets); the lane's port registers
within 185 ps of the pin (they come 8 to 27 ps later routed than on the clock stage's estimate);
a build of the fifth attempt from its own placement through sign-off, since both trials reused
release 1.2's top placement and floorplan. ``make signoff`` on commit ``e8b45c8`` (the fifth
attempt as the default flow, without the partner window) ran from a clean checkout; the run
record *make signoff* gives what it reached.

.. figure:: fhc_top_clock_eco8.png

   Clock tree of ``route-8`` with ``eco-8`` (``scripts/clock_png.py`` on its final database): the
   trunk in black, the lane line and its stubs in orange, taps' wires in blue, the clock ECO's and
   the clock stage's delay cells in green; SRAMs and lanes in grey, the port in red.

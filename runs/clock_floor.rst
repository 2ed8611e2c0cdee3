Clock floor: the least core_clk arrival that the kit allows
===========================================================

This record gives the earliest core_clk arrival that the kit's cells and the platform's wire
resistance and capacitance allow at the farthest top register, at the far lane's clock pin and at
that lane's farthest port register. It uses the estimate that the clock-tree stage is judged on:
SS Liberty, ``estimate_parasitics -placement``, clock wires on M6 at the top and M5 in the lane,
with arrivals counted from the top's core_clk port. The distances come from the signed-off build
of commit ``c3b80e3`` (top ``route-7`` with ``eco-6``, lane ``route-11``).

Every figure below was made by one command, in 34 seconds:

.. code-block:: text

   make clock-floor FLOOR_ARGS="--top-db /var/cache/fhc-signoff/repo3/build/fhc_top/results/asap7/fhc_top/base/6_final.odb \
       --lane-db /var/cache/fhc-signoff/repo3/build/fhc_lane/results/asap7/fhc_lane/base/6_final.odb \
       --work /var/cache/fhc-exp/floor/final"

The command runs ``python3 scripts/targets/clock_floor.py`` with these arguments. Without them,
the script reads the checkout's own ``build/`` databases. It runs four OpenROAD sessions:

* ``flow/common/clock_distances.tcl``, once per level on its final database. It measures the
  Manhattan distances and traces the signed-off clock path to each farthest register on the same
  estimate.
* ``flow/common/repeater_study.tcl`` in sweep mode. It builds a 14-stage chain for every
  repeater, flavour, spacing and layer and measures stages 4 to 12.
* ``repeater_study.tcl`` in leaf mode, twice. The first session measures leaf drivers and the
  tap. The second builds whole paths at the measured distances.

Each chain, leaf and path is a netlist that the script writes. Its cells are placed on a straight
line and timed with the rising edge of one clock on every port. Every port is driven by the
constraints' ``BUFx4_ASAP7_75t_R``.

The libraries are the SS files of the flavours that both levels set (``ASAP7_USE_VT = LVT RVT
SLVT``): AO, INVBUF, OA, SIMPLE and SEQ. They come from ``flat.corner_libraries``, the set that the
flat-timing sessions read, with the clock-gate arc mended in the same way. The LEFs are the tech
LEF and the SL, L and R cell LEFs. The script finds cells, pins and inverting or clock roles by
query.

Each session's table lies in the work folder: ``sweep.tsv`` (all 4,860 chains), ``leaf.tsv``,
``paths.tsv`` and ``distances_*.tsv``. The whole report is in ``clock_floor.txt``.

Wire model and slew
-------------------

``setRC.tcl`` gives layer resistance in kohm/um and capacitance in fF/um, which are the Liberty
units. The estimator reports the values below: M5 has 1.6 times M6's resistance.

.. code-block:: text

   layer  ohm/um   fF/um
   M5     19.3005  0.17159
   M6     11.8619  0.17615
   M7     12.5311  0.14703

Neither ``constraints/fhc_top.func.sdc`` nor the shift SDC sets ``set_max_transition
-clock_path``. The script therefore accepts up to 80 ps of wire-end slew at SS on the trunk, about
the project's 60 ps at TT at clock pins. This limit does not bind: every layer's best point
sits at 69 to 71 ps at the next repeater's input and 22 to 27 ps at the driver. The leaf tables
give each clock-pin slew.

Repeated wire
-------------

The sweep covers 15 repeaters in each of the SL, L and R flavours, at spacings from 50 to 400 um
in 10 um steps, on M5, M6 and M7. The buffers are BUFx24, BUFx16f, BUFx12f, BUFx12, BUFx10 and
BUFx8. The inverters are INVx13, INVx11, INVx8, INVx6 and CKINVDCx20 to x10. An inverter chain
repeats every inverter at the spacing, so its figure averages a rising and a falling stage.

The middle stages are steady: the two halves of the measured stages differ by under 1% at every
best point, and the script checks this. The best per layer, and the current trunk's cell and
spacing on M6:

.. code-block:: text

   layer               repeater              spacing um  ps/stage  ps/100 um  slew at next input  slew at driver  spacings within 1%  next best cell
   M5                  BUFx12f_ASAP7_75t_SL  110         45.6      41.47      69.0                22.0            100 to 130          INVx11_ASAP7_75t_SL at 70 um: 42.29
   M6                  BUFx12f_ASAP7_75t_SL  140         47.7      34.05      71.4                27.3            120 to 170          INVx13_ASAP7_75t_SL at 90 um: 34.23
   M7                  BUFx12f_ASAP7_75t_SL  150         47.1      31.42      71.1                24.5            130 to 180          INVx11_ASAP7_75t_SL at 90 um: 31.89
   M6 (current trunk)  BUFx24_ASAP7_75t_SL   120         47.1      39.25      53.8                23.0

* On M6, BUFx12f every 140 um is 13% faster than the current trunk's BUFx24 every 120 um: 34.05
  against 39.25 ps per 100 um. Over the 585 um of repeated wire to the farthest top register, the
  difference is 30 ps.
* Two things decide the result: the flavour and the input capacitance.

  * SLVT leads in every row. LVT costs 8 to 19% more and RVT 28 to 54% more.
  * BUFx24 has the same 2.3 fF input as BUFx12f, but its stage is 5 to 8 ps slower at every
    spacing from 50 to 300 um. The wire's resistance, not the driver, limits the stage, so
    BUFx24's larger output stage only adds its own delay.
  * INVx13 and INVx11 every 90 to 100 um come within 1% of the best on M6.

* The spacing optimum is flat: anything from 120 to 170 um on M6 is within 1% of the best.
* The model matches the signed-off trunk on the same estimate. A BUFx24 stage over 100 um takes
  41.3 ps in the model. The trunk's hop from ``clk_trunk_feed0`` to ``clk_trunk_feed1`` covers
  103 um and takes 42.0 ps.

The best ps per 100 um of each repeater and flavour, with its spacing, from the same run:

.. code-block:: text

   repeater    M5 SL     M5 L      M5 R      M6 SL     M6 L      M6 R      M7 SL     M7 L      M7 R
   BUFx24      47.5@120  54.1@120  66.5@120  38.3@150  43.9@150  54.2@150  35.7@160  40.8@160  50.3@160
   BUFx16f     43.4@120  49.9@120  62.2@110  35.3@140  40.8@140  51.1@140  32.7@150  37.7@150  47.0@150
   BUFx12f     41.5@110  48.2@110  60.4@110  34.0@140  39.8@140  50.3@140  31.4@150  36.5@150  46.0@150
   BUFx12      48.1@120  56.1@120  70.4@110  39.8@150  46.6@150  59.0@140  36.6@160  42.7@160  53.8@150
   INVx13      43.2@70   48.1@70   59.2@70   34.2@90   38.4@90   47.4@100  32.1@110  35.7@110  43.7@110
   INVx11      42.3@70   47.6@70   59.0@70   34.3@100  38.9@100  48.2@100  31.9@90   36.1@120  45.1@90
   INVx8       42.5@60   48.7@70   61.1@70   35.9@80   41.8@90   53.0@80   32.6@90   37.8@90   47.6@90
   CKINVDCx16  45.7@80   50.0@80   61.8@70   35.5@90   39.2@90   47.8@90   33.5@100  36.8@100  44.5@100

Leaves
------

The design's core_clk registers are almost all ``SDFHx1_ASAP7_75t_L``: 10,280 of the top's 10,446
and 13,888 of the lane's 14,086, as the distance sessions count them. The farthest register of
each level is one of these, so the script takes the top's most used master as the leaves' load.

Each leaf driver stands at the centre of a square cluster of N registers. The cluster's span S is
its width plus its height, as ``clusters_of`` in ``flow/fhc_top/trunk.tcl`` counts it, so the
farthest clock pin is S/2 from the driver. Four stages of the layer's best repeater feed the
driver, so its input slew is the wire's own, 71 ps on M6.

The table gives the delay from the driver's clock input to the latest clock pin, with the worst
slew there, on M6 at SS. The figures on M5 are within 1 ps.

.. list-table::
   :header-rows: 1

   * - driver
     - N 8, S 20
     - N 8, S 40
     - N 16, S 20
     - N 16, S 40
     - N 24, S 20
     - N 24, S 40
     - N 32, S 20
     - N 32, S 40
   * - ICGx2_ASAP7_75t_SL
     - 38.8 / 56
     - 52.7 / 88
     - 53.3 / 90
     - 72.7 / 134
     - 64.0 / 115
     - 86.5 / 167
     - 73.9 / 138
     - 98.3 / 195
   * - ICGx4_ASAP7_75t_SL
     - 34.2 / 33
     - 41.6 / 49
     - 41.8 / 49
     - 51.9 / 72
     - 47.2 / 62
     - 58.9 / 89
     - 52.3 / 74
     - 65.0 / 103
   * - ICGx5_ASAP7_75t_SL
     - 34.9 / 29
     - 41.2 / 42
     - 41.3 / 43
     - 49.7 / 61
     - 45.7 / 53
     - 55.3 / 74
     - 49.9 / 62
     - 60.6 / 86
   * - BUFx16f_ASAP7_75t_SL
     - 28.1 / 18
     - 30.8 / 23
     - 30.8 / 23
     - 34.3 / 29
     - 32.4 / 26
     - 36.4 / 34
     - 34.1 / 29
     - 38.4 / 38

Each cell is delay (ps) / slew (ps).

* The least leaf is a BUFx16f driving 8 registers over 20 um: 28.1 ps, with 18 ps of slew.
* The least gate is an ICGx4 over the same cluster: 34.2 ps. The ICGx5 is 0.7 ps slower.
* ICGx2 slews pass 85 ps at SS from 16 registers over 20 um, or from 8 over 40 um.

Tap
~~~

The tap is the trunk's gate tap: a BUFx16f drives 24 ICGx5 clock gates over an 80 um span, and
the farthest gate drives 24 registers over 40 um. On M6:

* tap to the farthest gate: 59.9 ps, with 87 ps of slew at the gates;
* gate to its registers: 56.5 ps;
* tap input to register: 114.7 ps, with 74 ps of slew at the clock pins.

Distances
---------

``clock_distances.tcl`` counts as registers the edge-triggered cells that core_clk reaches in the
functional mode (``all_registers -clock core_clk -edge_triggered``, with scan_en and test_mode
held at 0). Cells whose master is a block are left out, so the lanes and the SRAMs do not count.
The top has 10,446 such registers.

The lane's port registers are the first register stage behind its core_clk data inputs and ahead
of its data outputs. These are the ports that the lane's constraints time on core_clk: ``sec_r*``,
``rl_offset*`` and ``cfg_req/write/addr/wdata`` on the input side, and ``q_*``, ``sec_req``,
``sec_port/symbol/parity``, ``cfg_ack`` and ``cfg_rdata`` on the output side. The script finds
them with ``get_fanout -from inputs -endpoints_only`` and ``get_fanin -to outputs
-startpoints_only`` (``-only_cells -flat``) and keeps the core_clk registers among them. This is
the same port list that ``flow/fhc_lane/clock_groups.tcl`` and ``scripts/targets/clock_tree.py``
use, and it finds the same 206 registers.

.. code-block:: text

   what                                 measured           um                         where
   top core_clk port                    entry              9.9, 0.0
   top root repeater                    from the port      6.3
   u_lane0 core_clk pin                 from the port      158.2                      64.1, 104.0
   u_lane1 core_clk pin                 from the port      292.1                      198.1, 104.0
   u_lane2 core_clk pin                 from the port      426.0                      332.0, 104.0
   u_lane3 core_clk pin                 from the port      560.0                      465.9, 104.0
   farthest top register                from the port      601.3                      u_qmgr/g_lane[3].word_data[10]$_DFF_P_
   farthest lane port register          from the lane pin  156.0                      answer_row[2]$_DFF_P_
   lane port registers                  from the lane pin  13.2 to 156.0 (mean 96.4)  206 registers
   farthest lane register               from the lane pin  183.0                      u_stage/queue_payload[16][0]$_DFFE_PP_
   far lane's port registers (u_lane3)  from the port      716.0

The farthest top register is free, with no gate above it, and stands at (509.9, 101.4) under
``u_lane3``.

The signed-off clock path to the farthest top register
------------------------------------------------------

The same session traces the signed-off path to the farthest top register on the same estimate:

.. code-block:: text

   cell                                    master                at        arrival at its clock input ps
   u_qmgr/g_lane[3].word_data[10]$_DFF_P_  SDFHx1_ASAP7_75t_L    register  456.3
   clkbuf_3_7__f_clk_top_tap58_net         BUFx16f_ASAP7_75t_SL  510,101   436.9
   clkbuf_2_3_0_clk_top_tap58_net          BUFx24_ASAP7_75t_SL   484,95    408.5
   clkbuf_0_clk_top_tap58_net              BUFx16f_ASAP7_75t_SL  484,70    383.4
   clk_top_tap58                           BUFx16f_ASAP7_75t_SL  476,88    363.2
   clk_delay_tap58_1_3 .. _1_0             BUFx4_ASAP7_75t_SL    475,88    339.6 .. 275.3
   clk_trunk_node7                         BUFx24_ASAP7_75t_SL   476,87    243.6
   clk_trunk_east                          BUFx24_ASAP7_75t_SL   400,58    184.8
   clk_trunk_centre                        BUFx24_ASAP7_75t_SL   266,58    129.4
   clk_trunk_feed1                         BUFx24_ASAP7_75t_SL   216,6     87.3
   clk_trunk_feed0                         BUFx24_ASAP7_75t_SL   113,6     45.3
   clk_trunk_root                          BUFx24_ASAP7_75t_SL   11,6      7.4

The path's hops sum to 636 um against 601 um of Manhattan distance. The register is reached at
456.3 ps on the estimate, against 478.3 ps for the latest top register on the routed extraction.

The lane's path to its farthest port register, in the lane alone, runs from its pin through
``clk_root``, ``clk_hub`` and ``clk_branch3`` (all BUFx24), ``clk_tap31`` (BUFx16f) and
``clk_leaf133`` (BUFx12f). Its hops sum to 161 um, and it arrives 199.9 ps after the pin.

On the same estimate the lane pins are reached at 275 to 283 ps, against 232 to 242 ps on the
routed extraction. This estimate is therefore later than the routed one at the lane pins.

Floors
------

Each floor is the sum of three terms: the root, the repeated wire and the leaf.

* **Root:** the arrival at the root repeater's input. This is the port's BUFx4_R drive over the
  6.3 um that the signed-off root stands from the port. The script tries each SLVT buffer as the
  root and keeps the earliest; BUFx12f wins every time.
* **Repeated wire:** the best delay per um times the Manhattan distance, less the root's offset and
  the leaf's reach. The reach is S/2, or 60 um for the tap and gate.
* **Leaf:** the least leaf.

The script also builds each path whole at the measured distance. It uses as few repeaters as keep
every hop within the best spacing, evenly spaced, and times the path end to end. The built path
comes out 2 to 6 ps under the sum, mainly because the chain's last stage drives a leaf input
instead of a repeater. The built path is the figure to use.

For the lane, the wire to the pin is M6 at the top's best repeater. Inside the lane it is M5 at
the lane's best repeater (the lane routes M1 to M5 only), counted from a repeater at the pin. The
M7 rows are for comparison only: the judged estimate puts the top's clock wires on M6.

.. list-table::
   :header-rows: 1

   * - target
     - repeaters
     - root or pin (ps)
     - repeated wire (ps)
     - leaf (ps)
     - sum (ps)
     - built (ps)
     - window at SS (ps)
     - signed off (ps)
   * - farthest top register, 601.3 um, free
     - BUFx12f_SL every 140 um on M6 (5 hops of 117 um)
     - 7.4
     - 34.05 x 585.0 um = 199.2
     - 28.1 (BUFx16f, 8 over 20 um)
     - 234.7
     - **231.2**
     - 270 to 340
     - 456.3 estimate; top registers 381.0 to 478.3 routed
   * - same register, gated
     - as above
     - 7.4
     - 199.2
     - 34.2 (ICGx4, 8 over 20 um)
     - 240.8
     - **237.6**
     - 270 to 340
     -
   * - same register, behind a tap and gate
     - as above
     - 7.4
     - 34.05 x 535.0 um = 182.2
     - 114.7 (tap to 24 gates over 80 um, ICGx5 to 24 over 40 um)
     - **304.3**
     - not built
     - 270 to 340
     -
   * - u_lane3 core_clk pin, 560.0 um
     - BUFx12f_SL every 140 um on M6 (4 hops of 138 um)
     - 7.4
     - 34.05 x 553.7 um = 188.5
     - none (pin)
     - 195.9
     - **190.7**
     - 210 to 230
     - 276.3 estimate; lane pins 232 to 242 routed
   * - u_lane3 farthest port register, 560.0 + 156.0 um
     - as above to the pin, then BUFx12f_SL every 110 um on M5 (2 hops of 73 um)
     - 195.9 (pin)
     - 41.47 x 146.0 um = 60.5
     - 27.9 (BUFx16f, 8 over 20 um)
     - 284.4
     - **282.3** (190.7 + 91.6 inside the lane)
     - at most 425
     - about 476 estimate (276.3 + 199.9); lane port registers 426 to 465 routed
   * - farthest top register, free, M7
     - BUFx12f_SL every 150 um on M7
     - 7.0
     - 31.42 x 585.0 um = 183.8
     - 27.7
     - 218.5
     - 213.1
     - 270 to 340
     -
   * - farthest top register, free, current trunk cell
     - BUFx24_SL every 120 um on M6
     - 7.4
     - 39.25 x 585.0 um = 229.6
     - 28.1
     - 265.1
     - 258.8
     - before
     -
   * - same, behind a tap and gate, current trunk cell
     - as above
     - 7.4
     - 39.25 x 535.0 um = 210.0
     - 114.7
     - 332.1
     - not built
     - before
     -
   * - u_lane3 core_clk pin, current trunk cell
     - as above
     - 7.4
     - 39.25 x 553.7 um = 217.3
     - none
     - 224.7
     - 223.9
     - before
     -

The script builds every path on each of the three layers and keeps all of them in the work
folder's ``paths.tsv``. For the far lane's pin on M7 it built 176.7 ps (BUFx12f every 150 um in
four hops of 138.4 um, root 7.0 ps), against 190.7 ps on M6; the fifth clock attempt's lane line
is measured against both (the top's clock-tree record).

The "about 476 ps" figure adds the lane alone's 199.9 ps after its pin, where the constraints'
BUFx4 drives the pin, to the top's pin arrival. It is an estimate of the sum, not a timed path.

What the floors say
-------------------

**Farthest top register.** The kit puts the farthest top register at 231 ps (free) or 238 ps
(gated) on the judged estimate. That is 109 and 102 ps under the window's 340 ps, and 39 and
32 ps under its 270 ps floor.

* With the project's tap-and-gate leaf, the register lands at 304 ps, 36 ps inside the window.
* With the current trunk cell and spacing, the same tap-and-gate leaf lands at 332 ps, only 8 ps
  inside.
* So the window can be met at the farthest register, and the register's distance does not cause
  the miss.

The signed-off path reaches the register at 456.3 ps on the same estimate, 225 ps after the floor:

* About 50 ps are in the trunk up to ``clk_trunk_node7``: 243.6 ps against 193.6 ps for
  BUFx12f over the same 553 um. The two hops from ``clk_trunk_centre`` (134 um) and
  ``clk_trunk_east`` (105 um), each buffer loaded by its branches, take 55.4 and 58.8 ps. The
  model's unloaded BUFx24 stage takes about 43 to 52 ps over 105 to 134 um, and BUFx12f takes 47.7 ps
  over 140 um.
* 88 ps are the four BUFx4 delay cells that balance tap58 against the latest group.
* About 87 ps are the node stage, the tap and the builder's three levels over the last 48 um,
  where the floor spends 38 ps.

**Lane pin.** The far lane's pin can be reached at 191 ps with BUFx12f, or at 224 ps with the
current trunk cell on a straight path. The window is 210 to 230 ps, so it can be met. Today the
pin arrives at 276 ps on the estimate and 232 to 242 ps routed.

**Far lane's port registers.** Their floor is 282 ps, 143 ps under the 425 ps window. Inside the
lane the floor spends 92 ps from the pin to the farthest port register. The signed-off lane tree
spends 200 ps there on the estimate, because its five stages over 161 um include a hub, a branch
and a tap. So both the top's trunk and the lane's own tree sit well above what the kit needs.

Not modelled
------------

* **Routed detours and blockages.** The floors use Manhattan distance on a straight line. Repeaters
  stand anywhere on that line, and the lanes, SRAMs and their halos are ignored. The signed-off
  trunk's hops happen to sum to about the Manhattan distance (about 550 um to ``clk_trunk_node7``).
* **Routed extraction.** Everything here is the placement estimate: one layer per level, single
  width, no layer changes (routes use M6 east-west and M7 north-south), and no via resistance. The
  estimate ignores setRC's via values, coupling and the trunk's double-spacing rule. The routed
  extraction differs: the lane pins are reached at 232 to 242 ps routed, against 275 to 283 ps on
  the estimate.
* **OCV and other corners.** There are no derates, so early equals late and the mean of the two is
  the arrival. Only SS is computed; slews at TT are not checked beyond the 80 ps SS rule on the
  trunk.
* **Pins and cells.** The lane's clock pin capacitance from its Liberty view is not used: the floor
  puts a repeater at the pin. The clock-gate enable, the gating checks, hold and skew are not
  considered. Only ``SDFHx1_ASAP7_75t_L`` clock pins load the leaves.
* **The tap.** The tap's other 23 gates carry no registers, which changes nothing upstream of
  their clock inputs.

A missing cell or layer stops the run
-------------------------------------

If a cell, pin, layer (or its RC in ``setRC.tcl``) or arrival cannot be found, the OpenROAD
session prints an ``Error:`` line and exits 1. ``clock_floor.py`` then fails with exit status 2,
as the project's other target scripts do. For example, with one repeater misspelled:

.. code-block:: text

   $ python3 scripts/targets/clock_floor.py ... --cells BUFx24 BUFx12ff
   clock_floor: FAIL: openroad failed (exit 1); see /var/cache/fhc-exp/floor/fail1/sweep.log
   Error: repeater_study: no cell BUFx12ff_ASAP7_75t_* in the Liberty files
   (exit 2)

A misspelled leaf driver (``ICGx5_ASAP7_75t_SLL``) fails in the same way. ``--layers M5 M6 M8``
fails with ``layer M8 has no wire resistance or capacitance in .../setRC.tcl``.

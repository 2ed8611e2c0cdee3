Integration notes
=================

Ghaghara-FHC is one hard macro, ``fhc_top``, which you place once in the SoC between the four DFE
clusters, the MAC and the APB fabric. It contains four hardened copies of ``fhc_lane`` and ten
SRAMs, and the rest is standard cells of the top's own. Every signal, register and frame format
is given in the interface description, and the function, clocking and floorplan in the
specification.

==========================  ===================  =================  ===========================
instance                    master               size (um)          placement
==========================  ===================  =================  ===========================
``u_lane0`` to ``u_lane3``  ``fhc_lane``         123.984 x 123.930  north edge, west to east
                                                                    in DFE order, R0
``u_qram0`` to ``u_qram7``  ``fakeram_256x128``  16.72 x 84         upright under lane N,
                                                                    ``u_qram(2N)`` MY and
                                                                    ``u_qram(2N+1)`` R0
``u_ctab0``, ``u_ctab1``    ``fakeram_256x64``   16.72 x 42         stacked at the west end, MY
==========================  ===================  =================  ===========================

Hand-off views
--------------

The flow writes every view under ``build/LEVEL/results/asap7/LEVEL/base/``, and ``build/`` is never
committed. Both levels are only placed today (runs place-2 of the lane and place-3 of the top).
No clock tree, routing, extraction or finishing stage has run, and the Makefile has no target for
those stages or for the top's own views. The design is not signed off.

=========================  ==============================================  =======================
view                       file and target                                 state today
=========================  ==============================================  =======================
synthesized netlist        ``1_2_yosys.v``                                 built
                           (``make lane-synth``, ``make top-synth``)
placed database            ``3_place.odb``                                 built
                           (``make lane-place``, ``make top-place``)
lane Liberty (SS, TT, FF)  ``fhc_lane_slow.lib``, ``fhc_lane_typ.lib``,    built from the placed
                           ``fhc_lane_fast.lib`` (``make lane-abstract``)  lane with ideal clocks,
                                                                           so an estimate
lane LEF                   ``fhc_lane.lef`` (``make lane-abstract``)       built from the placed
                                                                           lane
SDC per mode               ``constraints/LEVEL.func.sdc``,                 in the repository
                           ``constraints/LEVEL.shift.sdc``
GDS, final database        ``6_final.gds``, ``6_final.odb``                not built
routed netlist, SPEF       none yet                                        not built
top LEF and Liberty        none yet                                        not built
=========================  ==============================================  =======================

Clocks
------

Every clock enters on its own pin and has its own tree inside the block. All clocks are
asynchronous to each other.

============  =============  ===========  =================  ========================
clock         period         setup        source             pin
                             uncertainty
============  =============  ===========  =================  ========================
``core_clk``  941.18 ps      28.24 ps     RU PLL             south edge, within 10 um
              (1.0625 GHz)                                   of the south-west corner
``dfe_clkN``  2,034.51 ps    61.04 ps     DFE cluster N,     north edge, above lane N
              (491.52 MHz)                sent with its bus
``mac_clk``   2,560 ps       76.8 ps      MAC                east edge
              (390.625 MHz)
``apb_clk``   10,000 ps      300 ps       APB fabric         west edge
              (100 MHz)
============  =============  ===========  =================  ========================

Hold uncertainty is 8 ps on every clock. The core_clk tree runs from the corner to the far lane,
and its insertion is limited to 590 ps at lane flops and 350 ps at top flops.

Three crossings leave or enter core_clk: the lane input FIFOs from ``dfe_clkN``, the output FIFO
into ``mac_clk``, and the APB request and acknowledge from ``apb_clk``. The constraints bound each
direction with ``set_max_delay -ignore_clock_latency`` (one core_clk period in functional mode, one
shift period in scan shift) and drop hold with ``set_false_path -hold``. Reset ports are bounded to
one core_clk period into their synchronizers in the same way. Carry these exceptions into the SoC's
SDC as they are. Do not put the block's clocks into ``set_clock_groups -asynchronous``, because that
removes the bounds on the crossings.

Port budgets
------------

The functional constraints (``constraints/fhc_top.func.sdc``) split each port path between the
block and the SoC as below. The SoC's share is the external delay in the SDC, and the block keeps
the rest of the period less its setup uncertainty. Every minimum delay is 0, so an input must not
change before the reference edge.

.. list-table::
   :header-rows: 1

   * - ports
     - reference edge
     - SoC share
     - block share
   * - ``dfeN_valid``, ``dfeN_data``, ``dfeN_port``, ``dfeN_sos``, ``dfeN_time``
     - ``dfe_clkN`` at the block pin
     - 915 ps
     - 1,119.51 ps
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``
     - mean mac_clk arrival at the block's registers
     - 1,280 ps
     - 1,280 ps
   * - ``m_axis_tready``
     - as above
     - 1,020 ps
     - 1,540 ps
   * - ``apb_p`` inputs and outputs
     - mean apb_clk arrival at the block's registers
     - 4.0 ns each way
     - 6.0 ns each way

The DFE delays use ``-clock dfe_clkN`` alone, because each cluster sends its clock with its bus.
You must route each bus and its clock together so that the bus changes between 0 and 915 ps after
the clock edge at the block's pins. The other budgets use ``at_mean_arrival``, a procedure of the
sign-off installation that returns ``-clock CLOCK -reference_pin PIN`` for the register nearest the
mean arrival once the tree is built, and ``-clock CLOCK`` before it. Replace it by the reference pin
or by the mean insertion delay from the block's final timing when you write the SoC's SDC. Every
port was timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load, so drive each port at least
as strongly and load it no more.

The functional mode holds ``scan_en`` and ``test_mode`` at 0. In that mode the scan ports are still
timed at 40% of their chain's clock period (376 ps on core_clk, 814 ps on dfe_clkN, 1,024 ps on
mac_clk and 4.0 ns on apb_clk).

The scan shift constraints (``constraints/fhc_top.shift.sdc``) run every clock at 100 MHz with
300 ps of setup uncertainty and hold ``scan_en``, ``test_mode`` and every reset at 1. The scan ports
take 4.0 ns each way from their clock's mean register arrival, and the functional ports keep their
budgets. Scan-shift hold is signed off at SS, TT and FF.

Resets
------

Every reset is active low, asserts asynchronously and is released through a synchronizer in each
domain that uses it. Data-path flops take the synchronized reset synchronously, so the clocks must
run while a reset is held. ``test_mode`` bypasses the synchronizers and must be 0 in functional
operation.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect when asserted alone
   * - ``dfe_rst_nN``
     - 4 dfe_clk cycles (8.14 ns)
     - clears lane N's input registers and both pointers of its input FIFO. Lane N closes each
       open packet after its last complete PRB and drops each port until its next start of symbol.
   * - ``core_rst_n``
     - 4 apb_clk cycles (40 ns)
     - clears every core_clk flop of the lanes and the top and the queue, so queued packets are
       lost. The output stage holds a waiting beat and ends an open frame with a ``tlast`` beat
       whose ``tkeep`` is zero. APB accesses to core registers end with PSLVERR.
   * - ``mac_rst_n``
     - 4 mac_clk cycles (10.24 ns)
     - clears the output stage and the output FIFO. Frames under way are discarded, and the framer
       restarts with the next packet.
   * - ``apb_rst_n``
     - 4 apb_clk cycles (40 ns)
     - clears the APB slave. An access in progress is abandoned, and the core side completes at
       most the one access that it had already started.

Use this power-up sequence:

1. Drive ``scan_en`` and ``test_mode`` low, and assert all seven resets.
2. Start all seven clocks and hold every reset for at least 40 ns after the last clock is stable.
3. Release the resets in any order. An asynchronous FIFO accepts no write until both of its sides
   are out of reset.
4. Start the first APB access at least three apb_clk cycles after both ``core_rst_n`` and
   ``apb_rst_n`` are released. An earlier access to a core register can end with PSLVERR.
5. Run the software bring-up below. DFE traffic may run throughout. Words within 10 dfe_clk cycles
   of a DFE or core reset release may be dropped, and each port waits for its next start of symbol.

Power
-----

The block has one supply domain with ``VDD`` and ``VSS`` only, and its pins are on M9. The top
routes signals up to M7. Its grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, sparse
M7 straps, and an M8 and M9 mesh of 1.6 um straps at a 25.2 um pitch. The M6 straps leave tracks
for the core_clk trunk. Each lane has M1 and M2 rails, M5 straps and its supply pins on M5, and
routes signals up to M5. The top joins the lanes from M6 and the SRAMs' M4 bars from M5. Keep
your own M8 and M9 routing clear of the block.

The static IR-drop limit of 3% per rail is split as 1% inside a lane and 2% at the top, with
6 mW taken for each SRAM. The SoC's grid drop comes on top of it. No IR-drop figure exists yet,
and any that rests on the 6 mW figure will be an estimate.

Outline and pins
----------------

The die is 530.388 x 236.520 um with a 2.16 um core margin. The lanes sit along the north edge, below a 6.48 um strip of rows, with
9.936 um channels, the queue SRAMs under them, and the framer and output FIFO in a strip along the
south edge. Pins are on M5 on the north and south edges and on M4 on the east and west edges.

=====================================================  ========================================
pins                                                   edge
=====================================================  ========================================
``dfeN_``, ``dfe_clkN``, ``dfe_rst_nN``                north, each straight above its lane pin,
                                                       within x = 2.16 + 134.028N to
                                                       126.144 + 134.028N um
``m_axis_``, ``mac_clk``, ``mac_rst_n``                east
``apb_p``, ``apb_clk``, ``apb_rst_n``                  west
``core_clk``, ``core_rst_n``                           south, within 10 um of the
                                                       south-west corner
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``  south
=====================================================  ========================================

Scan
----

Every flop outside the synchronizers is a scan flop in a chain, and every clock gate opens on
``scan_en``. Each chain holds flops of one clock and never crosses a level boundary, so all
chains can shift together with the clocks in any phase. The bits of ``scan_in`` and ``scan_out``
are assigned per lane and per clock as the interface description gives under "Top ports". The
lanes' chains reach the top's ports directly, and the top stitches its own core_clk, mac_clk and
apb_clk chains by placement. At both levels every chain is stitched again after the clock tree
is built, in the tree's order: flops under one leaf buffer or clock gate follow each other, so
that a scan hop between two leaves, whose hold carries their skew, comes only where a leaf ends.
The order of flops in a chain therefore follows the final clock tree and is read from the final
netlist, not from the RTL. Chains of one clock are balanced, and none may hold more than 1,000
flops (``scripts/scan_sim/scan_sim.py``, which also flushes a pattern through every chain).

Software bring-up
-----------------

Port ``P`` is ``8N + p`` for port ``p`` of lane N. The lane registers of port ``p`` sit at
``0x1000 + 0x400N + 16p`` (NOISE_FLOOR), ``+ 4`` (GRANT) and ``+ 8`` (ENABLE).

1. Read ID (0x0000) and check 0x46484301.
2. For every port that you will enable, write its section-table row for every symbol number that
   its DFE sends. Write TABLE_LO (``0x4000 + 8(16P + S)``) and then TABLE_HI (``+ 4``). The rows
   have no reset. For example, a full-carrier section with ID 5 is TABLE_LO 0x00005FFF and
   TABLE_HI 0x00000444 (startPrb 0, numPrb 273).
3. Write EAXC_ID (``0x0400 + 4P``) of every enabled port, so that its first frame carries it.
4. Write NOISE_FLOOR and GRANT of each port, and then set ENABLE. The port starts at its next
   start of symbol.
5. Leave RL_CTRL (0x0010, reset 0x0000_0601) and RL_TARGET (0x0014, reset 512) at their reset
   values, which enable the rate loop.

Software must follow these rules of "Where requests meet" in the interface description:

- TABLE_LO only loads one holding register for the whole table, and TABLE_HI writes the row. Keep
  the two writes of a row together, from one master, with no other table write between them.
- A start of symbol uses a new row only if it reads the row after the TABLE_HI write has
  completed. To change a live section, write row ``{P, S}`` between two uses of symbol ``S``.
- A SEQ_ID write in the cycle of a frame of that port leaves that frame with the old value and
  keeps the written one.
- Clearing FIFO_OVF in the cycle of a new overflow leaves it set.
- Clearing ENABLE in mid-symbol drops the port's REs from the next word and closes its packet.
- A new rate-loop offset, RL_MANUAL included, takes effect at each port's next packet.
- An access to a core register while core_clk's logic is in reset ends with PSLVERR and has no
  effect.

Known limitations
-----------------

- The design is not signed off. Both levels are only placed, and the top's WNS of -0.3 ps at SS
  (place-3) rests on ideal clocks and on lane views without a clock tree, so it is an estimate.
- Clock insertion, skew, hold, hold-buffer area, IR drop, DRC and LVS are not measured. The block's
  mean mac_clk and apb_clk arrivals, which anchor your budgets, are unknown until its tree is
  built. A trial stock tree on the placed lane, noted in the placement record, put 330 to 390 ps
  of insertion inside the lane against the 110 to 160 ps that the specification plans.
- The SRAMs have an abstract, typical-only model, so every timing and power figure that involves
  them is an estimate.
- Only the functional and scan-shift modes are constrained.
- The block is larger than first planned. Synthesis (``make lane-sizes`` and ``make top-synth``)
  counts 45,138 cells a lane and 45,584 of the top's own, about 226,000 in all, and the outline is
  about 2.2:1.
- The DFE bus has no backpressure. Words lost to a full input FIFO set FIFO_OVF, and packets that
  find no free queue page are dropped and counted in QDROP.

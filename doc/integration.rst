Integration notes
=================

Ghaghara-FHC is one hard macro, ``fhc_top``, which you place once in the SoC between the four DFE
clusters, the MAC and the APB fabric. It contains four hardened copies of the lane partition
``fhc_lane`` and ten SRAMs, and the rest of its area is the top's own standard cells. The
interface description gives every port, register and frame format, and the specification gives
the function, clocking and floorplan. The block is not signed off, and the open items are listed
at the end of this note.

Most figures below come from the previous pair of databases: the lane of ``route-6``, finished
again from its route, and the top of ``route-4`` with its timing ECO ``eco-3``, whose GDS holds that
lane. Each figure names its run. The final pair is now the lane of ``eco-5`` (the timing ECO on
``route-7``) in the top of ``route-5``, with the lane's core_clk pin at the middle of its south edge;
its sign-off figures are in the README and the run records, and this note has not yet been
brought up to it.

Macro contents
--------------

The die is 530.388 x 236.520 um with a core margin of 2.16 um. The instances below are read from
the top's final database (top ``route-4`` with ``eco-3``).

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - size (um)
     - orientation
     - lower-left corner (um)
   * - ``u_lane0`` to ``u_lane3``
     - ``fhc_lane``
     - 123.984 x 123.930
     - R0
     - x = 2.16, 136.08, 270.00 and 403.92, y = 103.95
   * - ``u_qram0/u_ram``, ``u_qram2/u_ram``, ``u_qram4/u_ram``, ``u_qram6/u_ram``
     - ``fakeram_256x128``
     - 16.72 x 84
     - MY
     - 25 um inside the west edge of lane N, y = 15.12
   * - ``u_qram1/u_ram``, ``u_qram3/u_ram``, ``u_qram5/u_ram``, ``u_qram7/u_ram``
     - ``fakeram_256x128``
     - 16.72 x 84
     - R0
     - 25 um inside the east edge of lane N, y = 15.12
   * - ``u_ctab0/u_ram``, ``u_ctab1/u_ram``
     - ``fakeram_256x64``
     - 16.72 x 42
     - MY
     - x = 2.168, y = 58.32 and 15.12

The lanes sit along the north edge in DFE order, west to east, with channels of 9.936 um between
them and a strip of 6.48 um of rows above them for the DFE input buffers. The queue SRAMs of lane
N (``u_qram(2N)`` and ``u_qram(2N+1)``) stand 4.83 um below it, and the framer and output FIFO
fill a strip along the south edge. The top holds 45,618 cells of its own after synthesis and
8,021.3 um2 of standard cells after routing, and a lane holds 10,288.8 um2 (whole sign-off runs of
top ``route-4`` with ``eco-3`` and of lane ``route-6``).

Pins
----

The top's final database (top ``route-4`` with ``eco-3``) holds 770 signal pins and 42 supply
straps each of VDD and VSS. Signal pins are on M5 on the north and south edges and on M4 on the east and west edges.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
   * - north
     - M5
     - ``dfeN_valid``, ``dfeN_data``, ``dfeN_port``, ``dfeN_sos``, ``dfeN_time``, ``dfe_clkN`` and
       ``dfe_rst_nN`` of every lane
     - 376
   * - east
     - M4
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``, ``mac_clk`` and ``mac_rst_n``
     - 149
   * - west
     - M4
     - ``apb_p*``, ``apb_clk`` and ``apb_rst_n``
     - 87
   * - south
     - M5
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
     - 158
   * - over the core
     - M9
     - ``VDD`` and ``VSS``, 42 straps each
     - 84

The pins of each group lie as follows.

.. list-table::
   :header-rows: 1

   * - pins
     - position
   * - ``dfeN_`` (92), ``dfe_clkN`` and ``dfe_rst_nN``
     - north edge, straight above the lane's own pins, from x = 2.94 + 133.92N to
       15.90 + 133.92N um
   * - ``m_axis_``, ``mac_clk`` and ``mac_rst_n`` (``mac_clk`` at y = 42.732 um)
     - east edge, from y = 1.93 to 48.78 um
   * - ``apb_p*``, ``apb_clk`` and ``apb_rst_n`` (``apb_clk`` at y = 98.412 um)
     - west edge, from y = 82.00 to 98.41 um, except the unread ``apb_paddr[1:0]`` at
       y = 235.6 um
   * - ``core_clk``
     - south edge at x = 3.756 um, at the south-west corner
   * - ``core_rst_n``, ``scan_en`` and ``test_mode``
     - south edge at x = 9.228, 4.044 and 19.980 um
   * - ``scan_in`` and ``scan_out`` bits 16N to 16N+15
     - south edge under lane N
   * - ``scan_in`` and ``scan_out`` bits 64 to 76
     - south edge, from x = 115.7 to 461.7 um

Clocks
------

Every clock enters on its own pin and has its own tree inside the block, and all clocks are
asynchronous to each other. Arrival times in this section count from the block's own clock pin,
so your tree sees the block as one sink per clock pin whose registers lie later by the arrivals
below.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - pin
     - port budgets count from
   * - ``core_clk``
     - 941.18 ps (1.0625 GHz)
     - 28.24 ps
     - south edge, south-west corner
     - mean arrival at the top's core_clk registers
   * - ``dfe_clk0`` to ``dfe_clk3``
     - 2,034.51 ps (491.52 MHz)
     - 61.04 ps
     - north edge, above lane N
     - the ``dfe_clkN`` pin
   * - ``mac_clk``
     - 2,560 ps (390.625 MHz)
     - 76.8 ps
     - east edge
     - mean arrival at the top's mac_clk registers
   * - ``apb_clk``
     - 10,000 ps (100 MHz)
     - 300 ps
     - west edge
     - mean arrival at the top's apb_clk registers

Hold uncertainty is 8 ps on every clock. In scan shift every clock runs at 100 MHz with 300 ps of
setup uncertainty.

core_clk tree
~~~~~~~~~~~~~

core_clk enters at the south-west corner. A trunk on M6 and M7 runs from the pin through two feed
buffers to a buffer at the die's centre, then to a west and an east branch, which feed the column
nodes over the top's register taps and a stub below each lane's core_clk pin. The specification
(section Clock arrival windows) plans the trunk to reach the lane pins 210 to 230 ps after the
block's pin at SS, and each lane's tree to add 120 to 185 ps to its registers. The table compares
the windows with the flat timing of the final pair (Own target checks on the final databases,
section Clock tree, on lane ``route-6`` in top ``route-4`` with ``eco-3``).

.. list-table::
   :header-rows: 1

   * - sinks
     - window at SS
     - window at TT
     - window at FF
     - measured at SS
   * - lane core_clk pins
     - 210 to 230 ps
     - 176 to 193 ps
     - 158 to 173 ps
     - not measured on the final pair
   * - lane registers
     - 330 to 415 ps
     - 277 to 349 ps
     - 248 to 311 ps
     - 370.2 to 545.5 ps (``u_lane0``)
   * - top registers
     - 270 to 340 ps
     - 227 to 286 ps
     - 203 to 255 ps
     - 379.1 to 473.8 ps

The same check puts the latest lane register at 545.5 ps at SS, 455.9 ps at TT and 411.2 ps at
FF against the limit of 590 ps, and the latest top register at 473.8, 383.4 and 338.9 ps against
350 ps. Skew is 175.3 ps within a lane and 94.7 ps within the top against 80 ps, and 109.4 ps
across the hierarchy against 100 ps, all at SS. In the final pair the trunk ends at each lane's
core_clk pin at the lane's south-west corner. The top's clock stage (Top clock tree, section
Result, run ``cts-2``) read the trunk's arrival at the four lane pins as 266 to 298 ps at SS on the
placement estimate.

A new clock plan is being built. It moves each lane's core_clk pin to the middle of the lane's
south edge and runs the trunk to it on wide M6 and M7 wires. It places every PRB buffer of the
pool as one group with its slot gates and gives the lane's port registers no branch of their
own, so that the arrivals fall into the windows above. Every arrival, insertion and mean in this
section will change with it.

Reference points of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets on the mac_clk, apb_clk and core_clk ports count from the mean clock arrival at the
top's own registers of that clock. The whole sign-off run of top ``route-4`` with ``eco-3``
measured these means on the extracted final layout.

.. list-table::
   :header-rows: 1

   * - clock
     - mean register arrival at SS
     - at TT
     - at FF
     - register arrivals at SS (Own target checks on the final databases)
   * - ``core_clk``
     - 411.9 ps
     - 331.2 ps
     - 288.8 ps
     - 379.1 to 473.8 ps
   * - ``mac_clk``
     - 131.5 ps
     - 97.9 ps
     - 80.7 ps
     - 69.2 to 146.5 ps
   * - ``apb_clk``
     - 74.3 ps
     - 55.6 ps
     - 46.4 ps
     - 72.2 to 76.4 ps

To time your side of an interface, count its budget from the block's pin plus this mean, or
balance your registers on that interface to arrive that much after the block's clock pin. The
top has no dfe_clk register of its own, so the DFE budgets count from the ``dfe_clkN`` pin, and
dfe_clk0 reaches lane 0's registers 107.5 to 183.6 ps after it at SS (same record). The top's SDC
finds each reference with the sign-off installation's ``at_mean_arrival`` procedure. The
hand-off SDC carries the means of SS, TT and FF as numbers instead, and the Tcl variable
``fhc_corner`` (``SS``, ``TT`` or ``FF``, ``SS`` when unset) picks the set: set it before you read
the SDC for each corner.

Resets
------

Every reset is active low, asserts asynchronously and is released through a synchronizer in each
domain that uses it. Data-path flops take the synchronized reset synchronously, so the clocks must
run while a reset is held. Each reset must be held for at least four cycles of the slowest clock
that it reaches.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``dfe_rst_nN``
     - 4 dfe_clk cycles (8.14 ns)
     - lane N's DFE input registers and both pointers of its input FIFO. The lane closes every
       open packet after its last complete PRB and drops each port until its next start of symbol.
   * - ``core_rst_n``
     - 4 apb_clk cycles (40 ns)
     - every core_clk flop of the lanes and the top, both pointers of every asynchronous FIFO, and
       the queue, so queued packets are lost. The output stage holds a waiting beat and ends an
       open frame with a ``tlast`` beat whose ``tkeep`` is zero.
   * - ``mac_rst_n``
     - 4 mac_clk cycles (10.24 ns)
     - the output stage and both pointers of the output FIFO. Frames under way are discarded and
       the framer restarts with the next packet.
   * - ``apb_rst_n``
     - 4 apb_clk cycles (40 ns)
     - the APB slave. An access in progress is abandoned, and the core side completes at most the
       one access that it had already started.

You can release the resets in any order. An asynchronous FIFO accepts no write until both of its
sides are out of reset. Start the first APB access at least three apb_clk cycles after both
``core_rst_n`` and ``apb_rst_n`` are released, because an earlier access to a core register can
end with PSLVERR. DFE words within 10 dfe_clk cycles of the release of a DFE or core reset may be
dropped, and each port then waits for its next start of symbol. The SRAMs have no reset, so
software writes every section-table row that an enabled port uses. ``test_mode`` bypasses the
reset synchronizers and must be 0 in functional operation.

The constraints bound the wire from every reset port to its synchronizers to one core_clk period
(``set_max_delay -ignore_clock_latency``) and drop hold on it. The scan shift mode holds every
reset released.

Power
-----

The block has one supply domain with ``VDD`` and ``VSS``. Its supply pins are 42 VDD and 42 VSS
straps on M9, 1.6 um wide at a pitch of 12.6 um, which run the height of the core (y = 2.151 to
234.369 um). Connect your grid to every strap, since the drops below were computed with a source
on each. The top routes signals on M2 to M7 and uses M8 and M9 for power over the whole core, so
route your own signals around the block.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - supply pins
   * - top
     - M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um) at 5.4 um, M7 straps
       (0.544 um) and an M8 and M9 mesh (1.6 um) at 12.6 um
     - M9
   * - lane
     - M1 and M2 rails, M5 straps (0.12 um) at 5.4 um
     - M5, joined from the top's M6 straps
   * - SRAMs
     - their own M4 supply bars
     - M4, joined from the top's M5 straps

The M6 straps leave tracks free for the east-west legs of the core_clk trunk. The static IR-drop
limit of 3% per rail is shared as 1% inside a lane and 2% at the top, with 6 mW taken for each
SRAM. Your own grid's drop comes on top of it.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - lane
     - 1%
     - 0.42%
     - 0.58%
     - whole sign-off run of lane ``route-6``
   * - top
     - 2%
     - 1.22%
     - 1.27%
     - whole sign-off run of top ``route-4`` with ``eco-3``
   * - both, added
     - 3%
     - 1.64% (11.47 mV)
     - 1.85% (12.93 mV)
     - ``scripts/targets/ir_split.py`` on the same pair

The same top run read 184.4 mW at TT on the testbench's workload, of which 164.2 mW is in the
views of the lanes and SRAMs.

Port budgets
------------

The functional constraints (``constraints/fhc_top.func.sdc``) split each port path between the
block and the SoC as below. The external delay is your share. The block keeps the period less
your share and the clock's setup uncertainty. Every minimum delay is 0 ps, so your inputs must
hold until the reference edge, and the block's outputs change no earlier than it.

.. list-table::
   :header-rows: 1

   * - ports
     - reference edge
     - external delay, max
     - left to the block
   * - ``dfeN_valid``, ``dfeN_data``, ``dfeN_port``, ``dfeN_sos``, ``dfeN_time`` (inputs)
     - ``dfe_clkN`` at the block's pin
     - 915 ps
     - 1,058.47 ps
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast`` (outputs)
     - mean mac_clk register arrival
     - 1,280 ps
     - 1,203.2 ps
   * - ``m_axis_tready`` (input)
     - mean mac_clk register arrival
     - 1,020 ps
     - 1,463.2 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata`` (inputs)
     - mean apb_clk register arrival
     - 4,000 ps
     - 5,700 ps
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (outputs)
     - mean apb_clk register arrival
     - 4,000 ps
     - 5,700 ps
   * - ``scan_in`` and ``scan_out`` on core_clk (bits 16N to 16N+14, and 64 to 74)
     - mean core_clk register arrival
     - 235 ps
     - 677.94 ps
   * - ``scan_in`` and ``scan_out`` bit 16N+15
     - ``dfe_clkN`` at the block's pin
     - 814 ps
     - 1,159.47 ps
   * - ``scan_in[75]`` and ``scan_out[75]``
     - mean mac_clk register arrival
     - 1,024 ps
     - 1,459.2 ps
   * - ``scan_in[76]`` and ``scan_out[76]``
     - mean apb_clk register arrival
     - 4,000 ps
     - 5,700 ps

Each DFE cluster sends its clock with its bus. Route each bus and its clock together, so that the
bus changes between 0 and 915 ps after the clock edge at the block's pins. The functional mode
holds ``scan_en`` and ``test_mode`` at 0, and its scan ports are timed at 40% of their chain's
period. The scan shift constraints (``constraints/fhc_top.shift.sdc``) hold ``scan_en``,
``test_mode`` and every reset at 1 and time every scan port at 4,000 ps each way from the same
reference, while the functional ports keep their budgets.

Every port was timed with a ``BUFx4_ASAP7_75t_R`` driver and a load of 5 fF, so drive each port at
least as strongly and load it no more. The crossings between clocks are bounded with
``set_max_delay -ignore_clock_latency`` to one core_clk period (one shift period in scan shift)
and have hold dropped. Carry these exceptions into your SDC as they are. Do not put the block's
clocks into ``set_clock_groups -asynchronous``, because that removes the bounds.

Views
-----

``make handoff`` writes the views of each level under ``build/handoff/<level>/``. It writes them
from the final database of each level, so the views and every figure that they carry come from
the runs named below. The lane's views are written too, since the top is built on them.

.. list-table::
   :header-rows: 1

   * - view
     - how it is made
     - run
   * - GDS
     - the flow's finish of the top, with the lane's GDS merged into it
     - top ``route-4`` with ``eco-3``, holding lane ``route-6``
   * - LEF abstract
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, with the supply pins
     - lane ``route-6`` and top ``route-4`` with ``eco-3``
   * - Liberty at SS, TT and FF
     - ``write_timing_model`` on the final database with its parasitics and propagated clocks,
       one corner per session, from the functional SDC without ``set_driving_cell``. The supply
       pins are taken out of the timing model.
     - as above
   * - Verilog netlist
     - the final netlist, with the lanes and SRAMs as instances
     - as above
   * - SPEF
     - extraction of the final database, one file per corner
     - as above
   * - SDC
     - one file per mode (functional and scan shift) that sources nothing, with each budget's
       reference written as a number for each corner and chosen by ``fhc_corner``
     - as above

The Liberty views are written without the port drivers because ``write_timing_model`` would
count a clock port's driving cell into every arc, which hides hold at the level above. Their
arcs count from the clock pins and include the block's own clock insertion. The hand-off
record lists each file with its size, and how the views were checked.

Estimates
---------

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram_256x64``, which have one typical view
only. The constraints derate their cell delays by 10% early and late at every corner, and the IR
and power analyses take 6 mW for each SRAM, which is an assumption. The following figures rest
on that model and are estimates:

- Setup and hold on every path to or from an SRAM, at SS and FF, in the top's sign-off run of
  ``route-4`` with ``eco-3`` and in the flat timing of the final pair.
- The top's IR drop (1.22% and 1.27%) and the sum of both levels (1.64% and 1.85%).
- The power of 184.4 mW at TT of the same top run.

The top's own sign-off times the lanes by their Liberty views. The flat timing of both levels
(Own target checks on the final databases, section Flat timing) times the lanes with their own
netlists and parasitics.

Open items
----------

The last whole sign-off run of each level ends ``SIGNOFF OPEN``. The lane's run on ``route-6``,
finished again from its route, passed 25 groups and left slack and electrical open. The top's
run on ``route-4`` with ``eco-3`` passed 28 groups and left only levels open, because the lane's
own run is open. Each open item has a row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - lane slack
     - setup -39.9 ps at SS on 14 endpoints of the pool read, hold -1.6 ps at FF on 3 scan hops in
       the pool (lane ``route-6``)
     - a pool-read select net of 13 loads crosses the pool, and its routed wire is slower than
       the estimate that the repair after global routing met
   * - lane electrical
     - slew over 0.32 ns on 46 pins at SS, 0.477 ns at worst (lane ``route-6``)
     - six pool-read select nets, whose routed resistance exceeds the repair's estimate
   * - top levels
     - lane run open (top ``route-4`` with ``eco-3``)
     - the lane in the top's GDS has not passed a whole run of its own
   * - flat timing
     - setup -96.8 ps at SS on 115 endpoints, hold -9.1 ps at FF on 14 (lane ``route-6`` in top
       ``route-4`` with ``eco-3``)
     - the functional budgets of the top's and the lane's scan ports add up in one path. The pool
       read misses as in the lane, and hold misses from a lane port register into a top scan
       output and on the pool's scan hops
   * - top core_clk insertion
     - 473.8 ps at SS and 383.4 ps at TT against 350 ps (same pair)
     - the top's registers are tied to the lanes' registers by the skew limit across the
       hierarchy
   * - lane core_clk skew
     - 175.3 ps at SS against 80 ps (same pair)
     - the lane's port registers sit on an early branch of the lane's tree
   * - skew across the hierarchy
     - 109.4 ps at SS against 100 ps (same pair)
     - the top's section-table answer registers against lane 3's answer row
   * - lane hold buffers
     - 9.58% of cell area against 8% (lane ``route-6``)
     - the split byte gates and 10 ps of hold margin after global routing
   * - lane utilization
     - 69.4% on the final database against 52% to 68% (lane ``route-6``)
     - the tree, repair and hold buffers added after placement, which measured 57.6%

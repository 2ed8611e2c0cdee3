Integration notes
=================

Ghaghara-FHC is one hard macro, ``fhc_top``, which you place once in the SoC between the four DFE
clusters, the MAC and the APB fabric. It contains four hardened copies of the lane partition
``fhc_lane`` and ten SRAMs, and the rest of its area is the top's own standard cells. The
interface description gives every port, register and frame format, and the specification gives
the function, clocking and floorplan. Both levels are signed off (``SIGNOFF PASS``), and the two
clock limits of the specification that the block still misses are listed at the end of this
note.

The final pair of databases was built by ``make signoff`` from a clean checkout of commit
``c3b80e3`` (release 1.1): the lane of ``route-11`` (finished from its detailed route) inside the
top of ``eco-6`` (the timing ECO on ``route-7``), whose GDS holds that lane. Each figure names its
run; "lane ``route-11`` in top ``eco-6``" is that pair, as that ``make signoff`` built it.

The fourth RTL change (commit ``548f2a9``) was laid out by ``make signoff`` on that commit with
the same floorplan, pin and clock-stage scripts, and its lane was given the slew ECO by flavor
(run record *make signoff*, "Run on commit 548f2a9" and "Lane slew fix on the run of
548f2a9"); both levels pass sign-off there. The figures of this note were not read again from
those databases: they stay release 1.1's, and the README gives the new run's timing and clock
figures.

Macro contents
--------------

The die is 530.388 x 236.520 um with a core margin of 2.16 um. The instances below are read from
the top's final database (top ``eco-6``).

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
8,077.8 um2 of standard cells after routing (whole sign-off run of top ``eco-6``), and a lane
holds 9,467.1 um2 (whole sign-off run of lane ``route-11``).

Pins
----

The top's final database (top ``eco-6``) holds 770 signal pins and 42 supply straps each of VDD
and VSS. Signal pins are on M5 on the north and south edges and on M4 on the east and west edges.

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

The pins of each group lie as follows (top ``eco-6``).

.. list-table::
   :header-rows: 1

   * - pins
     - position
   * - ``dfeN_`` (92), ``dfe_clkN`` and ``dfe_rst_nN`` (``dfe_clkN`` at x = 103.068 + 133.92N um)
     - north edge, straight above the lane's own pins, from x = 79.740 + 133.92N to
       103.836 + 133.92N um
   * - ``m_axis_``, ``mac_clk`` and ``mac_rst_n`` (``mac_clk`` at y = 41.580 um)
     - east edge, from y = 1.932 to 50.316 um
   * - ``apb_p*``, ``apb_clk`` and ``apb_rst_n`` (``apb_clk`` at y = 97.836 um)
     - west edge, from y = 74.316 to 98.316 um, except the unread ``apb_paddr[1:0]`` at
       y = 235.596 and 235.692 um
   * - ``core_clk``
     - south edge at x = 9.900 um, at the south-west corner
   * - ``core_rst_n``, ``scan_en`` and ``test_mode``
     - south edge at x = 9.996, 4.044 and 86.988 um
   * - ``scan_in`` and ``scan_out`` bits 16N to 16N+15
     - south edge under lane N
   * - ``scan_in`` and ``scan_out`` bits 64 to 76
     - south edge, from x = 114.156 to 466.188 um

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

core_clk enters at the south-west corner and reaches every register of the block through one tree.
A root buffer beside the pin drives a trunk of ``BUFx24`` buffers: two feed buffers along the south
strip, a centre buffer at the middle of the die at half the height of the queue SRAMs, and a west
and an east branch, each midway between the columns of two lanes. Each branch drives the column
nodes, which feed the top's register taps, and, for each of its two lanes, a ``BUFx12`` stub 5 um
below the lane's core_clk pin. That pin lies at the middle of the lane's south edge (x = 61.98 um
in the lane). The trunk nets route on M6 and M7 with twice the usual spacing. Wider trunk wires of
0.16 um could not be routed (Top clock tree, section Clock plan with the lane pin mid-south).
In the top, a large clock gate that stands more than 80 um from one of its cluster drivers is
placed at the centre of its drivers. Inside a lane, each PRB buffer of the pool is placed as one
group with one clock gate per RE slot, and the clock-tree stage splits every slot gate of more
than 16 registers into two gates of 16. The top's timing ECO moves a register that its cluster
driver reaches only by a wire around a macro to a nearer driver of the same gate (two registers
in top ``eco-6``).

The specification (section Clock arrival windows) gives every core_clk sink a window at SS, TT
and FF, counted from the block's core_clk pin, and the four clock limits that the windows serve.
The table sets them against the arrivals that ``scripts/targets/clock_tree.py --stage final``
read on the final pair, lane ``route-11`` in top ``eco-6`` (run record *make signoff*, "Run on
commit c3b80e3", section Own scripts, and the script's per-corner sessions in that run).
Arrival is the mean of the early and the late arrival at each clock pin.

.. list-table::
   :header-rows: 1

   * - sinks or figure
     - window at SS
     - at TT
     - at FF
     - limit
     - lane ``route-11`` in top ``eco-6``, at SS
     - at TT
     - at FF
   * - lane core_clk pins
     - 210 to 230 ps
     - 176 to 193 ps
     - 158 to 173 ps
     -
     - 232.0 to 242.1 ps
     - 191.4 to 200.8 ps
     - 170.6 to 179.6 ps
   * - lane port registers, from their lane's pin
     - at most 185 ps
     - at most 155 ps
     - at most 139 ps
     -
     - 194.3 to 223.1 ps
     - 161.6 to 187.6 ps
     - 144.9 to 169.8 ps
   * - lane registers
     - at most 580 ps
     - at most 487 ps
     - at most 435 ps
     - 590 ps
     - 410.8 to 483.4 ps
     - 336.3 to 404.5 ps
     - 298.1 to 364.7 ps
   * - top registers
     - 270 to 340 ps
     - 227 to 286 ps
     - 203 to 255 ps
     - 350 ps
     - 381.0 to 478.3 ps
     - 303.8 to 399.4 ps
     - 263.3 to 360.0 ps
   * - skew within a lane
     - 65 ps
     -
     -
     - 80 ps
     - 62.2 ps
     - 58.5 ps
     - 57.4 ps
   * - skew within the top
     - 70 ps
     -
     -
     - 80 ps
     - 97.3 ps
     - 95.6 ps
     - 96.7 ps
   * - skew across the hierarchy
     - 90 ps
     -
     -
     - 100 ps
     - 68.0 ps
     - 66.9 ps
     - 68.0 ps

On lane ``route-11`` in top ``eco-6``, the trunk reaches every lane pin 2 to 12 ps after its
window at SS, and the four pins lie within the 20 ps that the specification allows between them.
Each lane's tree then takes up to 56 ps longer than its window, so the lane's registers end later
than planned but stay well inside the 590 ps limit, and both skew limits that involve the lanes are
met. The clock-tree script reports the windows and does not judge them. The top's registers miss
their window and the 350 ps limit at every corner, and their own skew misses 80 ps (97.3 ps at
SS). The latest of them are the ``u_qmgr`` hold registers of lane 2. The clock pin of ``u_ctab1``
arrives 53.4 ps after the mean of the registers that drive it, where the plan has it about 40 ps
ahead; the hold repair of the flow and its ECO time it as built, and hold passes there. Both top
misses are open items.

The constraints set no limit on clock-path transition, so the clock-tree script does not read
slew. The whole sign-off runs of the final pair give a clock-pin slew of 51.6 ps at worst in the
top (``eco-6``) and 43.8 ps in the lane (``route-11``), both inside 60 ps, and 62.2 ps of skew
among the lane's core_clk registers in the lane's own run.

Reference points of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets on the mac_clk, apb_clk and core_clk ports count from the mean clock arrival at the
top's own registers of that clock. The table gives the means and ranges that the clock-tree
script's sessions read on sign-off's extraction of the final pair (lane ``route-11`` in top
``eco-6``), as the mean of the early and the late arrival at each clock pin. The hand-off SDC,
whose means ``scripts/handoff/reference_points.py`` measured with each corner in a session of its
own, holds the same means rounded to whole picoseconds (core_clk 403, 325 and 284 ps; mac_clk 128,
96 and 80 ps; apb_clk 77, 58 and 49 ps at SS, TT and FF).

.. list-table::
   :header-rows: 1

   * - clock
     - flip-flops
     - mean arrival at SS
     - at TT
     - at FF
     - arrival range at SS
   * - ``core_clk``
     - 10,446
     - 403.2 ps
     - 324.8 ps
     - 283.8 ps
     - 381.0 to 478.3 ps
   * - ``mac_clk``
     - 175
     - 127.6 ps
     - 95.8 ps
     - 79.7 ps
     - 65.0 to 143.0 ps
   * - ``apb_clk``
     - 88
     - 77.5 ps
     - 58.5 ps
     - 49.4 ps
     - 71.7 to 80.4 ps

To time your side of an interface, count its budget from the block's pin plus this mean, or
balance your registers on that interface to arrive that much after the block's clock pin. The
top's SDC counts from a named register within 1% of each corner's mean (core_clk and apb_clk) or
finds the reference with the sign-off installation's ``at_mean_arrival`` procedure (mac_clk).
The hand-off SDC carries the means of SS, TT and FF as whole picoseconds instead, and the Tcl
variable ``fhc_corner`` (``SS``, ``TT`` or ``FF``, ``SS`` when unset) picks the set. Set it before
you read the SDC for each corner.

The top has no dfe_clk register of its own, so the DFE budgets count from the ``dfe_clkN`` pin.
That pin is wired straight to lane N's ``dfe_clk`` pin 8.64 um below it, with no buffer between.
Counted from the top's ``dfe_clkN`` pin, the clock-tree script's sessions on the final pair put
the mean dfe_clk arrival at lane N's registers 146.8 to 147.9 ps after it at SS, 108.5 to 109.3
ps at TT and 88.9 to 89.4 ps at FF, and its registers 98.5 to 160.6 ps after it at SS (61.0 ps of
skew in each lane).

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
     - 23 VDD and 23 VSS straps on M5, joined from the top's M6 straps
   * - SRAMs
     - their own M4 supply bars
     - M4, joined from the top's M5 straps

The M6 straps leave tracks free for the east-west legs of the core_clk trunk. The static IR-drop
limit of 3% per rail is divided into 1% inside a lane and 2% at the top, with 6 mW taken for each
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
     - 0.39% (2.71 mV)
     - 0.40% (2.83 mV)
     - whole sign-off run of lane ``route-11``
   * - top
     - 2%
     - 1.10% (7.68 mV)
     - 1.14% (7.96 mV)
     - whole sign-off run of top ``eco-6``
   * - both, added
     - 3%
     - 1.49% (10.39 mV)
     - 1.54% (10.79 mV)
     - ``scripts/targets/ir_split.py`` on lane ``route-11`` in top ``eco-6``

The same top run read 176.2 mW at TT on the testbench's workload, of which
156.7 mW is in the views of the lanes and SRAMs. Each lane counts there with the 16.7 mW of its
own run (lane ``route-11``).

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
holds ``scan_en`` and ``test_mode`` at 0. It times the core_clk scan ports at 25% of the period,
so that together with the lanes' own budgets for their scan pins the two levels take one period,
and the other scan ports at 40% of their clock's period. The scan shift constraints
(``constraints/fhc_top.shift.sdc``) hold ``scan_en``, ``test_mode`` and every reset at 1 and time
every scan port at 4,000 ps each way from the same reference, while the functional ports keep
their budgets.

The chains behind the scan ports hold 938 or 939 flops on the core_clk bits of each lane, 828 on
its dfe_clk bit, 948 or 949 on bits 64 to 74, 163 on bit 75 and 82 on bit 76, 70,275 flops in
all. Every chain shifted in the scan shift simulation of the final pair
(``scripts/scan_sim/scan_sim.py`` on lane ``route-11`` and top ``eco-6``), which gave these
lengths, with 16 chains and 14,900 flops in the lane alone.

Every port was timed with a ``BUFx4_ASAP7_75t_R`` driver and a load of 5 fF, so drive each port at
least as strongly and load it no more. The crossings between clocks are bounded with
``set_max_delay -ignore_clock_latency`` to one core_clk period (one shift period in scan shift)
and have hold dropped. Carry these exceptions into your SDC as they are. Do not put the block's
clocks into ``set_clock_groups -asynchronous``, because that removes the bounds.

Views
-----

``make handoff`` writes the views of each level under ``build/handoff/<level>/`` from the final
database of each level, so the views and every figure that they carry come from lane ``route-11``
and top ``eco-6``. The lane's views are written too, since the top is built on them.

.. list-table::
   :header-rows: 1

   * - view
     - how it is made
     - run
   * - GDS
     - the flow's finish of the top, with the lane's GDS merged into it
     - top ``eco-6``, holding lane ``route-11``
   * - LEF abstract
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, with the supply pins
       and obstructions on M1 to M9 (top) and M1 to M5 (lane)
     - lane ``route-11`` and top ``eco-6``
   * - Liberty at SS, TT and FF
     - ``write_timing_model`` on the final database with its parasitics and propagated clocks,
       one corner per session, from the functional SDC without ``set_driving_cell``. The supply
       pins are taken out of the timing model.
     - as above
   * - Verilog netlist
     - the final netlist, with the lanes and SRAMs as instances, with and without supply pins
     - as above
   * - SPEF
     - extraction of the final database, one file per corner
     - as above
   * - SDC
     - one file per mode (functional and scan shift) that sources nothing, with each budget's
       reference written as a number for each corner and chosen by ``fhc_corner``
     - as above
   * - hold-buffer report
     - ``scripts/targets/hold_buffers.py``, which traces each hold buffer of the final database
       to the stage that first holds it. The lane holds 1,442 hold buffers (147.2 um2, 1.55% of
       its cell area, all ``HB4xp67``) against 8%, and the top 2,652 (193.5 um2, 2.40%, 2,647
       ``BUFx2`` and 5 ``HB4xp67``) against 10%.
     - as above

The Liberty views are written without the port drivers because ``write_timing_model`` would
count a clock port's driving cell into every arc, which hides hold at the level above. Their
arcs count from the clock pins and include the block's own clock insertion. On the final pair
``make handoff`` wrote every view, the hold-buffer report traced every hold buffer of both levels
to its stage, and ``scripts/handoff/check_views.py`` passed on all 26 views (run record *make
signoff*, "Run on commit c3b80e3", section Own scripts). The top's LEF and Liberty have not yet been read by any tool above the top.

Estimates
---------

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram_256x64``, which have one typical view
only. The constraints derate their cell delays by 10% early and late at every corner, and the IR
and power analyses take 6 mW for each SRAM, which is an assumption. The following figures rest
on that model and are estimates:

- Setup and hold on every path to or from an SRAM, at SS, TT and FF, in the top's whole sign-off
  run of ``eco-6`` and in the flat timing of lane ``route-11`` in top ``eco-6``.
- The top's IR drop and the sum of both levels in the section on power.
- The power of the top's run of ``eco-6`` in the same section.

The top's own sign-off times the lanes by their Liberty views. The flat timing of both levels
(``scripts/targets/flat_timing.py --handoff``) times the lanes with their own netlists and
parasitics from the hand-off views, and the top with its stand-alone SDC at each corner's
reference points.

Open items
----------

Both levels' whole sign-off runs within ``make signoff`` on commit ``c3b80e3`` end ``SIGNOFF
PASS``: the lane (``route-11``) with 27 groups passed, the top (``eco-6``) with 29, its levels
check among them. Repeated with the release bars from a checkout beside the locked limits, they
passed with 28 and 30 groups, the lock check among them. The flat timing of both levels passes
at SS and FF in both modes and in shift at TT (setup +10.0 ps at SS, hold +6.8 ps at FF). Two
limits of the specification that the project's own clock-tree script checks are still missed;
each has a row in ``signoff/pending``, named in the first column.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``clock-top-insertion``
     - top registers 381.0 to 478.3 ps at SS (399.4 ps at TT, 360.0 ps at FF) against 350 ps in
       the core_clk tree table (``clock_tree.py`` on lane ``route-11`` in top ``eco-6``)
     - The corner-fed trunk reaches the lane pins at 232 to 242 ps, and the top's own tree,
       balanced to its latest group, adds 140 to 235 ps below it. Two trunk designs were tried
       (``cts-9`` to ``cts-12``), and wide trunk wires stopped the global router (``grt-16``).
       The best figure is 474.5 ps (top ``eco-4`` on ``route-6``).
       The lanes' port registers lie at about 426 to 465 ps at SS, so the 100 ps crossing-skew
       limit keeps their top partners at 365 ps or later: the 350 ps limit needs an earlier lane
       tree or trunk first.
   * - ``clock-top-skew``
     - skew within the top of 97.3 ps at SS, 95.6 ps at TT and 96.7 ps at FF against 80 ps in
       the core_clk tree table (same run)
     - The latest registers are behind the ``u_qmgr`` hold gates of lane 2. Register groups are
       balanced towards the latest group by delay chains, larger clock gates and new trunk
       designs were tried (``cts-9`` to ``cts-12``), and six far clock gates were moved to their
       drivers' centre (``cts-13``: 145.0 to 115.0 ps). The best figure is 93.8 ps (top
       ``eco-4`` on ``route-6``).

Both misses make the top's core_clk registers later than the plan, by up to 128 ps at SS. The
block's timing counts the built tree: the hand-off SDC's reference points and Liberty arcs are
measured on it, and the crossing skew to the lanes (68.0 ps at SS) is inside its limit.

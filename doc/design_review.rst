Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part in it and worked
concrete cases through it. The later change to the clock plan and to the pool's read was reviewed
the same way before it was built. Every case below held against the plan as it then stood. The
specification carries each fix, and the last column names the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - PRB energies that straddle a width threshold give widths 7, 8, 7, 8, so each PRB opens a
       run and a packet closes after four PRBs with four section headers: 24 bits per RE against
       a budget of 17.0. A rate-loop step also opens a run in every port.
     - serious
     - Width selector with hysteresis. A port takes a new offset only at its next packet start.
       The rate loop counts 6 bytes per run and the last-beat padding. Mean width near 7.5.
     - lane bench ``test=threshold``; top bench ``test=workload`` (``axis_gbps``)
   * - R2
     - Eight ports interleaved word by word finish PRB 272 together, and ports 3 to 7 pack their
       last PRB after the next symbol has started, under the next symbol's time and section.
     - serious
     - Two section entries per port selected by symbol parity. Each staged PRB carries its parity,
       and an entry is released when its symbol's last PRB leaves the packer.
     - lane bench ``test=interleave``; top bench ``test=ordinary`` and the short-symbol storm of
       ``test=widths``
   * - R3
     - After a core reset the first symbol, and after a gap a later one, is framed from a stale
       or unread section-table row.
     - serious
     - Demand read of the row at every start of symbol with a bounded answer time, covered by a
       fixed delay ahead of masking. No prefetch.
     - lane bench ``test=first_symbol``; top bench ``test=first_symbol``
   * - R4
     - 31 ports at width 7 and one at width 12: the wide port's packets wait for their turn, and
       its fixed 64-entry queue overflows with no backpressure.
     - serious
     - Lane N's ports share the pages of ``u_qram(2N)`` and ``u_qram(2N+1)`` through a free list,
       and packets are framed in commit order within a lane.
     - top bench ``test=widths`` and ``test=overflow``
   * - R5
     - A DFE, core or mac reset alone leaves one FIFO pointer stale, so stale words are read or a
       packet is sent without its headers.
     - serious
     - A reset on either side resets both pointers through a synchronizer, no write is accepted
       until both sides are out of reset, a lane drops each port until its next start of symbol,
       and the framer restarts at a packet boundary.
     - lane bench ``test=reset_core``, ``test=reset_dfe`` and ``test=reset_both``; top bench ``test=reset_core``, ``test=reset_dfe_mac`` and ``test=reset_min``
   * - R6
     - ``LANE_PORTS = 10`` accepts ports that have no queue pages, table rows or eAxC IDs, and its
       extra buffers serve nothing.
     - serious
     - Build at 8. Count the lane at 6, 8 and 10 at the first synthesis.
     - first synthesis counts in the specification's size section
   * - R7
     - A top flop at 300 ps drives a lane flop at 455 ps, 155 ps of skew against 100 ps.
     - serious
     - Arrival windows per role (lane pins 250 to 280 ps, lane port registers at most 420 ps, top
       flops on lane paths 330 to 350 ps), and both skews defined.
     - the project's insertion and skew script on flat timing at SS, TT and FF; hold-buffer report
   * - R8
     - An 80 x 78 um lane at 58% cannot hold its flops and logic.
     - serious
     - Lane about 88 x 88 um and outline about 395 x 200 um, corrected from the first synthesis.
     - first synthesis area; the floorplan check script
   * - R9
     - The descriptor has no section ID, and rereading the table at framing time can return the
       next slot's ID.
     - minor
     - The descriptor carries the 12-bit section ID.
     - top bench frame checks of every sectionId (``test=ordinary``)
   * - R10
     - 72-bit FIFO entries cannot carry a word with its sideband (91 bits).
     - minor
     - 91-bit FIFO entries.
     - top bench frame checks of frameId, subframeId, slotId and symbolId (``test=ordinary``)
   * - R11
     - M7 is vertical and M8 is kept for power, so the clock trunk's east-west leg cannot use M7.
     - minor
     - East-west legs on M6 in tracks kept between the straps, north-south legs on M7.
     - clock-tree stage of the top flow and its layout picture
   * - R12
     - The SRAMs' 50 ps hold at FF, derated by 10%, needs a hold buffer on each of 1,252 inputs.
     - minor
     - SRAM clock pins about 40 ps ahead of the registers that drive them.
     - top hold-buffer report and hold at FF in both modes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - All 32 ports in step: the packets of PRBs 256 to 272 and the next symbol's first packets
       take all 32 pages of 16 entries of a lane within 0.36 us, and the plan did not say what is
       dropped when no page is left, so a descriptor could commit a damaged packet.
     - serious
     - Pages of 8 entries, at most four per packet. With no free page the whole packet is dropped,
       its pages return at once, its later words and descriptor are ignored, and ``QDROP`` counts
       it.
     - top bench ``test=overflow``
   * - S2
     - A core reset alone while a beat waits with ``m_axis_tready`` low drops ``m_axis_tvalid``
       before the handshake and leaves the cut frame without ``tlast``, so the MAC joins it to the
       next frame.
     - serious
     - The mac_clk output stage is outside the core reset. It holds the waiting beat until it is
       accepted, and ends an open frame with a ``tlast`` beat whose ``tkeep`` is zero.
     - top bench ``test=reset_core``
   * - S3
     - A DFE reset alone in mid-symbol lets the new symbol's PRBs join the open packet under the
       old time, and the partial PRB buffer and the old section entry are never freed.
     - serious
     - A close marker, made on a DFE reset, an early start of symbol or a cleared ``ENABLE``, frees
       the partial buffer, closes the packet after its last complete PRB and releases the entry.
     - lane bench ``test=first_symbol`` and ``test=reset_dfe``; top bench ``test=reset_dfe_mac``
   * - S4
     - A section-table row needs two 32-bit APB writes, and a start of symbol between them uses
       the new section with the old RE mask.
     - serious
     - ``TABLE_LO`` loads a holding register, and ``TABLE_HI`` writes the whole row in one SRAM
       cycle.
     - top bench ``test=first_symbol``

Review of the clock plan and the pool read
------------------------------------------

The change gave every clock sink a window at SS, TT and FF, derived the lane's port budgets from
those windows, and reorganised the pool so that each PRB buffer has its own read multiplexer
and one clock gate per RE slot. The review worked the budgets through at each corner and the
pool read cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The lane's output budget of 540 ps left the data 401 ps after the pin, but the lane needs
       395 ps before OCV and the setup uncertainty, 443 ps with both, so its own check fails by
       up to 42 ps at SS, and the two levels together take 963 ps of a 941 ps period.
     - serious
     - Output budget 495 ps, derived with the late derate and the setup uncertainty; every
       budget's derivation states both.
     - the lane's sign-off (port budgets and setup at SS) and the flat-timing script
   * - C2
     - The TT and FF windows scaled the SS window by 0.83 and 0.74, while the insertions they
       come from give 0.836 and 0.754, so the FF windows were 3 to 6 ps low and the scan output's
       hold budget used part of the hold uncertainty.
     - minor
     - Ratios 0.84 and 0.75, the FF reference 56 to 72 ps after the lane pin, scan output
       minimum -75 ps.
     - the clock-tree script's windows at TT and FF
   * - C3
     - The scan ports' budgets (550, 370, 4,170 and 3,990 ps) did not follow from their stated
       derivations (531, 361, 4,155 and 3,985 ps).
     - minor
     - The derived values are used in the lane's SDC and in the sign-off port entries.
     - the lane's sign-off (port budgets) and the flat-timing script
   * - C4
     - A trunk that is 60 ps faster moves pins from 266 to 298 ps to 206 to 238 ps, a 32 ps spread
       that takes 8 ps of the 10 ps margin on skew across the hierarchy.
     - minor
     - The trunk is balanced to put the four lane pins within 20 ps, and the clock-tree script
       reports the spread against the window.
     - the clock-tree script's lane-pin window
   * - C5
     - The architecture section, the size table and the RTL-freeze note still described the
       byte-gated pool, and the floorplan's cell area came from the old netlist.
     - minor
     - The pool's description, the architecture section and the RTL-freeze note describe the slot
       gates and the per-buffer select. The size table and the floorplan's cell area follow the
       next synthesis of the lane.
     - the lane's synthesis and the floorplan script
   * - C6
     - With insertion read on late arrival, the top window's end of 340 ps becomes 357 ps with the
       5% derate, over the 350 ps limit.
     - minor
     - Insertion and skew are judged on the mean of early and late arrival, as the specification
       now states.
     - the clock-tree script
   * - C7
     - The SRAM clock window was unbounded: a queue SRAM 40 ps ahead of registers at 270 ps
       lies 110 ps before the hold registers that drive its data.
     - minor
     - Queue SRAM clock pins at 285 to 300 ps, 40 ps ahead of the hold registers at 325 to
       340 ps, with a row in the margin table.
     - the clock-tree script's SRAM table
   * - C8
     - One minimum input delay for every corner, derived at FF, asks at SS for about 18 ps more
       hold delay on each lane input bit than SS alone would.
     - minor
     - None. One SDC serves the flow's repair, in which both corners are loaded at once, and the
       cost is small against the lane's hold-buffer budget.
     - the hold-buffer report of the cell-budget script

Review of the fourth clock attempt
----------------------------------

The change derived the least arrival that the kit allows, set the windows from it, and described
the binary tree of the fourth attempt at the top's insertion and skew limits. One reviewer, given
only the requirements and the changed clocking section, worked it through. The tree was judged at
its clock-tree stage and was not routed (the top's clock-tree record), so the last column names
the run or script that reads each case. Faults that the reviewer graded high are serious here, the
others minor.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The lane's port registers were bounded at 425 ps, while their top partners start at
       325 ps: 425 - 325 = 100 ps, the limit itself with none of the 10 ps margin.
     - minor
     - The window is pin plus at most 185 ps, so at most 415 ps.
     - window table of ``scripts/targets/clock_tree.py``
   * - K2
     - With the lane's tree unchanged, its port registers come 194 to 223 ps after the pin, so
       pins at 210 to 230 ps put them at up to 453 ps, 128 ps after a top partner at 325 ps. A
       skew of 90 ps needs the pins at 192 ps, at their floor.
     - serious
     - None in this attempt: the lane's tree was not changed. It needs a faster tree or a branch
       of its own for the port registers; the pending rows say so. Release 1.1 meets the limit
       across the hierarchy (68.0 ps at SS) with its partners late.
     - cross skew of ``scripts/targets/clock_tree.py``; ``cts-27`` (133.1 ps on the clock-tree
       stage's estimate, 105.1 ps with the lane's ``tree-11``)
   * - K3
     - The windows use the mean of early and late arrival, while a skew check with 5% OCV and no
       common path gives 1.05 x 415 - 0.95 x 325 = 127 ps across the hierarchy.
     - serious
     - None. The specification's insertion and skew limits are judged on the mean arrival, in
       which the derates cancel. Sign-off's own port-budget and port-register checks run with the
       derates and pass on release 1.1.
     - ``scripts/targets/clock_tree.py``; sign-off's timing items
   * - K4
     - The windows did not say whether they hold on the placement estimate or on the routed
       extraction, which differ by about 40 ps at the lane pins.
     - serious
     - The windows are sign-off figures. A tree is judged at its clock-tree stage on the
       clock-tree script's estimate, less the differences measured on release 1.1 (the
       specification's windows section).
     - ``make top-cts-binary``; the judgement table of the top's clock-tree record
   * - K5
     - Groups more than 40 ps before the latest got delay cells, with no target: a partner group
       at 301 ps stays 114 ps before a lane port register at 415 ps.
     - serious
     - The balancing takes groups that hold a lane partner to 10 ps below the latest group and the
       others to 40 ps below it (``flow/fhc_top/post_cts.tcl``).
     - window row "top flops on lane paths" of ``cts-27``
   * - K6
     - The floor behind a tap and a gate (304 ps) implies 555 um of trunk, the others 595 um.
     - minor
     - None: the tap and gate reach 60 um of the distance themselves. The specification now says
       so.
     - ``make clock-floor``
   * - K7
     - The distances assume the port at the corner: the far lane pin would be 570 um away and the
       farthest top register up to 624 um.
     - minor
     - The specification gives the port's position (9.9 um from the west edge) and the farthest
       register's (x 510 um, y 101 um).
     - ``make clock-floor``
   * - K8
     - The floor's cells (BUFx16f leaf of 8 registers, ICGx5) are not the tree's (BUFx12f leaves
       of 24, ICGx2 up to 12 registers, BUFx24 nodes).
     - minor
     - None: the floor takes the fastest cells on purpose. The record lists the tree's cells with
       their arrivals.
     - the top's clock-tree record
   * - K9
     - The lane pins' tree had no repeaters: 365 um of M6 from the port to its middle node gives
       about 139 ps of wire delay alone.
     - minor
     - Its legs are repeated like the trunk's, by BUFx12f about every 160 um
       (``flow/fhc_top/binary_tree.tcl``).
     - ``cts-27``
   * - K10
     - The SRAM clock pins had no window.
     - minor
     - None: the windows table keeps its queue and section-table SRAM rows, which the reviewed
       section left out.
     - SRAM table of ``scripts/targets/clock_tree.py``
   * - K11
     - Scan chain ends across the lane boundary are not port registers, so a lane's first chain
       register could lie anywhere in the lane's window.
     - minor
     - None: the limits are the functional mode's, in which the chains do not shift. Hold across
       the boundary in scan shift is timed by the flat timing at SS, TT and FF.
     - ``scripts/targets/flat_timing.py`` (shift hold +16.4 ps at TT on release 1.1)
   * - K12
     - The lane's skew window of 65 ps keeps 15 ps of margin against "10 ps on each limit".
     - minor
     - The specification says at least 10 ps.
     - none needed
   * - K13
     - The reviewed section gave no TT or FF windows.
     - minor
     - None: the windows table has TT and FF columns, and the clock-tree script judges all three
       corners.
     - ``scripts/targets/clock_tree.py``

Cases of the fifth clock attempt
--------------------------------

The fifth attempt at the top's insertion and skew limits changed the clock plan in six places.
Each row gives the case that the change meets or opens, what the flow does about it, and the run
or script that reads it (the top's and the lane's clock-tree records).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - K2 again: with the top's registers 111 ps sooner and the lanes' port registers about
       200 ps after their pins, the skew across the hierarchy reached 133.1 ps on ``cts-27``.
     - serious
     - The lane's hubs stand half-way to its pin in the lane's flow, and the lane pins hang on a
       line of their own near their floor.
     - cross skew of ``scripts/targets/clock_tree.py`` on the routed layout; lane ``route-12``'s
       sign-off
   * - F2
     - The estimator counts the net from a stub to a lane's pin as a signal net and gives it the
       platform's signal wire, 23 ps too slow at the far pin; balancing on it sets the stubs'
       points for an error.
     - minor
     - The balancing rounds read the pins with signal wires on M6 and restore the platform's
       settings afterwards (``flow/fhc_top/post_cts.tcl``).
     - ``cts-32`` (pins 203.8 to 204.7 ps); the lane-pin window of the clock-tree script
   * - F3
     - K5's fix held partner groups 10 ps below the latest, and one BUFx4 (about 30 ps, not 20)
       made such a group the latest.
     - minor
     - Partner groups share the others' 40 ps window; the lane side of the crossing comes sooner.
     - ``cts-31``; cross skew of the clock-tree script
   * - F4
     - The stubs' points are set on the placement estimate with single-width wires, while the line
       is routed 0.16 um wide: the pins can spread on the routed layout (173.4 to 194.0 ps on the
       global route's estimate of ``grt-21``).
     - minor
     - None in the flow: the clock-tree script reports the pins against their window and the
       skew across the hierarchy on sign-off's extraction.
     - lane-pin window of ``scripts/targets/clock_tree.py``
   * - F5
     - Wide trunk wires stopped the global router with GRT-0228 on release 1.1's trunk.
     - serious
     - The rule (0.16 um, 0.096 um spacing on M6 and M7) is assigned to the binary tree's 27 trunk
       and line nets only; a stop of the global router stops the flow.
     - ``grt-21``; the top's global route in ``make signoff``
   * - F6
     - A clock ECO after routing changes clock nets whose routes the timing ECO then routes again;
       a resized driver also loads its tap and can move its neighbours.
     - minor
     - The clock ECO reads every group again after each pass on the extracted wires, prints each
       edit with its group's arrivals before and after, and runs inside the ECO, whose detailed
       route covers every changed net.
     - the ECO's log; the clock-tree script on sign-off's extraction

Correction from verification
----------------------------

The first review held that the pool of ``2*LANE_PORTS+2`` PRB buffers covers the worst backlog. The
lane testbench found traffic that it does not cover, and the specification now gives the rule.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Every port ends every symbol early after two PRBs on a busy DFE bus. Each 96 words bring
       16 PRBs and 8 close markers, 216 compressor cycles in 207.5 core cycles, so the backlog
       grows and PRBs are dropped after about eight symbols.
     - minor
     - No change to the lane, because a larger pool only delays the loss while the backlog grows,
       after which the section entries refuse starts of symbol. The specification gives the rule
       (at most ``LANE_PORTS + n/24`` close markers in ``n`` dfe_clk cycles) and the drop, which
       leaves the PRB out of ``PRBS`` and out of its packet.
     - lane bench ``test=interleave`` (four-PRB symbols with no drop, two-PRB symbols with drops
       checked against ``PRBS``) and ``test=saturate`` (pool run dry at 983.04 MHz)

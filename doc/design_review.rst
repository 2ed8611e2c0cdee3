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

Ghaghara-FHC specification
==========================

Ghaghara-FHC compresses the uplink fronthaul of an O-RAN radio unit. Four lane partitions
(``fhc_lane``, instances ``u_lane0`` to ``u_lane3``) take frequency-domain samples from four DFE
clusters, mute and compress each PRB with block floating point, and pass packed 64-bit words to the
top (``fhc_top``). The top queues the compressed sections in eight SRAMs, frames them as eCPRI
U-plane packets, and sends them on a 128-bit AXI4-Stream at 50 Gb/s. A rate loop reads the queue
backlog and lowers every lane's compressed width when the output cannot keep up. The block is
built in ASAP7 at 1.0625 GHz with about 226,000 cells and ten SRAMs.

The ports, registers and the buses between the levels are given in the interface description.
This document gives the function, the architecture, the clocking and the
floorplan, and derives the sizes and margins.

Data rates
----------

The carrier has 273 PRBs (3,276 REs) in each symbol and 28,000 symbols a second, so each antenna
port delivers 91.728 M RE/s. A lane serves eight ports (``LANE_PORTS = 8``) and carries
733.8 M RE/s, which is 69.1% of one RE per core cycle at 1.0625 GHz. The DFE bus runs at
491.52 MHz with two REs in each word, so its peak is 983.04 M RE/s, or 92.5% of the lane.

Uncompressed, the 32 ports carry 93.9 Gb/s. The output is 128 bits at 390.625 MHz, exactly
50.0 Gb/s, so the stream can spend 17.0 bits on each RE with all headers included. A PRB at
iqWidth ``w`` takes ``1 + 3w`` bytes (the udCompParam byte and 24 values of ``w`` bits). A
port-symbol sent as 16-PRB packets with one width run each takes 411 beats at iqWidth 7 and 462 at
iqWidth 8, against 436 beats available, so the rate loop holds the mean iqWidth near 7.5.

Function of a lane
------------------

Input and staging
~~~~~~~~~~~~~~~~~

Each valid DFE word carries two REs of one port (``dfe_port``). The port's RE counter restarts at 0
with ``dfe_sos``, so the word that carries ``dfe_sos`` holds REs 0 and 1 of a new symbol, and its
``dfe_time`` is the symbol's time. RE ``n`` of a symbol is RE ``n mod 12`` of PRB ``n / 12``. REs
past PRB 272 are discarded.

A port's REs are dropped, word by word, in these cases:

- the port is disabled (``ENABLE`` is 0), or ``dfe_port`` is ``LANE_PORTS`` or more (counted in
  ``BADPORT``);
- the port has not seen a start of symbol since it was enabled, since a core reset, or since a DFE
  reset of its lane;
- the port's start of symbol found no free section entry (counted in ``SOS_OVERRUN``), until its
  next start of symbol. Such a start of symbol still closes the port's previous section, as an
  early start of symbol does;
- the PRB lies outside its section (PRBs ``startPrb`` to ``startPrb + numPrb - 1``; ``numPrb`` 0
  sends nothing).

Every start of symbol of an enabled port reads the port's section-table row ``{port, symbol}``
(``symbol`` is ``dfe_time[3:0]``) into one of the port's two section entries, chosen by the port's
symbol parity, a bit that toggles at each accepted start of symbol. A start of symbol that finds
no free section entry makes no section read and leaves the parity as it is. The entry also keeps
the symbol's time. The read is made on demand, and the REs wait in a fixed delay of 8 core cycles
before masking, which is longer than the table's answer time (see the interface description), so
the lane never stalls and the first symbol after a reset, an enable or a gap is handled like any
other. An entry is released when the last PRB of its symbol leaves the packer, or when the close
marker of its symbol does (below). A section with ``numPrb`` 0 or ``startPrb`` above 272 releases
its entry at its own start of symbol.

The pool holds ``2*LANE_PORTS+2`` PRB buffers. A port takes a buffer at RE 0 of a PRB, and the
compressor frees it once it has read the PRB. The compressor spends 12 core cycles on a PRB and 3
on a close marker (see Packing and packets), and after a run of markers it waits a few more cycles
for the next PRB's width. A PRB takes 6 DFE words, or 12.97 core cycles at the specified clocks,
so the compressor gains 0.16 core cycles on every word of a busy bus. Traffic without close markers
therefore never holds more than ``2*LANE_PORTS`` buffers: one being filled for each port, and one
completed PRB for each port when all ports complete PRBs in the same few words. Close markers are
paid for from the two other buffers and from the time gained on later words:

- The pool never runs out while every stretch of ``n`` dfe_clk cycles on the lane's bus causes at
  most ``LANE_PORTS + n/24`` close markers. Every port can then end every symbol early after four
  PRBs.
- Beyond this the backlog can grow without bound. If every port ends its symbols early after two
  PRBs on a busy bus, 96 words bring 216 cycles of work in 207.5 core cycles, and PRBs are dropped
  after about eight symbols.

If no buffer is free when a PRB starts, that PRB is dropped. It is not counted in ``PRBS``, it
leaves the port's level ``L`` unchanged, and the packet rule on consecutive PRBs below keeps every
packet's PRB numbering true. The rule holds for core_clk at 1.0625 GHz. With core_clk at twice the DFE clock (983.04 MHz), the compressor gains
nothing on a busy bus, and steady close markers empty the pool.

Muting and energy
~~~~~~~~~~~~~~~~~

For each RE the lane computes ``e = I*I + Q*Q`` (unsigned, 32 bits). The RE is muted, which sets I
and Q to zero, when ``e`` is below the port's ``NOISE_FLOOR``, or when its bit of the section's
``reMask`` is 0. Bit ``11 - k`` of ``reMask`` belongs to RE ``k`` of the PRB, as in O-RAN.

The PRB's energy ``E`` is the sum of ``e`` over its twelve REs after muting (35 bits). Its peak
``m`` is the largest of ``x >= 0 ? x : ~x`` over its 24 values after muting (15 bits), so that
-32768 counts as 32767.

Width selection
~~~~~~~~~~~~~~~

Each port keeps a level ``L`` (0 to 15, reset 0, since ``h`` is at most 31). For each PRB of the port, in order:

1. ``h = max(0, msb(E) - msb(F) - 3)``, with ``F = max(NOISE_FLOOR, 1)``, ``msb(x)`` the position of
   the highest set bit, and ``h = 0`` when ``E = 0``.
2. If ``|h - 2L| >= 3``, ``L`` becomes ``h >> 1``. Otherwise ``L`` is kept. This is the hysteresis:
   the width moves only when the PRB's energy is at least 1.5 steps of 6 dB away from the level's
   centre.
3. ``iqWidth = max(1, min(GRANT, L + 2) - offset)``, where ``GRANT`` is the port's link-budget grant
   (1 to 16; 0 and values above 16 act as 16) and ``offset`` is the port's latched rate-loop offset.

The port latches ``rl_offset`` only when a PRB starts a new packet (below). The width of that PRB
is then computed with the new offset.

Block floating point
~~~~~~~~~~~~~~~~~~~~

For a PRB with peak ``m`` and width ``w``, the exponent is ``x = max(0, bitlen(m) + 1 - w)``, where
``bitlen(m)`` is the number of bits of ``m`` (0 for ``m = 0``). It fits in 4 bits. Each value ``v``
becomes ``(v + 2^(x-1)) >> x`` (arithmetic shift, round half up; no rounding term when ``x = 0``),
saturated to ``[-2^(w-1), 2^(w-1) - 1]``.

Packing and packets
~~~~~~~~~~~~~~~~~~~

A port's compressed data is one byte stream for each packet. Each PRB adds its udCompParam byte
(``{4'b0, x}``) and then I0, Q0, I1, Q1 up to Q11, each ``w`` bits, most significant bit first. A
PRB therefore takes exactly ``1 + 3w`` bytes.

A packet holds PRBs of one port and one symbol, in one to four width runs (a run is a stretch of
PRBs of one width). For each PRB of a port, in order:

1. The PRB starts a new packet if the port has no open packet, if it belongs to another symbol or
   does not directly follow the open packet's last PRB, or if its width (computed with the current offset) differs from the
   open packet's last run and the packet already has four runs. In the last two cases the open
   packet is closed first, without this PRB.
2. At a new packet the port latches ``rl_offset`` and the PRB's width is recomputed with it.
3. After the PRB is added, the packet closes if it holds 16 PRBs, if its payload plus one more PRB
   at iqWidth 16 (49 bytes) would exceed 31 queue entries (496 bytes), or if the PRB is the last
   of its section (PRB ``min(startPrb + numPrb, 273) - 1``).

A close marker also closes the port's open packet. The lane makes one for a port when a start of
symbol arrives while the port's previous section has not reached its last PRB (an early start of
symbol), when the port's ``ENABLE`` is cleared, and for every port when its DFE side is reset. The marker frees the port's partly filled
PRB buffer, travels behind the port's completed PRBs, closes the open packet after its last
complete PRB, and releases the section entry. The new symbol's PRBs are packed only after it. A
marker that finds no open packet only releases the entry. A section whose last PRB is dropped for
want of a buffer is closed by a marker too.

When a packet closes, the packer sends the rest of its stream, padded with zero bytes to a 64-bit
word, and then the packet's descriptor as two words (see the interface description). The
descriptor carries the port, the symbol's time, the section ID, the first PRB, the payload length
in bytes, and the width and PRB count of each run.

Function of the top
-------------------

Queue
~~~~~

Lane ``N`` owns the SRAMs ``u_qram(2N)`` and ``u_qram(2N+1)``, which hold 512 entries of 128 bits
in 64 pages of 8 entries. A free bitmap holds the pages that no packet uses. The first entry of a
packet's first page is reserved for its descriptor, and its payload follows from the second entry.
A packet takes at most four pages (one descriptor and 31 payload entries). Each port has a 64-bit
hold register that joins two lane words into one entry.

A port asks for a page when its packet starts and when its next entry crosses into a new page. If
no page is free, the whole packet is dropped: its pages are freed at once, the rest of its words
and its descriptor are ignored, and ``QDROP`` of the lane counts it. The descriptor word 0 writes
the half-filled hold register, if any. Descriptor word 1 completes the descriptor, which is written
into the reserved entry together with the packet's page list, and the packet joins the lane's
commit queue. A packet becomes visible to the framer only then. A descriptor word 1 without word 0,
or a 32nd payload entry, also drops the packet and counts in ``QDROP``, and descriptor words for a
port with no open packet are ignored.

Framer
~~~~~~

The framer takes committed packets in commit order within a lane, one packet at a time, and serves
the lanes by deficit round robin. Each turn gives a lane 32 entries of credit, and the lane keeps
its turn while it has credit left and packets queued. Each packet takes its entry count from the
credit when its descriptor is read, and a debt carries over to the lane's next turn, so the lanes
share the output by beats rather than by packets. Each packet becomes one AXI4-Stream frame: the eCPRI common header (8 bytes),
the U-plane application header (4 bytes), and for each width run a section header of 6 bytes
followed by the run's PRBs. The frame starts on a new beat and its last beat has ``tlast``, with
``tkeep`` marking the valid bytes. The pages of the packet are freed once its last entry is read.

The framer keeps at most three payload entries between its queue reads and its beat builder, and
an entry takes four core cycles from its read request to the cycle in which the beat builder takes
it. A packet's payload therefore streams at three entries in four core cycles (102 Gb/s at
1.0625 GHz), and each packet adds about six cycles for its descriptor and headers. Packets of 32
entries leave the queue at about 0.68 entries a cycle (93 Gb/s), so the framer keeps ahead of the
50 Gb/s output.

Rate loop
~~~~~~~~~

The loop keeps the backlog ``B`` in output beats. When a descriptor is written into the queue,
``B`` grows by the frame's beat count, ``ceil((12 + 6 * runs + payload bytes) / 16)``, which
counts the section headers and the padding of the last beat. Each beat that the framer writes
towards the MAC takes 1 from it. The loop also keeps ``P``, the number of pages that committed
packets hold in the fullest lane, counted from the descriptor write of a packet until the framer
frees its pages. With ``RL_ENABLE`` set the offset is the larger of two terms, limited to 15:
``(B - RL_TARGET) >> RL_SHIFT`` when ``B`` exceeds ``RL_TARGET`` (0 otherwise), and
``(32 * (P - 20)) >> RL_SHIFT`` when ``P`` exceeds 20 (0 otherwise). With it clear, the offset is
``RL_MANUAL``. The same offset goes to every lane.

The page term keeps a lane clear of its 64 pages when its packets are short or its queue is long.
Each of a lane's eight ports also holds the pages of the packet that it is building, up to 16
pages in all, and those pages do not count in ``P``, because they would raise the offset while the
queue is empty and the output would idle. Below 20 committed pages the backlog term alone sets the
offset. The backlog still swings by several hundred beats, because every port takes a new offset
only at its next packet. At the reset values (``RL_SHIFT`` 6, ``RL_TARGET`` 512) and the carrier's
load, no lane drops a packet and the output carries at least 47.5 Gb/s. From the queue write of a
descriptor to the new offset at every lane's width selector takes at most 7 core cycles.

Resets
------

Every reset is active low, asserted asynchronously and released through a synchronizer in each
domain that uses it. Data-path flops take the synchronized reset synchronously. Where logic uses a
synchronized reset as data (the lane's DFE reset event and the output stage's closing beat), it
takes a copy registered once more in the same domain, because the synchronizer's output falls at
any moment of the cycle and every flop behind that logic must see the assertion at the same edge.
Each reset must be held for at least four cycles of the slowest clock that it reaches.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``dfe_rst_nN``
     - 4 dfe_clk cycles (8.14 ns)
     - the lane's DFE input registers and both pointers of its input FIFO. The lane's core logic
       closes every port's open packet after its last complete PRB, frees partial PRB buffers, and
       drops each port until its next start of symbol.
   * - ``core_rst_n``
     - 4 apb_clk cycles (40 ns)
     - every core_clk flop of the lanes and the top, both pointers of every asynchronous FIFO, and
       the queue (packets in it are lost). The mac_clk output stage is kept: it holds a beat that
       waits for ``m_axis_tready`` and ends an open frame with a ``tlast`` beat whose ``tkeep`` is
       zero. APB accesses to core registers meanwhile end with PSLVERR and no effect.
   * - ``mac_rst_n``
     - 4 mac_clk cycles (10.24 ns)
     - the output stage and both pointers of the output FIFO. A frame is under way from the cycle
       in which its headers are built (``SEQ_ID`` counts up then). The framer discards the remaining
       beats of every frame under way, frees their pages, starts no frame while the mac side is in
       reset, and then restarts with the next packet. Discarded beats still reduce the backlog.
   * - ``apb_rst_n``
     - 4 apb_clk cycles (40 ns)
     - the APB slave. An access in progress is abandoned, and the core side completes at most the
       one access that it had already started.

An asynchronous FIFO accepts no write until both of its sides are out of reset. The section table
and the queue SRAMs have no reset: software writes every row that an enabled port uses.

Clocks
------

All clocks are asynchronous to each other. In scan shift every clock runs at 100 MHz.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 941.18 ps
     - 28.24 ps
     - 8 ps
   * - ``dfe_clk0`` to ``dfe_clk3``
     - 2,034.51 ps
     - 61.04 ps
     - 8 ps
   * - ``mac_clk``
     - 2,560 ps
     - 76.8 ps
     - 8 ps
   * - ``apb_clk``
     - 10,000 ps
     - 300 ps
     - 8 ps

Clock arrival windows
~~~~~~~~~~~~~~~~~~~~~

core_clk enters on the south edge of the die 9.9 um from its west edge and reaches every register
of the block through one tree. Four limits of the specification bind it together: at most 350 ps
of insertion at the top's registers, 590 ps at the lanes' registers, 80 ps of skew within a
partition and 100 ps of skew on paths across the hierarchy. A top register that exchanges data
with a lane must therefore lie within 100 ps of the lane's port registers. Arrival is the mean of
the early and the late arrival at each clock pin, in which the OCV derates cancel to first order,
and insertion and skew are judged on it. Times count from the top's core_clk port at SS.

Least arrival
^^^^^^^^^^^^^

The kit's cells and the platform's wire resistance and capacitance set a floor under every
arrival. ``make clock-floor`` measures it on the estimate that the clock-tree stage is judged on:
SS Liberty, placement parasitics, clock wires on M6 at the top and on M5 in the lane, which routes
M1 to M5 only (``runs/clock_floor.rst``, on the layout of release 1.1).

.. list-table::
   :header-rows: 1

   * - element
     - fastest choice
     - delay at SS
   * - repeated wire on M6 (11.86 ohm and 0.176 fF per um)
     - SLVT BUFx12f every 140 um
     - 34.1 ps per 100 um, against 39.3 ps for BUFx24 every 120 um
   * - repeated wire on M5 (19.30 ohm and 0.172 fF per um)
     - SLVT BUFx12f every 110 um
     - 41.5 ps per 100 um
   * - repeated wire on M7 (12.53 ohm and 0.147 fF per um)
     - SLVT BUFx12f every 150 um
     - 31.4 ps per 100 um
   * - leaf buffer to 8 registers within 20 um (width plus height)
     - BUFx16f
     - 28.1 ps
   * - clock gate to 8 registers within 20 um, or 24 within 40 um
     - ICGx4, ICGx5
     - 34.2 ps, 55.3 ps
   * - tap to 24 clock gates within 80 um, then one gate's 24 registers within 40 um
     - BUFx16f, ICGx5
     - 114.7 ps

INVx13 and INVx11 every 90 to 100 um come within 1% of the best repeated wire on M6, and any
spacing from 120 to 170 um is within 1% of the best. LVT repeaters cost 8 to 19% more, RVT 28 to
54%. Each floor below is the root's arrival, the repeated wire over the Manhattan distance less
the reach of the last stage, and that stage. The tap and gate reach 60 um of the distance
themselves, half the tap's span and half the gate's.

.. list-table::
   :header-rows: 1

   * - sink
     - distance from the port
     - floor at SS
   * - farthest top register (``u_qmgr``, at x 510 um, y 101 um), behind one leaf buffer
     - 601 um
     - 231 ps
   * - the same register behind one clock gate
     - 601 um
     - 238 ps
   * - the same register behind a tap and a clock gate
     - 601 um
     - 304 ps
   * - far lane's core_clk pin (``u_lane3``)
     - 560 um
     - 191 ps
   * - far lane's farthest port register
     - 560 um to the pin, 156 um inside the lane
     - 282 ps, 92 ps after the pin

The floors leave out routed detours round the SRAMs, via resistance, coupling and the estimate's
error against extraction. On release 1.1 the routed extraction put the lane pins about 40 ps
sooner than this estimate and the top's latest registers about 15 ps later. The top's registers
sit behind a tap and a gate or leaf in both trees built so far, so 304 ps is the floor that
counts there, 36 ps under the top's window. The lane's registers sit 179 to 241 ps after the pin on
release 1.1 against a floor of 92 ps for its farthest port register.

Windows
^^^^^^^

The tree is built to the windows below, which keep at least 10 ps of margin on each limit.

.. list-table::
   :header-rows: 1

   * - sinks
     - SS
     - TT
     - FF
   * - lane core_clk pins, within 20 ps of each other
     - 210 to 230 ps
     - 176 to 193 ps
     - 158 to 173 ps
   * - lane port registers
     - pin plus at most 185 ps, so at most 415 ps
     - 349 ps
     - 311 ps
   * - every lane register
     - within 65 ps of its lane's earliest, at most 580 ps
     - 487 ps
     - 435 ps
   * - top registers
     - 270 to 340 ps
     - 227 to 286 ps
     - 203 to 255 ps
   * - top registers on paths to or from a lane
     - 325 to 340 ps
     - 273 to 286 ps
     - 244 to 255 ps
   * - queue SRAM clock pins
     - 285 to 300 ps, 40 ps ahead of the hold registers that drive their data
     - 239 to 252 ps
     - 214 to 225 ps
   * - section-table SRAM clock pins
     - 40 ps ahead of the registers that drive their inputs
     -
     -

The TT and FF columns scale the SS window by 0.84 and 0.75, the ratios of the lane's insertion at
those corners to its insertion at SS on the flat timing of lane ``route-6`` in top ``route-4``
with its ECO (545.5, 455.9 and 411.2 ps). They are estimates; the clock-tree script measures every
window at all three corners on sign-off's extraction. A tree is judged at its clock-tree stage with
``scripts/targets/clock_tree.py --stage 4_cts``, whose estimate puts every clock wire on M5, less the
difference between that stage and sign-off on release 1.1: the lane pins came 80 ps sooner, the
top's earliest registers 85 ps sooner and its latest 27 ps sooner, while the lane's port registers
came 8 to 17 ps later after their pin.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - window at SS
     - margin
   * - insertion at lane registers
     - 590 ps
     - 580 ps
     - 10 ps
   * - insertion at top registers
     - 350 ps
     - 340 ps
     - 10 ps
   * - skew within a lane
     - 80 ps
     - 65 ps
     - 15 ps
   * - skew within the top
     - 80 ps
     - 70 ps
     - 10 ps
   * - skew across the hierarchy
     - 100 ps
     - 90 ps (415 - 325)
     - 10 ps
   * - skew from a queue SRAM to its drivers
     - 100 ps
     - 55 ps (340 - 285)
     - 45 ps

The lane's port registers get no branch of their own. They lie in the lane's window like every
other register, so the lane's port budgets count the whole window. Release 1.1 meets the lane's
limits and the skew across the hierarchy, and misses the top's insertion and skew: its trunk of
BUFx24 stages reaches the lane pins at 232 to 242 ps, and the top's registers come 381.0 to
478.3 ps after the port, 97.3 ps apart. The top's clock-tree record gives the four attempts at
those two limits, and ``signoff/pending`` their figures.

Port budgets on lane paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's SDC counts its core_clk port budgets from its clock pin. With the windows above, a top
register on a lane path launches 95 to 130 ps after the lane's pin edge at SS (325 - 230 and
340 - 210), and about 70 ps after it at FF. The budgets follow from that, with 70 ps of
clock-to-output at SS and 10 ps at FF, the setup uncertainty of 28.24 ps and the 5% OCV derate on
the late path. One SDC serves every corner, so each minimum is derived at FF and holds at SS too,
where it asks for about 18 ps more hold delay on each input bit than SS alone would.

.. list-table::
   :header-rows: 1

   * - lane ports
     - delay
     - value
     - derivation
   * - ``sec_r*``, ``rl_offset``, ``cfg_`` inputs
     - input, max
     - 480 ps
     - 130 ps launch, 70 ps clock to output, 280 ps of top wiring and logic (about 265 ps before
       the OCV derate)
   * - the same
     - input, min
     - 60 ps
     - the 70 ps launch at FF and 10 ps clock to output, less 20 ps
   * - ``q_``, ``sec_`` requests, ``cfg_`` outputs
     - output, max
     - 495 ps
     - the port register launches at most 185 ps after the pin and needs 70 ps clock to output
       and 140 ps to the pin, 415 ps with the OCV derate; with the setup uncertainty the period
       leaves 498 ps, and the top gets 495 ps and the 95 ps by which its registers follow the pin
   * - the same
     - output, min
     - -90 ps
     - top registers capture at most 130 ps after the pin at SS, behind at least 40 ps of top wiring

The scan ports of the lane face the top's scan ports through one port buffer and the wire from
the lane's south edge. The top's budget of these ports counts from the mean arrival of the top's
registers, 75 to 95 ps after the lane's pin at SS and 56 to 72 ps after it at FF, and
the two levels' budgets add up to one period in the functional mode and to one shift period in
the shift mode. The chains never shift in the functional mode, and a chain's first register can
lie anywhere in a lane, so the top's functional budget for its core_clk scan ports is 25% of the
period (235 ps): at 40%, the top's global route of ``route-5`` missed setup by 56 ps on 13 scan
inputs into the lanes.

.. list-table::
   :header-rows: 1

   * - lane ports
     - mode
     - input or output, max and min
     - derivation
   * - core ``scan_in``
     - functional
     - input 390 ps and 60 ps
     - 95 ps to the top's reference, the top's 235 ps (25% of the period), 60 ps of port buffer
       and wire; at least 56 ps to the reference and 4 ps of wire at FF
   * - core ``scan_out``
     - functional
     - output 220 ps and -75 ps
     - the top's 235 ps and 60 ps of wire, less the reference's least lead of 75 ps at SS; at FF
       the reference follows the pin by at most 72 ps, and the top holds the data for 0 ps after
       its reference
   * - core ``scan_in``
     - shift
     - input 4,155 ps and 60 ps
     - as in the functional mode, with the top's 4,000 ps
   * - core ``scan_out``
     - shift
     - output 3,985 ps and -75 ps
     - as in the functional mode, with the top's 4,000 ps

Hold repair
~~~~~~~~~~~

Scan chains are stitched again after the tree so that consecutive registers of a chain share a
leaf buffer or a slot gate wherever the chain allows, and only the hops between leaf groups cross
branches of the tree. Hold is repaired with no margin beyond the 8 ps of hold uncertainty, except
where a report shows what detailed routing takes back, and with the kit's hold cells
(``HB1xp67`` to ``HB4xp67``), which give up to 1.9 times the delay of a ``BUFx2`` for the same
area at FF.

Budget reference points
~~~~~~~~~~~~~~~~~~~~~~~

The top's AXI4-Stream, APB and scan budgets count from the mean arrival of their clock at the
top's own flip-flops. The constraints in ``constraints/`` find that point through sign-off's
``at_mean_arrival`` before the tree and through a reference register after it. They must not type
a figure, because sign-off takes a port delay as written before the tree and restates it against
the mean arrival of each corner after it, so a typed SS figure would break the budgets at TT and
FF.

Sign-off reads the constraints in one session a corner, where ``at_mean_arrival`` takes the
register nearest that corner's mean: in ``make signoff`` on commit ``c3b80e3`` three different
core_clk registers at SS, TT and FF, none of them the one that the timing ECO had counted from.
The constraints therefore name one register per clock for every corner, by a fixed rule: the
top's flip-flop whose clock arrival, midway between early and late, lies nearest the clock's
mean over the top's flip-flops at SS, TT and FF together on the final layout (the least largest
distance, ties by name). ``scripts/handoff/reference_points.py --registers`` writes the table of
both modes' constraints from the final layout, and the same script in ``make handoff`` fails when
the final layout gives other registers. A clock keeps ``at_mean_arrival``'s register of each
session where the rule's flip-flop lies more than 1% of the mean from it at some corner, since
sign-off restates a budget against the mean within 1% of it and the budgets would then leave the
specification's: ``mac_clk``, whose flip-flops arrive in two groups, so that the nearest lies
10.5, 7.3 and 5.4 ps after the mean at SS, TT and FF. The flow's own sessions
(``flow/fhc_top/flow.sdc``) keep ``at_mean_arrival``, so the timing ECO counts from the register
of its session of SS and FF. On the final layout of ``make signoff`` on commit ``2a900d4`` the named
core_clk register lies 0.18, 0.01 and 0.21 ps before the mean at SS, TT and FF, the ECO's 0.29 ps
after, 0.17 ps after and 0.15 ps before it, and the named apb_clk register 0.06, 0.06 and 0.03 ps
before it (hand-off record, "Reference registers"). The hand-off constraints that ``make handoff``
writes source nothing and carry the point as a number instead, one for each clock at each of SS,
TT and FF. Every delay that counted from the point is shifted by the number of the corner that you
select. Set the Tcl variable ``fhc_corner`` to ``SS``, ``TT`` or ``FF`` before you read the file.
It reads SS when the variable is not set and stops with an error on any other value.

Each number is the mean, over every edge-triggered flip-flop of the top that the clock reaches, of
the clock pin's arrival midway between its early and late value. It is read at each corner in a
session of its own, with OCV derates and extracted parasitics on the final layout (top
``eco-6`` of ``make signoff`` on commit ``c3b80e3``, on the lane views of ``route-11`` of the same
corner), with
the lanes and SRAMs left out, since they are timed through their own views. Both modes give the
same figures.

.. list-table::
   :header-rows: 1

   * - clock
     - flip-flops
     - mean arrival at SS
     - at TT
     - at FF
     - arrival range at SS
     - numbers in the hand-off SDC (SS, TT, FF)
   * - ``core_clk``
     - 10,446
     - 403.2 ps
     - 324.8 ps
     - 283.8 ps
     - 381.0 to 478.3 ps
     - 403, 325, 284
   * - ``mac_clk``
     - 175
     - 127.6 ps
     - 95.8 ps
     - 79.7 ps
     - 65.0 to 143.0 ps
     - 128, 96, 80
   * - ``apb_clk``
     - 88
     - 77.5 ps
     - 58.5 ps
     - 49.4 ps
     - 71.7 to 80.4 ps
     - 77, 58, 49
   * - ``dfe_clk0`` to ``dfe_clk3``
     - none
     - none
     - none
     - none
     - none
     - 0 at every corner, counted from the clock port

On ``route-4`` with ``eco-3`` the core_clk means were 411.9, 331.2 and 288.8 ps, and they equalled
the clock arrival figures of sign-off's whole run of that layout at each corner; on ``route-5`` they were 406.7, 328.1 and
287.2 ps, and on ``route-6`` 408.4, 328.8 and 287.2 ps. When the clock tree is rebuilt, you can print the new numbers of all three corners with
``python3 scripts/handoff/reference_points.py``, which reads the final database, and
``make handoff`` writes them into the hand-off constraints.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - DFE words into core_clk
     - 8-entry asynchronous FIFO with Gray pointers in each lane
   * - core beats into mac_clk
     - 8-entry asynchronous FIFO with Gray pointers
   * - APB into core_clk
     - four-phase request and acknowledge; address and data held stable meanwhile
   * - resets and reset status
     - reset synchronizers and two-flop synchronizers

A DFE word is registered at the dfe_clk edge that samples the lane's bus and written into its FIFO
entry at the next dfe_clk edge, together with the write pointer. The pointer reaches core_clk
through a two-flop synchronizer, so the word can be read after the second core_clk edge that
follows the write edge, or after the third when the first flop resolves late. The crossing
therefore takes one dfe_clk cycle and two to three core_clk edges, which is 3.0 to 4.9 ns from the
sampling edge at the specified clocks. The interface description gives the latency that this
makes visible at ``sec_req``.

Size
----

The synthesis in ASAP7 (``make lane-sizes`` and ``make top-synth``, before scan flops are
swapped in) counts the lane at the three accepted values of ``LANE_PORTS``. The figures below are
those of the pool read by buffer, with one clock gate per RE slot and a registered read select
in each buffer, from before the third change after the RTL freeze (section Verification). That
change adds one flop to the lane, which ``make signoff`` on commit ``dbb8878`` synthesized at
45,093 cells (7,585 um2). The first synthesis, with the pool gated a byte at a time, gave 38,494,
45,138 and 50,546 cells.

.. list-table::
   :header-rows: 1

   * - ``LANE_PORTS``
     - cells
     - flops
     - cell area (um2)
   * - 6
     - 38,289
     - 12,298
     - 6,336
   * - 8
     - 45,091
     - 14,928
     - 7,584
   * - 10
     - 50,494
     - 17,115
     - 8,608

The design is built at ``LANE_PORTS = 8``, the only value that serves the cluster's eight ports
without contexts that have no queue pages, table rows or eAxC IDs. The lane is twice the first
estimate of 22,000 cells. The pool holds 6,912 data flops as planned and 216 read-select flops, but
the per-buffer energy sums, the sixteen section entries, the 34-deep token queue, the packer's
per-port words and the scan flops' size were not in that estimate. The planned size is therefore
corrected to about 45,000 cells a lane, and the function is kept whole. The top holds 46,252 cells
of its own (``make signoff`` on commit ``dbb8878``), of which the queue manager (hold registers, commit queues and page release) is the
largest part. The block holds about 226,000 cells.

Floorplan
---------

Every flop becomes an SDFHx1 scan flop, so a lane holds about 8,440 um2 of cells, and 58% starting
utilization asks for 14,550 um2 of core. A lane is therefore 123.984 x 123.930 um with a 1.08 um
margin. Four lanes with channels of 9.936 um and margins of 2.16 um make the top
530.388 x 236.520 um (about 2.2:1): the lanes along the north edge below a strip of 24 rows
(6.48 um) for the DFE input port buffers, a gap of 4.83 um, the 84 um queue SRAMs, and a strip of
about 14 um along the south edge for the framer and the output FIFO. Every macro pin lies on a
routing track: lanes stand on a 0.432 um grid, so that their M5 pins meet the top's M5 tracks, and
SRAMs on a 2.16 um grid in y and a 0.048 um grid in x, so that their M4 pins meet the M4 tracks.
The detailed router found no path to pins that lay between tracks. With the lanes flush against
the north edge, the port buffers of the DFE inputs could only sit in the channels between the
lanes, where the top's first global route overflowed. Each SRAM pair
sits 25 um inside its lane's edges, the west one mirrored (MY), so both pin edges face the queue
logic between them. The section-table SRAMs are stacked at the west end, mirrored (MY), beside the
APB logic.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``dfeN_`` and ``dfe_clkN``
     - north, above lane N
   * - ``m_axis_`` and ``mac_clk``
     - east
   * - ``apb_p``, ``apb_clk`` and ``apb_rst_n``
     - west
   * - ``core_clk``
     - south-west corner
   * - lane ``q_``, ``sec_``, ``rl_`` and ``cfg_``
     - south edge of the lane
   * - lane ``core_clk``
     - middle of the lane's south edge
   * - lane ``dfe_``
     - north edge of the lane

Lanes route M1 to M5 with their supply pins on M5. The top routes M1 to M7 and uses M8 and M9 for
power only. The IR-drop limit of 3% per rail is shared as 1% inside a lane and 2% at the top, with
6 mW for each SRAM.

Verification
------------

Each level has a self-checking Verilator testbench, written from this specification, that compares
the ports with the Python reference model (``model/``) through case files that the model writes
(``tests/cases/``). The lane testbench emulates the top's table answers, register bus and rate-loop
offset. The top testbench configures everything through APB and parses every frame.

.. list-table::
   :header-rows: 1

   * - bench
     - runs
   * - lane
     - ``interleave`` (two seeds), ``extremes``, ``threshold``, ``first_symbol``, ``rl_offset``,
       ``registers``, ``reset_core``, ``reset_dfe`` (two seeds, one in test mode), ``reset_both``,
       ``saturate`` (prints ``lane_re_per_kcycle``), and ``counters`` as an extra run that carries
       the status counters into their upper halves
   * - top
     - ``ordinary``, ``extremes``, ``widths``, ``overflow`` (prints ``framer_entries_per_kcycle``),
       ``first_symbol``, ``reset_core``, ``reset_dfe_mac``, ``reset_min``, ``apb``, ``workload``
       (prints ``axis_gbps``), ``apb_reset``, the counter bench ``fhc_top_count_tb`` as an extra
       run that carries ``FRAMES`` into its upper half, and the rate-loop bench ``fhc_top_rate_tb``
       as three extra runs at the carrier's load: ``alternate`` (one lane whose level alternates
       from PRB to PRB, 2,400-RE symbols), ``walk`` (random-walk levels on every port, 3,276-RE
       symbols) and ``allocations`` (two 3,276-RE symbols on every port, each a sequence of
       allocations of 2 to 24 PRBs at one level, k from 9 to 15 in seven of ten and 3 to 5 in the
       others, output measured from 8 us)

The sign-off command judges both benches for coverage (90% of lines and branches) and for
mutants on every run of ``make ci``. The top run ``apb_reset`` sweeps minimum-length core resets
in steps of 1.3 ns across a TABLE_HI write and then across a read of the same row, and you can run
it alone with ``make probe-apb-reset``. After every swept write the row must hold the new value if
the write ended normally and the old one if it ended with PSLVERR, and both ends must occur. Each
swept read follows a read of ID, so an answer left over from that read cannot pass for the row or
for the error that a cut-short read must return.

A synchronizer's output falls at any moment of a cycle, which a zero-delay simulation never
shows. The reset race testbenches (``tb/races``, ``make races``, in Icarus) therefore hold the one
register that first samples such an output at its old value across the assertion edge, so that
it takes the reset an edge after the others, and check the ports: the lane's DFE reset event, the
output stage's closing beat, and APB reads and TABLE_HI writes that a core reset cuts short. Two
more cases hold the registered copy that the FIFO read sides take (``read_ready`` in ``lane_rx``,
``read_up`` in ``top_axis``) across the edge, and check that no old FIFO word or beat comes out.

RTL freeze
~~~~~~~~~~

The RTL of both levels is frozen. The last change before the freeze gated the lane's pool a byte
at a time, for its clock tree. After the freeze, an RTL change needs a reason from a report, a
review or a failing test, named in its commit. The first such change was made in ``top_apb`` for
the failing ``apb_reset`` run, in which a TABLE_HI write ended with PSLVERR while the row already
held the new value. The APB side had failed an access as soon as it saw the core reset, although
the row is written about four core cycles before the acknowledge. The core side now answers every
request that its reset cuts short and keeps an acknowledge that it has already given, and the APB
side waits for that answer. Of the accesses that the reset cuts short, only a TABLE_HI write whose
SRAM cycle has been made ends normally, as the interface's section Where requests meet states.

The second change reorganized the lane's pool read, for the misses of the lane's route-6 (Lane
sign-off, section Sign-off of route-6). Setup failed by 39.9 ps at SS on 14 endpoints of the pool
read, and 46 pins on six of its select nets were over the slew limit. The read had been a single
216-way AND-OR, selected by ``current_buf`` and ``current_index`` of ``lane_bfp`` in the read
cycle. Placement therefore laid the pool out in bit slices, each select net reached every slice,
and each slot's registers spread over the lane. Each buffer is now a ``lane_pool_buffer`` with
its own read select, registered a cycle ahead, and one clock gate per RE slot in place of one per
byte. The read keeps its latency, so nothing changes at the lane's ports.

The third change mended five faults seen at the ports, each with a test that failed before it:
the rate loop's page term (section Rate loop), the answer to a TABLE_HI write that a core reset
cuts short, and three places where a synchronized reset was used as data (section Resets).


Scan and reset checks
---------------------

The scan shift simulation (``python3 scripts/scan_sim/scan_sim.py fhc_lane`` and ``... fhc_top``) writes the netlist of a
level's final database, or of its placed database until the level is routed. It traces every chain
back from ``scan_out[k]`` to ``scan_in[k]`` through buffers, inverters and, at the top, the lanes.
The check fails if a chain does not reach its own ``scan_in``, if it leaves the clock given in the
interface description, if it holds more than 1,000 flops, or if it holds a synchronizer flop. The
SE pin of every chain flop and of every clock gate in front of it must be driven by ``scan_en``, and
every scan flop must be in a chain. The netlist is then simulated in Icarus with cell models made
from the ASAP7 Liberty, with ``test_mode`` and ``scan_en`` at 1, resets inactive and every clock at
100 MHz. Every chain receives 0011 eight times followed by a single one at a place of its own. Its
output must show that sequence exactly as many cycles later as the chain holds flops. SDFH flops
have only QN, so a chain with an odd number of flops shows the sequence inverted.

The four-state reset check (``make xcheck-rtl``, and ``scripts/xcheck/xcheck.py LEVEL --netlist`` for a netlist) simulates each level in Icarus, as RTL and as its
synthesized netlist. Every input other than the clocks and resets is held at 0, and the SRAM models
start unknown. All resets are asserted together at time 0 with the clocks running, and each is
released at the minimum length given in the section on resets. From the last release on, the
outputs are sampled at every falling edge of core_clk, for 2,000 cycles at the lane and 4,000 at
the top. The check fails if a control output is unknown in any of these cycles.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs, never unknown
     - data outputs, only reported
   * - ``fhc_lane``
     - ``q_valid``, ``q_kind``, ``sec_req``, ``cfg_ack``
     - ``q_port``, ``q_data``, ``sec_port``, ``sec_symbol``, ``sec_parity``, ``cfg_rdata``,
       ``scan_out``
   * - ``fhc_top``
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tkeep``, ``apb_pready``, ``apb_pslverr``
     - ``m_axis_tdata``, ``apb_prdata``, ``scan_out``

You can make either check fail on purpose. ``scripts/scan_sim/scan_sim.py LEVEL --break cut`` ties
one SI low in a copy of the netlist, and ``--break enable`` ties one SE low. ``scripts/xcheck/xcheck.py
LEVEL --drop-reset FILE:SIGNAL`` removes one reset assignment from a copy of the RTL under build/.

Architecture
------------

Lane units
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``lane_rx``
     - DFE input registers and the 8-entry asynchronous FIFO of 91-bit words, with a sticky overflow
   * - ``lane_unpack``
     - one RE a cycle with its port, RE and PRB index, the section-table requests, and the fixed
       delay of 8 cycles
   * - ``lane_energy``
     - ``I*I + Q*Q`` in two pipeline stages, and muting
   * - ``lane_stage``
     - port contexts with two section entries each, the pool of ``2*LANE_PORTS+2`` PRB buffers
       with its free list, per-buffer sums and read register, and the queue of completed PRBs and
       close markers
   * - ``lane_pool_buffer``
     - one PRB buffer of the pool: 12 RE slots of 32 bits in flops, a clock gate per slot, and a
       read select registered a cycle ahead
   * - ``lane_widthsel``
     - width, packet start and packet close for each PRB, computed while the previous PRB is
       compressed
   * - ``lane_bfp``
     - exponent, then shift, round and saturate, one RE a cycle, and the pool address of the next
       cycle's read
   * - ``lane_packer``
     - per-port packing into 64-bit words and the descriptors
   * - ``lane_regs``
     - per-port noise floor, grant and enable, and status counters, on the ``cfg_`` bus

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``top_apb``
     - APB3 slave on apb_clk and the request and acknowledge crossing into core_clk
   * - ``top_regs``
     - global, rate-loop and per-port registers, the ``cfg_`` bus, and table accesses
   * - ``top_ctab``
     - the section table in ``u_ctab0`` (ports 0 to 15) and ``u_ctab1`` (16 to 31)
   * - ``top_qmgr``
     - pages, hold registers, drops and the commit queues
   * - ``top_framer``
     - frame headers and byte alignment into 128-bit beats
   * - ``top_rate``
     - the rate loop
   * - ``top_axis``
     - the asynchronous FIFO into mac_clk and the AXI4-Stream output stage

SRAMs, clock gates and synchronizers sit behind the wrappers ``fhc_sram_256x128``,
``fhc_sram_256x64``, ``fhc_clkgate``, ``fhc_sync`` and ``fhc_rstsync``. Reset synchronizers are
bypassed by ``test_mode``.

Registers that load on an enable are clock-gated. In the lane's pool each RE slot has one gate of
its own (216 gates of 32 registers).

Each PRB buffer of the pool is one ``lane_pool_buffer`` instance, ``u_stage/g_buffer[b].u_buffer``
for buffer ``b``, so that synthesis keeps its cells under one instance path and placement can keep
them together. The compressor gives the buffer and RE that it will read in the next cycle
(``pool_rd_next_buf`` and ``pool_rd_next_re``). From them every buffer registers a one-hot select
of its twelve slots, which is all zero unless the buffer is the one read. In the read cycle each
buffer's 12-way AND-OR gives the selected RE or zero, and the OR of the 18 buffers is registered
as ``pool_rd_data``. The read select thus starts at a flop inside each buffer, and
``pool_rd_data`` holds the RE in the cycle after the compressor addresses it.

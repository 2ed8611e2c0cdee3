Ghaghara-FHC interface
======================

This document gives every port and register of ``fhc_top`` and ``fhc_lane``, the buses between
them, and the outcome wherever two requests meet on one address or resource. Bit ``j`` of a byte
stream word is numbered as usual, and byte ``k`` of any word (DFE, lane, queue entry or AXI4-Stream
beat) is bits ``8k+7`` to ``8k``. Byte 0 goes first on the stream. Within a byte, the first bit of
a compressed value is the most significant.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock (1.0625 GHz) and its reset
   * - ``dfe_clk0`` .. ``dfe_clk3``, ``dfe_rst_n0`` .. ``dfe_rst_n3``
     - in
     - 1
     -
     - DFE clock (491.52 MHz) and reset of lane N. The clock may stop between symbols, after an
       edge that samples ``dfeN_valid`` low
   * - ``mac_clk``, ``mac_rst_n``
     - in
     - 1
     -
     - AXI4-Stream clock (390.625 MHz) and reset
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1
     -
     - APB clock (100 MHz) and reset
   * - ``dfeN_valid``
     - in
     - 1
     - dfe_clkN
     - the word is valid; there is no backpressure
   * - ``dfeN_data``
     - in
     - 64
     - dfe_clkN
     - RE n in bits 31:0 and RE n+1 in bits 63:32, each ``{Q[15:0], I[15:0]}``, two's complement
   * - ``dfeN_port``
     - in
     - 4
     - dfe_clkN
     - port context of the word (0 to 7)
   * - ``dfeN_sos``
     - in
     - 1
     - dfe_clkN
     - the word starts a symbol of its port
   * - ``dfeN_time``
     - in
     - 22
     - dfe_clkN
     - with ``dfeN_sos``: frame [21:14], subframe [13:10], slot [9:4], symbol [3:0]
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - mac_clk
     - AXI4-Stream handshake
   * - ``m_axis_tdata``
     - out
     - 128
     - mac_clk
     - frame bytes, byte 0 in bits 7:0
   * - ``m_axis_tkeep``
     - out
     - 16
     - mac_clk
     - valid bytes; all ones but in a frame's last beat
   * - ``m_axis_tlast``
     - out
     - 1
     - mac_clk
     - last beat of a frame
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - apb_clk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - apb_clk
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - end of the access, and its error
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 77
     -
     - chains; bits 16N+15 to 16N belong to lane N (15 core chains, then one dfe chain), bits 74
       to 64 to the top's core_clk chains, bit 75 to mac_clk and bit 76 to apb_clk

Lane ports
----------

The lane has the parameter ``LANE_PORTS`` (8). Its ``dfe_`` ports are the top's ``dfeN_`` ports.
Every output is driven from a register. Every input is registered before it is used, except the
clocks, resets, ``test_mode`` and ``scan_en``. DFE words that arrive within 10 dfe_clk cycles after
the release of ``dfe_rst_n`` or ``core_rst_n`` may be dropped, and later words are accepted. Since
a lane drops each port until its next start of symbol after either reset, no partial symbol
results.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``, ``dfe_clk``, ``dfe_rst_n``
     - in
     - 1
     - clocks and resets
   * - ``dfe_valid``, ``dfe_data``, ``dfe_port``, ``dfe_sos``, ``dfe_time``
     - in
     - 1, 64, 4, 1, 22
     - DFE bus on dfe_clk
   * - ``q_valid``
     - out
     - 1
     - a word for the queue this cycle
   * - ``q_kind``
     - out
     - 2
     - 0 payload, 1 descriptor word 0, 2 descriptor word 1
   * - ``q_port``
     - out
     - 3
     - the lane's port of the word
   * - ``q_data``
     - out
     - 64
     - payload bytes or descriptor word
   * - ``sec_req``
     - out
     - 1
     - read of the section-table row ``{port, symbol}``
   * - ``sec_port``, ``sec_symbol``, ``sec_parity``
     - out
     - 3, 4, 1
     - row address within the lane, and the entry it is for
   * - ``sec_rvalid``
     - in
     - 1
     - answer to a read
   * - ``sec_rport``, ``sec_rparity``
     - in
     - 3, 1
     - the request's port and parity, returned
   * - ``sec_rdata``
     - in
     - 64
     - the row
   * - ``rl_offset``
     - in
     - 4
     - rate-loop offset
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1
     - register access, and whether it is a write
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 8, 32
     - word address within the lane, and write data
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - end of the access, and read data
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - chains 0 to 14 on core_clk, chain 15 on dfe_clk

Lane buses
~~~~~~~~~~

``q_``
   At most one word a cycle, and no backpressure: the top accepts a word in every cycle. A port's
   payload words come in stream order. When a packet closes, its last payload word (zero padded)
   is followed by descriptor word 0, and word 1 follows word 0 in the next cycle. Words of
   different ports interleave freely. A packet with no payload word never occurs.

``sec_``
   ``sec_req`` is high for one cycle per read, and two reads of a lane are at least two cycles
   apart. The answer arrives 3 to 5 cycles after the request (``sec_req`` high in cycle ``t``,
   ``sec_rvalid`` high in one cycle from ``t+3`` to ``t+5``), in request order. The top answers in
   4 or 5 cycles. The lane delays its REs by 8 cycles before masking, which covers the 5 cycles
   and the entry write.

   A start of symbol that reaches an idle lane (its input FIFO empty and no word being unpacked)
   raises ``sec_req`` at the fourth core_clk edge after the dfe_clk edge that writes the word into
   the FIFO, or at the fifth when the crossing's synchronizer resolves late. The write edge is the
   dfe_clk edge after the one that samples ``dfe_sos``.

``cfg_``
   ``cfg_req`` is high for one cycle, and the next request comes only after ``cfg_ack``. The lane
   raises ``cfg_ack`` for one cycle exactly two cycles after ``cfg_req`` and then holds the read
   data in ``cfg_rdata`` (0 for a write). A write takes effect in the cycle of ``cfg_ack``. After
   ``core_rst_n`` is released, a request is accepted from the fourth core_clk edge on.

``rl_offset``
   Registered at the top's output and at the lane's input, and used by the width selector in the
   next cycle.

Descriptor
~~~~~~~~~~

Descriptor word 0 is bits 63:0 of the queue entry and word 1 is bits 127:64. The lane sends 0 in
bits 127:100, which the queue manager fills.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - port within the lane
   * - 24:3
     - time of the symbol (``dfe_time``)
   * - 36:25
     - section ID
   * - 46:37
     - first PRB of the packet
   * - 49:47
     - number of runs, 1 to 4
   * - 58:50
     - payload bytes
   * - 63:59
     - 0
   * - 72:64, 81:73, 90:82, 99:91
     - runs 0 to 3, each ``{iqWidth[3:0], PRB count[4:0]}``, with iqWidth 16 as 0; unused runs are 0
   * - 123:100
     - page list, four page numbers of 6 bits from bit 100 up (filled by the queue manager)
   * - 127:124
     - 0

Section-table row
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - reMask; bit 11-k is RE k, and 1 keeps the RE
   * - 23:12
     - section ID
   * - 33:24
     - startPrb (0 to 272)
   * - 42:34
     - numPrb; 0 sends nothing for the symbol
   * - 63:43
     - kept as written, not used

Frame
-----

Each packet is one frame. ``P`` is the port (``8N + lane port``), and the header bytes are:

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0
     - 0x10 (eCPRI revision 1, no concatenation)
   * - 1
     - 0x00 (IQ data)
   * - 2, 3
     - eCPRI payload size, high byte first: the frame's bytes from byte 4 on
   * - 4, 5
     - ``EAXC_ID[P]``, high byte first
   * - 6
     - ``SEQ_ID[P]``, which then counts up by one (wrapping at 256)
   * - 7
     - 0x80 (E bit set, subsequence 0)
   * - 8
     - 0x10 (uplink, payload version 1, filter index 0)
   * - 9
     - frameId
   * - 10
     - ``{subframeId[3:0], slotId[5:2]}``
   * - 11
     - ``{slotId[1:0], symbolId[5:0]}``, with symbolId the 4-bit symbol
   * - then, for each run
     - section header: sectionId[11:4]; ``{sectionId[3:0], 0, 0, startPrbu[9:8]}``;
       startPrbu[7:0]; numPrbu; udCompHdr ``{iqWidth[3:0], 4'h1}`` (iqWidth 16 as 0); 0x00.
       startPrbu is the packet's first PRB plus the PRBs of the runs before. The run's PRBs follow.

Registers
---------

APB accesses take wait states (``apb_pready`` low) while the core side works, at most 7 apb_clk
cycles at the specified clocks. The request and the answer each cross through a two-flop
synchronizer, and the core side answers a top register 6 core cycles after it sees the request, a
lane register 9 and a table row 10, so an access waits up to 4 cycles for a top register and 5
for a lane register or a table row. A table access also waits for a cycle that its lane leaves
unused, up to 27 core cycles when both lanes of its SRAM start a symbol on every DFE word, which
makes the 7.

An access to an address not listed, or any access to core registers while core_clk's logic is in
reset, ends with ``apb_pslverr`` and has no effect, and a read then returns ``apb_prdata`` 0.
After ``core_rst_n`` is released, accesses still end with PSLVERR for up to three apb_clk cycles.
After ``apb_rst_n`` is released, an access waits with ``apb_pready`` low until the slave leaves
reset two apb_clk cycles later. An access that the core completed just before its reset was
asserted ends normally. Writes to read-only registers are ignored without an error, unused
bits read 0, and writes return ``apb_prdata`` 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x46484301
     -
   * - 0x0010
     - RL_CTRL
     - RW
     - 0x0000_0601
     - [0] RL_ENABLE, [7:4] RL_MANUAL, [11:8] RL_SHIFT
   * - 0x0014
     - RL_TARGET
     - RW
     - 512
     - [11:0] backlog target in beats
   * - 0x0018
     - RL_STATUS
     - RO
     -
     - [3:0] offset, [14:8] pages P that committed packets hold in the fullest lane, [27:16] backlog B in beats
   * - 0x0020 + 4N
     - QDROP lane N
     - RO
     - 0
     - packets dropped for want of a page
   * - 0x0030
     - FRAMES
     - RO
     - 0
     - frames whose last beat entered the output FIFO, those that a MAC reset then clears from
       the FIFO included
   * - 0x0400 + 4P
     - EAXC_ID port P
     - RW
     - 0
     - [15:0] ecpriPcid
   * - 0x0480 + 4P
     - SEQ_ID port P
     - RW
     - 0
     - [7:0] next ecpriSeqid
   * - 0x1000 + 0x400N + 4w
     - lane N word w
     - see below
     -
     - lane registers
   * - 0x4000 + 8(16P + S)
     - TABLE_LO row {P, S}
     - RW
     -
     - bits 31:0 of the row
   * - 0x4004 + 8(16P + S)
     - TABLE_HI row {P, S}
     - RW
     -
     - bits 63:32 of the row

Lane registers, by word address ``w`` on the ``cfg_`` bus (``p`` is the lane port):

.. list-table::
   :header-rows: 1

   * - w
     - name
     - access
     - reset
     - fields
   * - 4p
     - NOISE_FLOOR
     - RW
     - 0
     - [31:0] RE energy below which the RE is muted
   * - 4p + 1
     - GRANT
     - RW
     - 16
     - [4:0] largest iqWidth
   * - 4p + 2
     - ENABLE
     - RW
     - 0
     - [0] the port is served. Writing 1 to an enabled port changes nothing
   * - 64
     - FIFO_OVF
     - RW1C
     - 0
     - [0] a DFE word was lost to a full input FIFO, which happens only when core_clk runs slower
       than the specified clocks. The later REs of that symbol then take the places of the lost ones
   * - 65
     - BADPORT
     - RO
     - 0
     - words with a port of ``LANE_PORTS`` or more
   * - 66
     - PRBS
     - RO
     - 0
     - PRBs compressed
   * - 67
     - SOS_OVERRUN
     - RO
     - 0
     - starts of symbol that found no free section entry

Other lane words read 0 and ignore writes. Counters are 32 bits and wrap.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two lanes' reads on one section-table SRAM
     - never meet: ``u_ctab0`` serves lane 0 in even core cycles and lane 1 in odd ones, and
       ``u_ctab1`` lanes 2 and 3 alike
   * - APB access and lane read on one section-table SRAM
     - the lane read takes its cycle; the APB access waits for a cycle that its lane leaves unused
   * - row write and a start of symbol of that row
     - a read made before the write's SRAM cycle gets the old row; a read made after it gets the
       new one. The APB write ends after its SRAM cycle, so every start of symbol that reads the
       row after the write has completed uses the new row
   * - TABLE_LO and TABLE_HI
     - TABLE_LO only loads a holding register (one for the whole table, reset to 0 by ``core_rst_n``
       and kept through an APB reset). TABLE_HI
       writes the whole row ``{TABLE_HI, holding register}`` in one SRAM cycle, so a read never
       sees half a row. A read of either address returns that half of the stored row
   * - queue write and framer read on one queue SRAM
     - the write takes the cycle. A framer read of that SRAM waits in every cycle in which the
       lane's word may write it
   * - SEQ_ID write and a frame of that port in one cycle
     - the frame carries the old value and the written value is kept
   * - FIFO_OVF clear and a new overflow in one cycle
     - the flag stays set
   * - ENABLE cleared while the port is in a symbol
     - its REs are dropped from the next word on, and a close marker closes its packet and
       releases its entry as for an early start of symbol
   * - register access while core_clk's logic is in reset
     - PSLVERR, no effect, and a read returns ``apb_prdata`` 0
   * - register access and the assertion of ``core_rst_n``
     - a write that ends normally has been done, and an access that ends with PSLVERR has had
       no effect. An access that the reset cuts short ends with PSLVERR, and a read then returns
       ``apb_prdata`` 0. The exception is a TABLE_HI write whose SRAM cycle was made before the
       reset, which ends normally, and its row keeps the new value through the reset
   * - ``rl_offset`` change while a packet is open
     - the port takes it at its next packet start

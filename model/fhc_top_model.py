"""Top reference model"""

from collections import namedtuple

import fhc_lane_model as lane_model
from fhc_lane_model import LaneModel, LANE_PORTS, effective_grant, level_update, mute_prb

LANES = 4
PORTS = LANES * LANE_PORTS

# Register addresses
REG_ID = 0x0000
REG_RL_CTRL = 0x0010
REG_RL_TARGET = 0x0014
REG_RL_STATUS = 0x0018
REG_FRAMES = 0x0030
ID_VALUE = 0x46484301
RL_CTRL_RESET = 0x00000601
RL_TARGET_RESET = 512


def REG_QDROP(lane):
    return 0x0020 + 4 * lane


def REG_EAXC_ID(port):
    return 0x0400 + 4 * port


def REG_SEQ_ID(port):
    return 0x0480 + 4 * port


def REG_LANE(lane, word):
    return 0x1000 + 0x400 * lane + 4 * word


def REG_TABLE_LO(port, symbol):
    return 0x4000 + 8 * (16 * port + symbol)


def REG_TABLE_HI(port, symbol):
    return 0x4004 + 8 * (16 * port + symbol)


# Queue
PAGE_ENTRIES = 8
LANE_PAGES = 64
ENTRY_BYTES = 16
MAX_PACKET_PAGES = 4

# Frame
BEAT_BYTES = 16
HEADER_BYTES = 12
SECTION_HEADER_BYTES = 6

PrbTrace = namedtuple("PrbTrace", "port time prb muted peak cap")
PrbTrace.__doc__ = """A PRB as the width selector sees it: lane port, symbol time, PRB index,
12 muted (i, q) pairs, peak and cap = min(GRANT, L + 2), so that its width at
rate-loop offset o is max(1, cap - o)."""

SymbolTrace = namedtuple("SymbolTrace", "port time section_id start_prb prb_count parity")
SymbolTrace.__doc__ = """An accepted start of symbol: its section, the PRBs that it can send, and its
parity, the count of the port's accepted starts of symbol since the core reset, modulo 2."""

Frame = namedtuple("Frame", "port lane time section_id start_prb runs payload_bytes seq data")
Frame.__doc__ = "One AXI4-Stream frame: global port P, header fields, runs and every byte."


class TracingLane(LaneModel):
    """A lane model that also records every PRB and start of symbol it accepts."""

    def __init__(self):
        self.prb_trace = []
        self.symbol_trace = []
        super().__init__()

    def core_reset(self):
        super().core_reset()
        self.parity = [0] * LANE_PORTS

    def _start_of_symbol(self, port, time, overrun):
        super()._start_of_symbol(port, time, overrun)
        entry = self.ports[port].entry
        if entry is not None:
            self.parity[port] ^= 1
            row = entry.row
            count = max(0, lane_model.section_last_prb(row) - row.start_prb + 1)
            self.symbol_trace.append(SymbolTrace(port, entry.time, row.section_id, row.start_prb, count,
                                                 self.parity[port]))

    def _prb(self, port, prb, res):
        context = self.ports[port]
        entry = context.entry
        muted, energy, peak = mute_prb(res, entry.row.re_mask, context.noise_floor)
        level = level_update(context.level, energy, context.noise_floor)
        cap = min(effective_grant(context.grant), level + 2)
        self.prb_trace.append(PrbTrace(port, entry.time, prb, muted, peak, cap))
        super()._prb(port, prb, res)


# Framing

def time_fields(time):
    """Split dfe_time into (frameId, subframeId, slotId, symbol)."""
    return (time >> 14) & 0xFF, (time >> 10) & 0xF, (time >> 4) & 0x3F, time & 0xF


def frame_beats(runs, payload_bytes):
    """Output beats of a frame: ceil((12 + 6 * runs + payload) / 16)."""
    total = HEADER_BYTES + SECTION_HEADER_BYTES * runs + payload_bytes
    return (total + BEAT_BYTES - 1) // BEAT_BYTES


def build_frame(eaxc_id, seq, time, section_id, start_prb, runs, payload):
    """Frame bytes of a packet. runs: list of (iqWidth, PRB count); payload: packed PRB bytes."""
    frame_id, subframe, slot, symbol = time_fields(time)
    body = bytearray()
    body += bytes([(eaxc_id >> 8) & 0xFF, eaxc_id & 0xFF, seq & 0xFF, 0x80])
    body += bytes([0x10, frame_id, (subframe << 4) | (slot >> 2), ((slot & 0x3) << 6) | symbol])
    position = 0
    run_start = start_prb
    for width, count in runs:
        body += bytes([
            (section_id >> 4) & 0xFF,
            ((section_id & 0xF) << 4) | ((run_start >> 8) & 0x3),
            run_start & 0xFF,
            count,
            ((width & 0xF) << 4) | 0x1,
            0x00,
        ])
        size = count * lane_model.prb_bytes(width)
        body += payload[position:position + size]
        position += size
        run_start += count
    if position != len(payload):
        raise ValueError("runs cover %d of %d payload bytes" % (position, len(payload)))
    size = len(body)
    return bytes([0x10, 0x00, (size >> 8) & 0xFF, size & 0xFF]) + bytes(body)


def frame_to_beats(data):
    """Split frame bytes into (tdata, tkeep, tlast) beats, byte 0 in bits 7:0."""
    beats = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        beats.append((int.from_bytes(bytes(chunk), "little"), keep, start + BEAT_BYTES >= len(data)))
    return beats


def parse_frame(data):
    """Decode a frame into a dict of header fields and a list of runs with their PRB bytes."""
    size = (data[2] << 8) | data[3]
    fields = {
        "size": size,
        "eaxc_id": (data[4] << 8) | data[5],
        "seq": data[6],
        "time": (data[9] << 14) | ((data[10] >> 4) << 10) | ((data[10] & 0xF) << 6) | ((data[11] >> 6) << 4)
                | (data[11] & 0xF),
        "runs": [],
    }
    position = HEADER_BYTES
    while position < len(data):
        header = data[position:position + SECTION_HEADER_BYTES]
        width = header[4] >> 4 or 16
        count = header[3]
        start = ((header[1] & 0x3) << 8) | header[2]
        position += SECTION_HEADER_BYTES
        size = count * lane_model.prb_bytes(width)
        fields["section_id"] = (header[0] << 4) | (header[1] >> 4)
        fields["runs"].append((start, width, count, bytes(data[position:position + size])))
        position += size
    return fields


# Queue

def packet_entries(payload_bytes):
    """Queue entries of a packet: the descriptor and ceil(payload / 16) payload entries."""
    return 1 + (payload_bytes + ENTRY_BYTES - 1) // ENTRY_BYTES


def packet_pages(payload_bytes):
    """Pages that a packet holds until its last entry is read."""
    return (packet_entries(payload_bytes) + PAGE_ENTRIES - 1) // PAGE_ENTRIES


# Rate loop

# Committed pages of the fullest lane past PAGE_FLOOR count PAGE_WEIGHT beats each
PAGE_FLOOR = 20
PAGE_WEIGHT = 32


def rl_offset(backlog, enable, manual, shift, target, pages=0):
    """Offset sent to every lane for a backlog B in beats and P pages that committed packets hold
    in the fullest lane."""
    if not enable:
        return manual & 0xF
    offset = (PAGE_WEIGHT * max(0, pages - PAGE_FLOOR)) >> shift
    if backlog > target:
        offset = max(offset, (backlog - target) >> shift)
    return min(15, offset)


class TopModel:
    """Functional model of fhc_top on four lane models.

    Register accesses go through apb_write and apb_read with the interface
    description's addresses, and DFE words through dfe_word. collect() returns
    the frames of the packets closed since the last call, in order within each
    port, with sequence numbers counted as if no frame were lost. The order
    across ports, queue drops and the rate-loop offset over time depend on the
    output's timing; for those the module gives the rules (packet_pages,
    frame_beats, rl_offset) that a testbench checks against. With the queue
    empty the backlog and the page count are 0.
    """

    def __init__(self):
        self.lanes = [TracingLane() for _ in range(LANES)]
        self.table = {}
        self.core_in_reset = False
        self.frames = 0
        self.core_reset()

    # Resets

    def core_reset(self):
        """core_rst_n: top registers and lanes to reset values; the section table is kept."""
        for lane in self.lanes:
            lane.core_reset()
            lane.take_packets()
            lane.take_words()
        self.rl_ctrl = RL_CTRL_RESET
        self.rl_target = RL_TARGET_RESET
        self.eaxc_id = [0] * PORTS
        self.seq_id = [0] * PORTS
        self.qdrop = [0] * LANES
        self.frames = 0
        self.table_hold = None

    def dfe_reset(self, lane):
        """dfe_rst_nN alone: the lane closes every open packet and drops every port until its next start of symbol."""
        self.lanes[lane].dfe_reset()

    # Registers

    @property
    def rl_enable(self):
        return self.rl_ctrl & 1

    @property
    def rl_manual(self):
        return (self.rl_ctrl >> 4) & 0xF

    @property
    def rl_shift(self):
        return (self.rl_ctrl >> 8) & 0xF

    def _lane_window(self, address):
        if 0x1000 <= address < 0x2000:
            return (address - 0x1000) >> 10, ((address - 0x1000) & 0x3FF) >> 2
        return None

    def _table_window(self, address):
        if 0x4000 <= address < 0x5000:
            row = (address - 0x4000) >> 3
            return row >> 4, row & 0xF, (address >> 2) & 1
        return None

    def mapped(self, address):
        """True if the address is in the register map."""
        address &= 0xFFFC
        if address in (REG_ID, REG_RL_CTRL, REG_RL_TARGET, REG_RL_STATUS, REG_FRAMES):
            return True
        if REG_QDROP(0) <= address <= REG_QDROP(LANES - 1):
            return True
        if REG_EAXC_ID(0) <= address < REG_EAXC_ID(PORTS) or REG_SEQ_ID(0) <= address < REG_SEQ_ID(PORTS):
            return True
        return self._lane_window(address) is not None or self._table_window(address) is not None

    def apb_write(self, address, value):
        """APB write. Returns pslverr."""
        address &= 0xFFFC
        value &= 0xFFFFFFFF
        if self.core_in_reset or not self.mapped(address):
            return 1
        if address == REG_RL_CTRL:
            self.rl_ctrl = value & 0xFF1
            self._update_offset()
        elif address == REG_RL_TARGET:
            self.rl_target = value & 0xFFF
        elif REG_EAXC_ID(0) <= address < REG_EAXC_ID(PORTS):
            self.eaxc_id[(address - REG_EAXC_ID(0)) >> 2] = value & 0xFFFF
        elif REG_SEQ_ID(0) <= address < REG_SEQ_ID(PORTS):
            self.seq_id[(address - REG_SEQ_ID(0)) >> 2] = value & 0xFF
        elif self._lane_window(address) is not None:
            lane, word = self._lane_window(address)
            self.lanes[lane].write_register(word, value)
        elif self._table_window(address) is not None:
            port, symbol, high = self._table_window(address)
            if high:
                if self.table_hold is None:
                    raise ValueError("TABLE_HI written with no TABLE_LO since the core reset")
                self.set_table_row(port, symbol, (value << 32) | self.table_hold)
            else:
                self.table_hold = value
        return 0

    def apb_read(self, address):
        """APB read with the queue empty and the rate loop idle. Returns (prdata, pslverr)."""
        address &= 0xFFFC
        if self.core_in_reset or not self.mapped(address):
            return 0, 1
        if address == REG_ID:
            return ID_VALUE, 0
        if address == REG_RL_CTRL:
            return self.rl_ctrl, 0
        if address == REG_RL_TARGET:
            return self.rl_target, 0
        if address == REG_RL_STATUS:
            return rl_offset(0, self.rl_enable, self.rl_manual, self.rl_shift, self.rl_target), 0
        if address == REG_FRAMES:
            return self.frames & 0xFFFFFFFF, 0
        if REG_QDROP(0) <= address <= REG_QDROP(LANES - 1):
            return self.qdrop[(address - REG_QDROP(0)) >> 2], 0
        if REG_EAXC_ID(0) <= address < REG_EAXC_ID(PORTS):
            return self.eaxc_id[(address - REG_EAXC_ID(0)) >> 2], 0
        if REG_SEQ_ID(0) <= address < REG_SEQ_ID(PORTS):
            return self.seq_id[(address - REG_SEQ_ID(0)) >> 2], 0
        if self._lane_window(address) is not None:
            lane, word = self._lane_window(address)
            return self.lanes[lane].read_register(word), 0
        port, symbol, high = self._table_window(address)
        row = self.table.get((port, symbol), 0)
        return (row >> (32 * high)) & 0xFFFFFFFF, 0

    def set_table_row(self, port, symbol, row):
        """Section-table row {P, S} as a completed TABLE_HI write leaves it."""
        self.table[(port, symbol)] = row
        self.lanes[port // LANE_PORTS].set_table_row(port % LANE_PORTS, symbol, row)

    def _update_offset(self):
        offset = rl_offset(0, self.rl_enable, self.rl_manual, self.rl_shift, self.rl_target)
        for lane in self.lanes:
            lane.set_rl_offset(offset)

    # Traffic

    def dfe_word(self, lane, port, data, sos=False, time=0):
        """A valid word on dfeN_ that reaches the lane."""
        self.lanes[lane].dfe_word(port, data, sos=sos, time=time)

    def collect(self):
        """Frames of the packets closed since the last call, in model order."""
        frames = []
        for number, lane in enumerate(self.lanes):
            for packet in lane.take_packets():
                port = LANE_PORTS * number + packet.port
                seq = self.seq_id[port]
                self.seq_id[port] = (seq + 1) & 0xFF
                self.frames += 1
                data = build_frame(self.eaxc_id[port], seq, packet.time, packet.section_id, packet.start_prb,
                                   packet.runs, bytes(packet.payload))
                frames.append(Frame(port, number, packet.time, packet.section_id, packet.start_prb,
                                    list(packet.runs), len(packet.payload), seq, data))
            lane.take_words()
        return frames

    def take_traces(self):
        """PRB and symbol traces since the last call, with global ports."""
        prbs = []
        symbols = []
        for number, lane in enumerate(self.lanes):
            base = LANE_PORTS * number
            prbs += [trace._replace(port=base + trace.port) for trace in lane.prb_trace]
            symbols += [trace._replace(port=base + trace.port) for trace in lane.symbol_trace]
            lane.prb_trace = []
            lane.symbol_trace = []
        return prbs, symbols

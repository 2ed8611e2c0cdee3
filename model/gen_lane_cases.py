#!/usr/bin/env python3
"""Lane testbench cases"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fhc_lane_model import (  # noqa: E402
    LANE_PORTS, LaneModel, REG_BADPORT, REG_ENABLE, REG_FIFO_OVF, REG_GRANT, REG_NOISE_FLOOR,
    REG_PRBS, REG_SOS_OVERRUN, RES_PER_PRB, dfe_data, encode_section_row, level_target, mute_prb,
)

# Bench commands, one 128-bit hex word a line, opcode in bits 127:120
#   CONFIG     95:32 core_clk period in fs (0: +period_ns), 31:0 watchdog in ns
#   WORD       91 time the crossing, 90:87 port, 86 sos, 85:64 time, 63:0 data
#   IDLE       31:0 dfe_clk cycles without a word
#   CFG_WRITE  71:64 word address, 31:0 data
#   CFG_READ   107 upper half reached, 106 plus the starts of symbol of the burst that raised no
#              section read, 105 at most, 104 against the PRBs seen, 103:96 address, 95:64 mask,
#              31:0 value
#   RL         3:0 rl_offset
#   TABLE      70:64 row {port, symbol}, 63:0 row
#   WAIT       31:0 core_clk cycles
#   RESET      111:104 edges after, 103 count core_clk edges, 98 wait for the end, 97 dfe, 96 core,
#              95:64 delay in ps, 63:32 core length in ps, 31:0 dfe length in ps
#   SEGMENT    95:64 fewest lost last PRBs on the alternatives taken, 63:32 quiet cycles,
#              31:0 cycles to wait for the expected words
#   DFE_PERIOD 31:0 dfe_clk period in fs
#   SILENT     7:0 ports that must send nothing
#   STATS      119:90 packets, 89:60 runs, 59:30 PRBs, 29:0 payload bytes since the last STATS
#   MEASURE    8:4 iqWidth, 0 start (1) or stop (0)
#   BURST      119:112 kind, 31:0 count; SOS 34:32 port; SYMBOLS 63:48 amplitude, 47:40 PRBs a
#              symbol, 39:32 ports
OP_CONFIG = 0x0F
OP_WORD = 0x01
OP_IDLE = 0x02
OP_CFG_WRITE = 0x03
OP_CFG_READ = 0x04
OP_RL = 0x05
OP_TABLE = 0x06
OP_WAIT = 0x07
OP_RESET = 0x08
OP_SEGMENT = 0x09
OP_DFE_PERIOD = 0x0A
OP_SILENT = 0x0B
OP_STATS = 0x0C
OP_MEASURE = 0x0D
OP_END = 0x0E
OP_BURST = 0x10

BURST_BADPORT = 1
BURST_SOS = 2
BURST_SYMBOLS = 3

# Expected-stream records, 80 bits a line, tag in bits 79:72
#   SEGMENT  1:0 mode
#   CHUNK    2:0 port; the port's stream goes on with one of the alternatives that follow
#   ALT      3 drops the last PRB of a section, 2:0 port; the words up to the next ALT, CHUNK or
#            SEGMENT are one stream that the port may send in its current chunk
#   WORD     70:68 port, 65:64 kind, 63:0 data
#   READ     8 optional, 6:4 port, 3:0 symbol of a section-table read, in order
REC_WORD = 0x01
REC_SEGMENT = 0x10
REC_ALT = 0x11
REC_CHUNK = 0x12
REC_READ = 0x20
REC_END = 0xFF

MODE_EXACT = 0
MODE_PREFIX = 1
MODE_ALT = 2
MODE_FREE = 3

CORE_RESET_PS = 40000
DFE_RESET_PS = 8200
DFE_PERIOD_FS = 2034506
SATURATE_CORE_FS = 1017252

# Keep rl_offset changes this many dfe_clk cycles (about 130 core cycles) after
# the last packet start, because the bench cannot see when a PRB reaches the
# width selector.
OFFSET_LATENCY_WORDS = 60

# Fewest PRBs, and last PRBs of a section, that the pool test must see dropped
POOL_DROPS_MIN = 4
POOL_LOST_LAST_MIN = 1

# Early starts of symbol on every port in step: four PRBs a symbol keep to the pool rule, and the
# two-PRB symbols that break it run the pool dry after about eight symbols
POOL_SAFE_PRBS = 4
POOL_SAFE_SYMBOLS = 8
POOL_DRY_SYMBOLS = 24

SEGMENT_TIMEOUT = 20000
SEGMENT_QUIET = 300

# A start of symbol after this many idle dfe_clk cycles finds the FIFO empty and the unpacker idle,
# so the bench times its crossing
CROSSING_QUIET = 12

# Counts that carry the status counters into their upper halves. About one start of symbol in
# seven in a steady stream on one port finds an entry free.
UPPER_HALF = 1 << 16
COUNTER_MARGIN = 1000
COUNTER_SOS_WORDS = 80000
COUNTER_SYMBOL_PRBS = 4


def symbol_time(frame, subframe, slot, symbol):
    return (frame & 0xFF) << 14 | (subframe & 0xF) << 10 | (slot & 0x3F) << 4 | (symbol & 0xF)


class Case:
    """One bench run: a command stream and the expected q_ streams."""

    def __init__(self, name, seed, watchdog_us, core_period_fs=0):
        self.name = name
        self.rng = random.Random(seed)
        self.model = LaneModel(offset_source=self._offset_seen)
        self.commands = []
        self.records = []
        self.words_sent = 0
        self.elapsed = 0
        self.packet_starts = []
        self.offset_changes = []
        self.mode = MODE_EXACT
        self.trace = None
        self.snapshot = None
        self.quiet = 0
        self.crossings = 0
        self.command(OP_CONFIG, (core_period_fs << 32) | (watchdog_us * 1000))

    # Model hooks

    def _offset_seen(self, port):
        self.packet_starts.append((self.elapsed, port))
        return self.model.rl_offset

    def _apply(self, op, *args):
        if self.trace is not None:
            self.trace.append((op,) + args)
        else:
            run_op(self.model, op, args)

    # Commands

    def command(self, op, value):
        self.commands.append((op << 120) | value)

    def word(self, port, data, sos=False, time=0, overrun=False):
        self.words_sent += 1
        self.elapsed += 1
        timed = sos and not overrun and self.crossing_clear(port)
        self.crossings += int(timed)
        self.quiet = 0
        self.command(OP_WORD, int(timed) << 91 | (port & 0xF) << 87 | int(sos) << 86 | (time & 0x3FFFFF) << 64 | data)
        self._apply("word", port, data, sos, time, overrun)

    def crossing_clear(self, port):
        """A start of symbol that the lane accepts from an idle state, which the bench times."""
        return (self.trace is None and self.quiet >= CROSSING_QUIET and port < LANE_PORTS
                and self.model.ports[port].enable)

    def idle(self, cycles):
        if cycles > 0:
            self.elapsed += cycles
            self.quiet += cycles
            self.command(OP_IDLE, cycles)

    def wait_core(self, cycles):
        self.elapsed += cycles // 2
        self.quiet += cycles * 4 // 9
        self.command(OP_WAIT, cycles)

    def cfg_write(self, address, value):
        self.command(OP_CFG_WRITE, (address & 0xFF) << 64 | (value & 0xFFFFFFFF))
        self._apply("write", address, value)

    def cfg_read(self, address, expect=None, mask=0xFFFFFFFF):
        if expect is None:
            expect = self.model.read_register(address)
        self.command(OP_CFG_READ, (address & 0xFF) << 96 | (mask & 0xFFFFFFFF) << 64 | (expect & 0xFFFFFFFF))

    def cfg_read_at_most(self, address, limit):
        """A counter that may have missed words lost in flight."""
        self.command(OP_CFG_READ, 1 << 105 | (address & 0xFF) << 96 | 0xFFFFFFFF << 64 | (limit & 0xFFFFFFFF))

    def cfg_read_prbs(self):
        """PRBS against the bench's own count of PRBs in descriptors."""
        self.command(OP_CFG_READ, 1 << 104 | REG_PRBS << 96)

    def cfg_read_upper(self, address, value, overruns=False):
        """A counter that must have reached its upper half: value exactly, or with overruns
        value plus the starts of symbol of the last burst that raised no section read."""
        self.command(OP_CFG_READ, 1 << 107 | int(overruns) << 106 | (address & 0xFF) << 96
                     | 0xFFFFFFFF << 64 | (value & 0xFFFFFFFF))

    def burst(self, kind, count, fields=0):
        """Words that the bench builds itself: bad ports, starts of symbol, or whole symbols."""
        self.command(OP_BURST, kind << 112 | (fields & 0xFFFFFFFF) << 32 | (count & 0xFFFFFFFF))
        self.quiet = 0

    def rl(self, value):
        self.command(OP_RL, value & 0xF)
        self.offset_changes.append(self.elapsed)
        self._apply("rl", value)

    def table(self, port, symbol, row):
        self.command(OP_TABLE, ((port & 7) << 4 | (symbol & 0xF)) << 64 | row)
        self._apply("table", port, symbol, row)

    def reset(self, core=False, dfe=False, delay_ps=0, core_ps=CORE_RESET_PS, dfe_ps=DFE_RESET_PS,
              blocking=True, post_edges=0, post_core=False):
        """Pulse resets; with blocking the stream resumes post_edges clock edges after both end."""
        which = int(core) | int(dfe) << 1
        value = (post_edges & 0xFF) << 104 | int(post_core) << 103 | int(blocking) << 98 | which << 96
        value |= (delay_ps & 0xFFFFFFFF) << 64 | (core_ps & 0xFFFFFFFF) << 32 | (dfe_ps & 0xFFFFFFFF)
        self.command(OP_RESET, value)
        self.quiet = 0

    def after_reset(self, post_edges=3, post_core=True):
        """Wait until every reset has ended, then post_edges edges of core_clk or dfe_clk."""
        self.command(OP_RESET, (post_edges & 0xFF) << 104 | int(post_core) << 103 | 1 << 98)
        self.quiet = 0

    def model_word(self, port, data, sos=False, time=0):
        """A word that the model takes but the bench never sends (completes a
        section for the expected stream of a PREFIX segment)."""
        self._apply("word", port, data, sos, time, False)

    def dfe_period(self, period_fs):
        self.command(OP_DFE_PERIOD, period_fs)

    def silent(self, mask):
        self.command(OP_SILENT, mask & 0xFF)

    def measure(self, start, width=0):
        self.command(OP_MEASURE, (width & 0x1F) << 4 | int(start))

    def end(self):
        self.command(OP_END, 0)

    # Configuration helpers

    def setup_port(self, port, noise_floor=0, grant=16, enable=1):
        self.cfg_write(REG_NOISE_FLOOR(port), noise_floor)
        self.cfg_write(REG_GRANT(port), grant)
        self.cfg_write(REG_ENABLE(port), enable)

    # Segments

    def begin(self, mode):
        """Start a segment whose model ops are replayed at its end."""
        assert self.trace is None
        self.mode = mode
        self.snapshot = self.model.copy()
        self.trace = []

    def silent_disabled(self):
        """Ports that the model holds disabled must stay silent from now on."""
        self.silent(sum(1 << number for number, port in enumerate(self.model.ports) if not port.enable))

    def end_segment(self, variants=None, timeout=SEGMENT_TIMEOUT, quiet=SEGMENT_QUIET, after_core_reset=False,
                    allow_empty=False, chunks=None, lost_last_min=0):
        """Close a segment and write its expected streams.

        EXACT: the model's streams. PREFIX: the streams without the reset; the
        model then takes the core reset. ALT: one model run per variant (a list
        of trace ops); each port must give one of the streams. ALT with chunks
        (port: list of chunks, each a list of (stream, drops last PRB)): those
        ports must give one alternative of every chunk in turn, the others the
        trace's own stream. FREE: no check.
        """
        mode = self.mode
        reads = []
        if self.trace is None:
            streams = [per_port(self.model.take_words())]
            reads = self.model.take_section_reads()
        elif mode == MODE_ALT and chunks is not None:
            model = self.snapshot
            model.offset_source = self._offset_seen
            self.model = model
            model.take_words()
            for entry in self.trace:
                run_op(model, entry[0], entry[1:])
            streams = [per_port(model.take_words())]
        elif mode == MODE_ALT:
            streams = []
            finals = []
            for trace in variants(self.trace):
                model = self.snapshot.copy()
                model.offset_source = None
                model.take_words()
                for entry in trace:
                    run_op(model, entry[0], entry[1:])
                streams.append(per_port(model.take_words()))
                finals.append(model)
            levels = {tuple(port.level for port in model.ports) for model in finals}
            assert len(levels) == 1, f"{self.name}: variants end at different levels {levels}"
            self.model = finals[0]
            self.model.offset_source = self._offset_seen
        else:
            model = self.snapshot
            model.offset_source = self._offset_seen
            self.model = model
            model.take_words()
            for entry in self.trace:
                run_op(model, entry[0], entry[1:])
            streams = [per_port(model.take_words())]
            if mode == MODE_FREE:
                streams = [[[] for _ in range(LANE_PORTS)]]
        if not allow_empty and mode != MODE_FREE:
            assert any(stream for variant in streams for stream in variant), \
                f"{self.name}: segment {len([r for r in self.records if r >> 72 == REC_SEGMENT])} expects no word"
        if after_core_reset:
            self.model.core_reset()
        self.model.take_section_reads()
        self.trace = None
        self.snapshot = None

        self.command(OP_SEGMENT, lost_last_min << 64 | (quiet & 0xFFFFFFFF) << 32 | (timeout & 0xFFFFFFFF))
        self.records.append(REC_SEGMENT << 72 | mode)
        for port in range(LANE_PORTS):
            if chunks is not None and port in chunks:
                for chunk in chunks[port]:
                    self.records.append(REC_CHUNK << 72 | port)
                    for alternative, lost_last in chunk:
                        self.records.append(REC_ALT << 72 | int(lost_last) << 3 | port)
                        for word in alternative:
                            self.records.append(REC_WORD << 72 | port << 68 | word.kind << 64 | word.data)
                continue
            seen = []
            for variant in streams:
                if variant[port] not in seen:
                    seen.append(variant[port])
            for alternative in seen:
                self.records.append(REC_ALT << 72 | port)
                for word in alternative:
                    self.records.append(REC_WORD << 72 | port << 68 | word.kind << 64 | word.data)
        if mode == MODE_EXACT:
            for port, symbol, accepted in reads:
                self.records.append(REC_READ << 72 | int(not accepted) << 8 | port << 4 | symbol)
        self.mode = MODE_EXACT

    def stats(self, packets):
        """Totals of packets, runs, PRBs and payload bytes since the last check."""
        runs = sum(len(packet.runs) for packet in packets)
        prbs = sum(len(packet.prbs) for packet in packets)
        payload = sum(len(packet.payload) for packet in packets)
        value = len(packets) << 90 | runs << 60 | prbs << 30 | payload
        self.command(OP_STATS, value)
        return runs, prbs, payload

    def check_offsets(self):
        """Every rl_offset change lies clear of the packet starts before it (in dfe_clk cycles)."""
        for change in self.offset_changes:
            for index, port in self.packet_starts:
                assert not (change - OFFSET_LATENCY_WORDS <= index <= change), \
                    f"{self.name}: packet start of port {port} at word {index} near offset change at {change}"

    # Output

    def write(self, directory):
        self.end()
        self.records.append(REC_END << 72)
        header = f"// Generated by model/gen_lane_cases.py for +test={self.name}; do not edit\n"
        with open(os.path.join(directory, f"{self.name}_cmd.hex"), "w") as handle:
            handle.write(header)
            for value in self.commands:
                handle.write(f"{value:032x}\n")
        with open(os.path.join(directory, f"{self.name}_exp.hex"), "w") as handle:
            handle.write(header)
            for value in self.records:
                handle.write(f"{value:020x}\n")
        print(f"{self.name}: {len(self.commands)} commands, {len(self.records)} expected records, "
              f"{self.crossings} starts of symbol timed across the crossing")


def run_op(model, op, args):
    if op == "word":
        model.dfe_word(*args)
    elif op == "write":
        model.write_register(*args)
    elif op == "rl":
        model.set_rl_offset(*args)
    elif op == "table":
        model.set_table_row(*args)
    elif op == "dfe_reset":
        model.dfe_reset()
    elif op == "overflow":
        model.fifo_overflow()
    else:
        raise ValueError(op)


def per_port(words):
    streams = [[] for _ in range(LANE_PORTS)]
    for word in words:
        streams[word.port].append(word)
    return streams


# Stimulus

def random_re(rng, amplitude):
    return (max(-32768, min(32767, int(rng.gauss(0, amplitude)))),
            max(-32768, min(32767, int(rng.gauss(0, amplitude)))))


def random_prb(rng, amplitude):
    return [random_re(rng, amplitude) for _ in range(RES_PER_PRB)]


def prb_at_level(rng, h, noise_floor=0, re_mask=0xFFF):
    """A PRB whose muted energy gives exactly level target h."""
    floor_bit = max(noise_floor, 1).bit_length() - 1
    energy_bit = h + floor_bit + 3
    amplitude = math.sqrt((1.5 * 2 ** energy_bit) / 24)
    for _ in range(2000 if amplitude > 8 else 0):
        res = [random_re(rng, amplitude) for _ in range(RES_PER_PRB)]
        _, energy, _ = mute_prb(res, re_mask, noise_floor)
        if level_target(energy, noise_floor) == h:
            return res
        amplitude *= 1.0 + 0.1 * (rng.random() - 0.5)
    # Build small energies exactly
    remaining = int(1.5 * 2 ** energy_bit)
    res = []
    for k in range(RES_PER_PRB):
        value = math.isqrt(remaining // (RES_PER_PRB - k))
        remaining -= value * value
        res.append((rng.choice((-1, 1)) * value, 0))
    _, energy, _ = mute_prb(res, re_mask, noise_floor)
    if level_target(energy, noise_floor) == h:
        return res
    raise RuntimeError(f"no PRB for level target {h}")


def uniform_prb(rng, amplitude):
    """Every RE has the same energy, so any 12 REs give the same PRB energy."""
    return [(rng.choice((-1, 1)) * amplitude, rng.choice((-1, 1)) * amplitude) for _ in range(RES_PER_PRB)]


def symbol_words(prbs):
    res = [re for prb in prbs for re in prb]
    return [dfe_data(res[index], res[index + 1]) for index in range(0, len(res), 2)]


class Stream:
    """Words of one port for one symbol."""

    def __init__(self, port, time, words):
        self.port = port
        self.time = time
        self.words = words
        self.next = 0

    def done(self):
        return self.next >= len(self.words)


def send_interleaved(case, streams, rng=None, idle_chance=0.0, order="round"):
    """Send port streams word by word, round robin or in random order."""
    active = [stream for stream in streams if not stream.done()]
    while active:
        if order == "round":
            batch = list(active)
        else:
            batch = [rng.choice(active)]
        for stream in batch:
            index = stream.next
            case.word(stream.port, stream.words[index], sos=index == 0 and stream.time is not None,
                      time=stream.time or 0)
            stream.next += 1
            if rng is not None and rng.random() < idle_chance:
                case.idle(rng.randint(1, 3))
        active = [stream for stream in streams if not stream.done()]


def send_rounds(case, streams, rounds):
    """Send a number of round-robin rounds of the streams that have words left."""
    for _ in range(rounds):
        for stream in streams:
            if not stream.done():
                index = stream.next
                case.word(stream.port, stream.words[index], sos=index == 0, time=stream.time)
                stream.next += 1


def finish_in_model(case, streams):
    """Give the model the words that the bench will never send."""
    for stream in streams:
        while not stream.done():
            index = stream.next
            case.model_word(stream.port, stream.words[index], sos=index == 0, time=stream.time)
            stream.next += 1


def drain(case):
    case.wait_core(400)


def traffic_prbs(rng, count, amplitude=3000):
    return [uniform_prb(rng, amplitude) for _ in range(count)]


def variants_cut(cut_low, cut_high, after_drop=0):
    """DFE reset variants: the words before the cut reached the core side, and
    up to after_drop words after the reset were refused."""

    def build(trace):
        reset_at = next(index for index, entry in enumerate(trace) if entry[0] == "dfe_reset")
        before = trace[:reset_at]
        after = trace[reset_at + 1:]
        positions = [index for index, entry in enumerate(before) if entry[0] == "word"]
        result = []
        low = min(max(0, cut_low), len(positions))
        for cut in range(low, max(low, min(cut_high, len(positions))) + 1):
            keep = before[:positions[cut]] if cut < len(positions) else list(before)
            keep += [entry for entry in before[len(keep):] if entry[0] != "word"]
            for drop in range(after_drop + 1):
                later = list(after)
                dropped = [index for index, entry in enumerate(later) if entry[0] == "word"][:drop]
                for index in reversed(dropped):
                    del later[index]
                result.append(keep + [("dfe_reset",)] + later)
        return result

    return build


# Runs

def case_interleave(seed):
    """Eight ports interleaved word by word across symbol boundaries."""
    case = Case("interleave", seed, watchdog_us=60)
    rng = case.rng
    grants = [16, 12, 9, 16, 7, 16, 14, 10]
    for port in range(LANE_PORTS):
        case.setup_port(port, noise_floor=rng.choice((0, 64, 4096, 100000)), grant=grants[port])

    # Every section ends at the last PRB sent, so all ports finish within eight words
    sent_prbs = 26
    for symbol in range(4):
        for port in range(LANE_PORTS):
            start = rng.randint(0, 6) if port % 2 else 0
            count = sent_prbs - start if port < 6 else rng.randint(4, sent_prbs - start - 1)
            mask = 0xFFF if port % 3 else rng.getrandbits(12)
            case.table(port, symbol, encode_section_row(mask, rng.getrandbits(12), start, count,
                                                        spare=rng.getrandbits(21)))
    for symbol in range(4):
        streams = []
        for port in range(LANE_PORTS):
            prbs = [random_prb(rng, rng.choice((40, 300, 2000, 9000))) for _ in range(sent_prbs)]
            streams.append(Stream(port, symbol_time(17, 3, symbol // 2, symbol), symbol_words(prbs)))
        send_interleaved(case, streams)
    drain(case)
    case.end_segment()

    # Random order with gaps, symbols 4 to 7
    for symbol in range(4, 8):
        for port in range(LANE_PORTS):
            start = rng.randint(0, 10)
            case.table(port, symbol, encode_section_row(rng.getrandbits(12) | 0x801, rng.getrandbits(12),
                                                        start, rng.randint(1, 24 - start)))
    for symbol in range(4, 8):
        streams = []
        for port in range(LANE_PORTS):
            prbs = [random_prb(rng, rng.choice((100, 1500, 12000))) for _ in range(24)]
            streams.append(Stream(port, symbol_time(200, 9, 33, symbol), symbol_words(prbs)))
        send_interleaved(case, streams, rng=rng, idle_chance=0.05, order="random")
    drain(case)
    case.end_segment()

    # Fill the PRB queue: every port completes a PRB, then every port starts a symbol early
    for symbol in range(8, 12):
        for port in range(LANE_PORTS):
            case.table(port, symbol, encode_section_row(0xFFF, rng.getrandbits(12), 0, 12))
    case.table(0, 12, encode_section_row(0xFFF, 0xEEE, 0, 1))
    for symbol in range(8, 13):
        words = [symbol_words(traffic_prbs(rng, 5, 9000)) for _ in range(LANE_PORTS)]
        time = symbol_time(201, 0, 0, symbol)
        for port in range(LANE_PORTS):
            case.word(port, words[port][0], sos=True, time=time)
        if symbol == 12:
            break

        # Hold back the last word of each PRB so that all eight complete together
        for prb in range(5):
            for port in range(LANE_PORTS):
                for index in range(max(1, 6 * prb), 6 * prb + 5):
                    case.word(port, words[port][index])
            for port in range(LANE_PORTS):
                case.word(port, words[port][6 * prb + 5])
    drain(case)
    case.end_segment()
    case.cfg_read(REG_PRBS)
    case.cfg_read(REG_BADPORT, 0)
    case.cfg_read(REG_SOS_OVERRUN, 0)
    case.cfg_read(REG_FIFO_OVF, 0)

    # Every port ends every symbol early after four PRBs, at the rule's limit: no PRB is dropped
    for port in range(LANE_PORTS):
        case.cfg_write(REG_GRANT(port), 10)
    early_symbols(case, rng, POOL_SAFE_PRBS, POOL_SAFE_SYMBOLS, first_symbol=13, start_prb=0, num_prb=8,
                  section_base=0x900)
    drain(case)
    case.end_segment()
    case.cfg_read(REG_PRBS)
    case.cfg_read_prbs()
    case.cfg_read(REG_SOS_OVERRUN, 0)

    # Every port ends every symbol early after two PRBs, beyond the rule: PRBs are dropped
    exhaust_at_nominal(case, rng)
    case.cfg_read(REG_FIFO_OVF, 0)
    return case


def early_symbols(case, rng, prbs, count, first_symbol, start_prb, num_prb, section_base):
    """Symbols of a few PRBs on every port, each ended early by the next, with all ports completing
    their PRBs in the same round of words. A last start of symbol closes the last symbols."""
    for number in range(count + 1):
        symbol = (first_symbol + number) % 16
        for port in range(LANE_PORTS):
            case.table(port, symbol, encode_section_row(0xFFF, section_base | port << 4 | symbol, start_prb, num_prb))
    for number in range(count + 1):
        symbol = (first_symbol + number) % 16
        time = symbol_time(202, 0, number, symbol)
        words = [symbol_words(traffic_prbs(rng, prbs, 5000)) for _ in range(LANE_PORTS)]
        for port in range(LANE_PORTS):
            case.word(port, words[port][0], sos=True, time=time)
        if number == count:
            break
        for prb in range(prbs):
            for port in range(LANE_PORTS):
                for index in range(max(1, 6 * prb), 6 * prb + 5):
                    case.word(port, words[port][index])
            for port in range(LANE_PORTS):
                case.word(port, words[port][6 * prb + 5])


def exhaust_at_nominal(case, rng):
    """At the specified clocks, symbols of two PRBs in sections of three on every port in step,
    which brings 16 PRBs and 8 close markers for the compressor in every 96 words: more than the
    rule allows, so the pool runs dry and any PRB may be dropped."""
    prbs = 2
    symbols = [[] for _ in range(LANE_PORTS)]
    for number in range(POOL_DRY_SYMBOLS + 1):
        symbol = number % 16
        time = symbol_time(203, 1, number // 16, symbol)
        for port in range(LANE_PORTS):
            if number < 16:
                case.table(port, symbol, encode_section_row(0xFFF, 0xA00 | port << 4 | symbol, 0, 3))
            data = symbol_words(traffic_prbs(rng, prbs, 5000))
            if number == POOL_DRY_SYMBOLS:
                data = data[:1]
            symbols[port].append(([(value, index == 0, time, False) for index, value in enumerate(data)], 3))

    case.begin(MODE_ALT)
    before = case.snapshot.prbs
    chunks = {port: pool_chunks(case.snapshot, port, symbols[port]) for port in range(LANE_PORTS)}
    for number in range(POOL_DRY_SYMBOLS + 1):
        words = [symbols[port][number][0] for port in range(LANE_PORTS)]
        for port in range(LANE_PORTS):
            value, sos, time, overrun = words[port][0]
            case.word(port, value, sos=sos, time=time, overrun=overrun)
        if number == POOL_DRY_SYMBOLS:
            break
        for prb in range(prbs):
            for port in range(LANE_PORTS):
                for index in range(max(1, 6 * prb), 6 * prb + 5):
                    value, sos, time, overrun = words[port][index]
                    case.word(port, value, sos=sos, time=time, overrun=overrun)
            for port in range(LANE_PORTS):
                value, sos, time, overrun = words[port][6 * prb + 5]
                case.word(port, value, sos=sos, time=time, overrun=overrun)
    drain(case)
    case.end_segment(chunks=chunks)
    print(f"{case.name}: {case.model.prbs - before} PRBs sent beyond the pool rule")

    # Demand drops, each missing from PRBS, and no symbol refused
    case.cfg_read_at_most(REG_PRBS, case.model.prbs - POOL_DROPS_MIN)
    case.cfg_read_prbs()
    case.cfg_read(REG_SOS_OVERRUN, 0)


def case_extremes(seed):
    """Widths 1 and 16, full-scale samples, muted PRBs and sections at the carrier's edges."""
    case = Case("extremes", seed, watchdog_us=60)
    rng = case.rng
    full = 32767

    def edge_prb():
        return [(rng.choice((-32768, 32767, -32767, rng.randint(-32768, 32767))),
                 rng.choice((-32768, 32767, rng.randint(-32768, 32767)))) for _ in range(RES_PER_PRB)]

    case.setup_port(0, grant=1)
    case.setup_port(1, grant=16)
    case.setup_port(2)
    case.setup_port(3, noise_floor=0xFFFFFFFF)
    case.setup_port(4, grant=0)
    case.setup_port(5, grant=20)
    case.setup_port(6, noise_floor=2 * 1000 * 1000)
    case.setup_port(7, noise_floor=1)
    case.table(0, 0, encode_section_row(0xFFF, 0xABC, 0, 273))
    case.table(1, 0, encode_section_row(0xFFF, 0xFFF, 262, 40))
    case.table(2, 0, encode_section_row(0x000, 0x001, 0, 5))
    case.table(3, 0, encode_section_row(0xFFF, 0x002, 3, 4))
    case.table(4, 0, encode_section_row(0xFFF, 0x003, 0, 1))
    case.table(5, 0, encode_section_row(0xFFF, 0x004, 2, 0))
    case.table(6, 0, encode_section_row(0x5A5, 0x005, 1, 6))
    case.table(7, 0, encode_section_row(0x801, 0x006, 0, 8))

    # Full carrier on ports 0 and 1, short symbols on the others
    streams = [Stream(0, symbol_time(255, 15, 63, 0), symbol_words([edge_prb() for _ in range(273)])),
               Stream(1, symbol_time(0, 0, 0, 0), symbol_words([edge_prb() for _ in range(274)]))]
    streams.append(Stream(2, symbol_time(1, 2, 3, 0), symbol_words([edge_prb() for _ in range(6)])))
    streams.append(Stream(3, symbol_time(1, 2, 3, 0),
                          symbol_words([[(-32768, -32768)] * RES_PER_PRB for _ in range(8)])))
    streams.append(Stream(4, symbol_time(1, 2, 3, 0), symbol_words([edge_prb() for _ in range(3)])))
    streams.append(Stream(5, symbol_time(1, 2, 3, 0), symbol_words([edge_prb() for _ in range(4)])))
    boundary = [(1000, 1000), (1000, 999), (999, 1000), (1414, 0)] * 3
    streams.append(Stream(6, symbol_time(1, 2, 3, 0),
                          symbol_words([boundary] + [random_prb(rng, 1000) for _ in range(6)])))
    tiny = [(0, 0), (1, 0), (0, -1), (-1, -1)] * 3
    streams.append(Stream(7, symbol_time(1, 2, 3, 0),
                          symbol_words([tiny] + [random_prb(rng, 3) for _ in range(8)])))
    send_interleaved(case, streams)
    drain(case)
    case.end_segment()

    # Offset 15 with grant 16 gives width 1, full scale with offset 0 gives 16
    case.cfg_write(REG_GRANT(0), 16)
    case.rl(15)
    case.table(0, 1, encode_section_row(0xFFF, 0x7FF, 100, 20))
    case.table(1, 1, encode_section_row(0xFFF, 0x800, 0, 17))
    case.table(4, 1, encode_section_row(0xFFF, 0x801, 0, 6))
    case.table(5, 1, encode_section_row(0xFFF, 0x802, 0, 6))
    prbs = [[(full, -32768)] * RES_PER_PRB for _ in range(120)]
    send_interleaved(case, [Stream(0, symbol_time(3, 4, 5, 1), symbol_words(prbs))])
    case.idle(100)
    case.rl(0)
    loud = [[(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(RES_PER_PRB)] for _ in range(6)]
    send_interleaved(case, [Stream(1, symbol_time(3, 4, 5, 1), symbol_words([edge_prb() for _ in range(17)])),
                            Stream(4, symbol_time(3, 4, 5, 1), symbol_words(loud)),
                            Stream(5, symbol_time(3, 4, 5, 1), symbol_words(loud))])
    widths = {run.width for packet in case.model.packets if packet.port in (4, 5) for run in packet.runs}
    assert widths == {16}, f"extremes: grant 0 and 20 give widths {widths}"
    drain(case)
    case.end_segment()
    case.cfg_read(REG_PRBS)

    # Payload of exactly 448 bytes closes the packet, 447 leaves room for one more PRB
    case.cfg_write(REG_NOISE_FLOOR(3), 0)
    case.table(2, 2, encode_section_row(0xFFF, 0x222, 0, 16))
    case.table(3, 2, encode_section_row(0xFFF, 0x333, 0, 16))
    closing = [prb_at_level(rng, 29) for _ in range(8)] + [prb_at_level(rng, 14) for _ in range(8)]
    roomy = [prb_at_level(rng, 20) for _ in range(11)] + [prb_at_level(rng, 23) for _ in range(5)]
    send_interleaved(case, [Stream(2, symbol_time(3, 4, 5, 2), symbol_words(closing)),
                            Stream(3, symbol_time(3, 4, 5, 2), symbol_words(roomy))])
    drain(case)
    packets = case.model.take_packets()
    sizes = [(packet.port, len(packet.payload)) for packet in packets]
    assert (2, 448) in sizes and (3, 487) in sizes, f"extremes: byte-limit packets missing, got {sizes}"
    case.end_segment()

    # Empty sections release their entry at once, so a start of symbol right after an early one finds it free
    empty = [(0, 0), (300, 5), (700, 10), (1023, 511), (273, 1)]
    for port, (start, count) in enumerate(empty):
        case.setup_port(port, grant=12)
        case.table(port, 4, encode_section_row(0xFFF, 0x440 + port, start, count))
        case.table(port, 5, encode_section_row(0xFFF, 0x550 + port, 0, 4))
        case.table(port, 6, encode_section_row(0xFFF, 0x660 + port, 0, 2))
    send_interleaved(case, [Stream(port, symbol_time(3, 4, 6, 4), symbol_words([edge_prb() for _ in range(3)]))
                            for port in range(len(empty))])
    early = [Stream(port, symbol_time(3, 4, 6, 5), symbol_words([edge_prb()])[:1]) for port in range(len(empty))]
    send_interleaved(case, early)
    send_interleaved(case, [Stream(port, symbol_time(3, 4, 6, 6), symbol_words([edge_prb() for _ in range(2)]))
                            for port in range(len(empty))])
    drain(case)
    packets = case.model.take_packets()
    assert sorted(packet.port for packet in packets) == list(range(len(empty)))
    case.end_segment()
    case.cfg_read(REG_SOS_OVERRUN, 0)
    case.cfg_read(REG_PRBS)

    # Ports that ran past PRB 272 leave the other ports alone
    for port in (1, 2, 5, 6):
        case.setup_port(port, grant=12)
        case.table(port, 7, encode_section_row(0xFFF, 0x770 + port, 272, 1))
        case.table(port, 8, encode_section_row(0xFFF, 0x880 + port, 0, 4))
    send_interleaved(case, [Stream(port, symbol_time(3, 4, 7, 7), symbol_words(traffic_prbs(rng, 275)))
                            for port in (2, 5)])
    case.idle(20)
    send_interleaved(case, [Stream(port, symbol_time(3, 4, 7, 8), symbol_words(traffic_prbs(rng, 4)))
                            for port in (1, 6)])
    drain(case)
    case.end_segment()
    case.cfg_read(REG_PRBS)
    case.check_offsets()
    return case


def case_threshold(seed):
    """Energies that straddle width thresholds, checked for runs and bits per RE."""
    case = Case("threshold", seed, watchdog_us=40)
    rng = case.rng
    floors = [0, 0, 0, 0, 0, 4096, 100000, 1 << 20]
    for port in range(LANE_PORTS):
        case.setup_port(port, noise_floor=floors[port], grant=16 if port != 7 else 6)
        case.table(port, 2, encode_section_row(0xFFF, 0x100 + port, 0, 60))

    # Level targets per PRB: steady, straddling, toggling and ramping
    patterns = {
        0: [12, 13] * 30,
        1: [11, 14] * 30,
        2: [12, 15, 13, 12, 11, 12, 13, 14, 16, 13] * 6,
        3: [6, 16] * 30,
        4: [min(20, 4 + index // 3) for index in range(30)] + [max(4, 20 - index // 3) for index in range(30)],
        5: [rng.choice((9, 10)) for _ in range(60)],
        6: [rng.choice((7, 8, 9)) for _ in range(60)],
        7: [rng.choice((5, 6)) for _ in range(60)],
    }
    streams = []
    for port in range(LANE_PORTS):
        prbs = [prb_at_level(rng, h, floors[port]) for h in patterns[port]]
        streams.append(Stream(port, symbol_time(9, 1, 2, 2), symbol_words(prbs)))
    send_interleaved(case, streams)
    drain(case)
    packets = case.model.take_packets()
    case.end_segment()
    runs, prbs, payload = case.stats(packets)
    print(f"threshold: {len(packets)} packets, {runs / len(packets):.3f} runs per packet, "
          f"{8 * payload / (12 * prbs):.3f} payload bits per RE")
    case.cfg_read(REG_PRBS)

    # Four runs of two or three PRBs, with the widths swapped in the second symbol
    pairs = [(6, 16), (4, 14), (10, 20), (12, 26), (8, 22), (1, 18), (14, 24), (2, 12)]
    for port in range(LANE_PORTS):
        case.setup_port(port, noise_floor=0, grant=16)
        case.table(port, 3, encode_section_row(0xFFF, 0x130 + port, 0, 40))
        case.table(port, 4, encode_section_row(0xFFF, 0x140 + port, 0, 40))
    for symbol, length in ((3, 2), (4, 3)):
        streams = []
        for port in range(LANE_PORTS):
            first, second = pairs[port] if symbol == 3 else pairs[port][::-1]
            levels = ([first] * length + [second] * length) * 20
            prbs = [prb_at_level(rng, h) for h in levels[:40]]
            streams.append(Stream(port, symbol_time(9, 1, 2, symbol), symbol_words(prbs)))
        send_interleaved(case, streams)
    drain(case)
    packets = case.model.take_packets()
    assert all(len(packet.runs) == 4 for packet in packets if len(packet.prbs) > 9)
    case.end_segment()
    case.stats(packets)
    return case


def case_first_symbol(seed):
    """First symbol after each reset, an enable and a gap, and early starts of symbol."""
    case = Case("first_symbol", seed, watchdog_us=60)
    rng = case.rng

    for port in range(LANE_PORTS):
        for number in range(16):
            case.table(port, number, encode_section_row(rng.getrandbits(12) | 0x400, port << 8 | number << 4 | 5,
                                                        rng.randint(0, 6), rng.randint(2, 9)))

    def symbol(port, number, prbs=16, amplitude=2500):
        data = symbol_words([random_prb(rng, amplitude) for _ in range(prbs)])
        return Stream(port, symbol_time(40 + number, 2, 7, number), data)

    # After the power-up reset: symbol 5 on port 0, symbol 9 on port 1
    case.setup_port(0, noise_floor=300)
    case.setup_port(1)
    send_interleaved(case, [symbol(0, 5), symbol(1, 9)])
    drain(case)
    case.end_segment()

    # After a core reset
    case.reset(core=True, post_edges=3, post_core=True)
    case.model.core_reset()
    case.cfg_read(REG_ENABLE(0), 0)
    case.setup_port(0)
    case.setup_port(1)
    case.setup_port(2, noise_floor=5000, grant=11)
    case.table(2, 3, encode_section_row(0xFFF, 0x233, 1, 9))
    send_interleaved(case, [symbol(0, 7), symbol(2, 3)])
    drain(case)
    case.end_segment()

    # After a DFE reset between symbols
    case.reset(dfe=True)
    case._apply("dfe_reset")
    case.idle(20)
    send_interleaved(case, [symbol(0, 11), symbol(2, 0)])
    drain(case)
    case.end_segment()

    # After an enable; words before the start of symbol are dropped
    case.setup_port(3, grant=13)
    case.word(3, rng.getrandbits(64))
    send_interleaved(case, [symbol(3, 2)])
    drain(case)
    case.cfg_write(REG_ENABLE(0), 0)
    case.cfg_write(REG_ENABLE(0), 1)
    for _ in range(12):
        case.word(0, rng.getrandbits(64))
    send_interleaved(case, [symbol(0, 4)])
    drain(case)

    # A disabled port sends nothing
    case.cfg_write(REG_ENABLE(3), 0)
    drain(case)
    case.silent_disabled()
    send_interleaved(case, [symbol(3, 5), symbol(0, 6)])
    drain(case)
    case.end_segment()

    # Symbols 10 to 13 only, then a gap and out of order
    for number in (10, 11, 12, 13):
        send_interleaved(case, [symbol(1, number, prbs=15)])
    case.idle(1500)
    for number in (12, 13, 10, 11, 13):
        send_interleaved(case, [symbol(1, number, prbs=15)])
        case.idle(rng.randint(0, 200))
    drain(case)
    case.end_segment()

    # Early start of symbol in mid-PRB, at a PRB boundary and inside the last PRB
    case.table(2, 6, encode_section_row(0xFFF, 0x266, 0, 20))
    case.table(2, 7, encode_section_row(0xFFF, 0x277, 0, 20))
    case.table(2, 8, encode_section_row(0xFFF, 0x288, 2, 6))
    case.table(2, 9, encode_section_row(0xFFF, 0x299, 0, 3))
    early = symbol(2, 6, prbs=20)
    early.words = early.words[:33]
    send_interleaved(case, [early, symbol(1, 14)])
    boundary = symbol(2, 7, prbs=20)
    boundary.words = boundary.words[:36]
    send_interleaved(case, [boundary])
    inside_last = symbol(2, 8, prbs=8)
    inside_last.words = inside_last.words[:45]
    send_interleaved(case, [inside_last])
    send_interleaved(case, [symbol(2, 9, prbs=4)])
    drain(case)
    case.end_segment()

    # Early start of symbol with no complete PRB, then a DFE reset mid-symbol on an idle bus
    case.setup_port(3, grant=13)
    case.setup_port(4)
    short = symbol(4, 1, prbs=1)
    short.words = short.words[:3]
    send_interleaved(case, [short, symbol(0, 3, prbs=9)])
    send_interleaved(case, [symbol(4, 2, prbs=12)])
    partial = [symbol(port, 12, prbs=14) for port in range(5)]
    for index, stream in enumerate(partial):
        stream.words = stream.words[:20 + 7 * index]
    send_interleaved(case, partial)
    case.idle(200)
    case.reset(dfe=True)
    case._apply("dfe_reset")
    case.idle(20)
    for port in range(5):
        case.word(port, rng.getrandbits(64))
        case.table(port, 13, encode_section_row(0xFFF, 0x3D0 + port, 0, 5))
    send_interleaved(case, [symbol(port, 13, prbs=5) for port in range(5)])
    drain(case)
    case.end_segment()
    case.cfg_read(REG_PRBS)
    case.cfg_read(REG_SOS_OVERRUN, 0)
    return case


def case_rl_offset(seed):
    """rl_offset changes taken only at packet starts."""
    case = Case("rl_offset", seed, watchdog_us=40)
    rng = case.rng
    case.setup_port(0, grant=16)
    case.setup_port(1, grant=13)
    case.setup_port(5, grant=9)
    for symbol in range(3):
        case.table(0, symbol, encode_section_row(0xFFF, 0x010 + symbol, 0, 48))
        case.table(1, symbol, encode_section_row(0xFFF, 0x020 + symbol, 8, 40))
    case.table(5, 0, encode_section_row(0xFFF, 0x050, 0, 20))

    # Change the offset mid-packet, once no packet start is in flight
    values = [3, 1, 7, 15, 0, 2, 4, 6, 9, 1]
    last_change = -1
    for symbol in range(3):
        words0 = symbol_words([prb_at_level(rng, 20) for _ in range(48)])
        words1 = symbol_words([prb_at_level(rng, 16) for _ in range(48)])
        time = symbol_time(77, 5, 11, symbol)
        for index in range(len(words0)):
            latest = max([start for start, _ in case.packet_starts] or [-10 ** 6])
            quiet = case.elapsed - latest > OFFSET_LATENCY_WORDS + 2
            used = any(start > last_change for start, _ in case.packet_starts)
            if values and quiet and used:
                case.rl(values.pop(0))
                last_change = case.elapsed
            case.word(0, words0[index], sos=index == 0, time=time)
            case.word(1, words1[index], sos=index == 0, time=time)
        case.idle(rng.randint(2, 80))
    assert not values, "rl_offset test ran out of packets before its offset changes"

    # Change during a gap, then a single port
    case.idle(300)
    case.rl(5)
    send_interleaved(case, [Stream(5, symbol_time(1, 1, 1, 0),
                                   symbol_words([prb_at_level(rng, 18) for _ in range(20)]))])
    drain(case)
    packets = case.model.take_packets()
    case.end_segment()
    offsets = sorted({packet.offset for packet in packets})
    print(f"rl_offset: {len(packets)} packets at offsets {offsets}")
    case.rl(0)
    case.check_offsets()
    return case


def case_registers(seed):
    """Register access, BADPORT, FIFO_OVF on an overdriven bus, SOS_OVERRUN and PRBS."""
    case = Case("registers", seed, watchdog_us=40)
    rng = case.rng

    # Reset values and unused words
    for address in list(range(0, 68)) + [68, 69, 100, 128, 200, 255]:
        case.cfg_read(address)

    # Field widths and read-only words
    case.cfg_write(REG_NOISE_FLOOR(3), 0xA5A55A5A)
    case.cfg_write(REG_GRANT(3), 0xFFFFFFFF)
    case.cfg_write(REG_ENABLE(3), 0xFFFFFFFE)
    case.cfg_write(REG_NOISE_FLOOR(7), 0xFFFFFFFF)
    case.cfg_write(3, 0xFFFFFFFF)
    case.cfg_write(REG_BADPORT, 55)
    case.cfg_write(REG_PRBS, 55)
    case.cfg_write(REG_SOS_OVERRUN, 55)
    case.cfg_write(REG_FIFO_OVF, 1)
    case.cfg_write(99, 0x12345678)
    for address in (REG_NOISE_FLOOR(3), REG_GRANT(3), REG_ENABLE(3), REG_NOISE_FLOOR(7), 3,
                    REG_BADPORT, REG_PRBS, REG_SOS_OVERRUN, REG_FIFO_OVF, 99):
        case.cfg_read(address)
    case.cfg_write(REG_ENABLE(3), 0xFFFFFFFF)
    case.cfg_read(REG_ENABLE(3), 1)
    for port in range(LANE_PORTS):
        for field in range(3):
            case.cfg_write(4 * port + field, rng.getrandbits(32))
            case.cfg_read(4 * port + field)
    for port in range(LANE_PORTS):
        case.setup_port(port, enable=0)
    case.silent(0xFF)

    # Bad ports and disabled ports
    case.setup_port(0, grant=12)
    for symbol in range(7):
        case.table(0, symbol, encode_section_row(0xFFF, 0x0A0 + symbol, 0, 10))
    for index in range(14):
        case.word(8 + index % 8, rng.getrandbits(64), sos=index % 3 == 0, time=index)
        case.word(2 + index % 6, rng.getrandbits(64), sos=index % 2 == 0, time=index)
    send_interleaved(case, [Stream(0, symbol_time(1, 0, 0, 0), symbol_words([random_prb(rng, 3000) for _ in range(10)]))])
    drain(case)
    case.end_segment()
    case.cfg_read(REG_BADPORT, 14)
    case.cfg_read(REG_PRBS, 10)
    case.cfg_read(REG_FIFO_OVF, 0)

    # Three starts of symbol in a row: the third finds both entries busy
    first = symbol_words([random_prb(rng, 3000) for _ in range(10)])
    for index in range(24):
        case.word(0, first[index], sos=index == 0, time=symbol_time(2, 0, 0, 1))
    case.word(0, first[24], sos=True, time=symbol_time(2, 0, 0, 2))
    case.word(0, first[25], sos=True, time=symbol_time(2, 0, 0, 3), overrun=True)
    for index in range(26, 60):
        case.word(0, first[index])
    drain(case)
    for number in (4, 5):
        send_interleaved(case, [Stream(0, symbol_time(2, 0, 0, number),
                                       symbol_words([random_prb(rng, 3000) for _ in range(10)]))])
        case.idle(100)
    drain(case)
    case.end_segment()
    case.cfg_read(REG_SOS_OVERRUN, 1)
    case.cfg_read(REG_PRBS)

    # Overdrive the bus with equal-energy REs, so that lost words leave the level alone
    case.setup_port(1, grant=16)
    for symbol in range(16):
        case.table(1, symbol, encode_section_row(0xFFF, 0x1B0 + symbol, 0, 273 if symbol == 0 else 20))
    case.begin(MODE_FREE)
    case.dfe_period(700000)
    send_interleaved(case, [Stream(1, symbol_time(3, 0, 0, 0), symbol_words(traffic_prbs(rng, 30, 2000)))])
    case.dfe_period(DFE_PERIOD_FS)
    case.idle(50)
    case.cfg_write(REG_ENABLE(1), 0)
    case.cfg_write(REG_ENABLE(1), 1)
    case._apply("overflow")
    drain(case)
    case.end_segment()
    case.cfg_read(REG_FIFO_OVF, 1)
    case.cfg_write(REG_FIFO_OVF, 0)
    case.cfg_read(REG_FIFO_OVF, 1)
    case.cfg_write(REG_FIFO_OVF, 1)
    case.cfg_read(REG_FIFO_OVF, 0)
    case.cfg_read_prbs()

    # Recovery after the overflow
    send_interleaved(case, [Stream(1, symbol_time(3, 0, 0, 1), symbol_words(traffic_prbs(rng, 20, 2000))),
                            Stream(0, symbol_time(3, 0, 0, 6), symbol_words([random_prb(rng, 500) for _ in range(10)]))])
    drain(case)
    case.end_segment()
    case.cfg_read(REG_FIFO_OVF, 0)
    case.cfg_read_prbs()
    case.cfg_read(REG_BADPORT, 14)
    return case


def case_reset_core(seed):
    """core_rst_n alone: mid-traffic, at its minimum length, swept across a word crossing."""
    case = Case("reset_core", seed, watchdog_us=60)
    rng = case.rng
    for port in range(4):
        case.setup_port(port, grant=10 + port)
        case.table(port, 0, encode_section_row(0xFFF, 0xC00 | port << 4, port, 12))
        case.table(port, 1, encode_section_row(0xFFF, 0xC01 | port << 4, port, 30))
        case.table(port, 2, encode_section_row(0xFFF, 0xC02 | port << 4, port, 12))
    case.table(0, 3, encode_section_row(0xFFF, 0xC03, 0, 12))
    case.table(0, 1, encode_section_row(0xFFF, 0xC01, 0, 30))

    # Reference traffic
    streams = [Stream(port, symbol_time(5, 5, 5, 0), symbol_words([random_prb(rng, 2000) for _ in range(16)]))
               for port in range(4)]
    send_interleaved(case, streams)
    drain(case)
    case.end_segment()

    # Mid-traffic, with register reads from the first cycle after the reset
    case.begin(MODE_PREFIX)
    streams = [Stream(port, symbol_time(5, 5, 5, 1), symbol_words([random_prb(rng, 2000) for _ in range(34)]))
               for port in range(4)]
    send_rounds(case, streams, 100)
    case.reset(core=True, delay_ps=300, blocking=False)
    send_rounds(case, streams, 2)
    case.after_reset(post_edges=0, post_core=False)
    case.word(12, rng.getrandbits(64), sos=True)
    case.after_reset(post_edges=3, post_core=True)
    case.cfg_read(REG_GRANT(0), 16)
    case.cfg_read(REG_PRBS, 0)
    case.cfg_read(REG_ENABLE(1), 0)
    case.cfg_read_at_most(REG_BADPORT, 1)
    finish_in_model(case, streams)
    case.end_segment(after_core_reset=True, timeout=0, quiet=50)

    # Traffic after the reset
    for port in range(4):
        case.setup_port(port, grant=12)
    streams = [Stream(port, symbol_time(6, 0, 0, 2), symbol_words([random_prb(rng, 2000) for _ in range(16)]))
               for port in range(4)]
    send_interleaved(case, streams)
    drain(case)
    case.end_segment()

    # Sweep the assertion across word 20 of port 0 crossing into core_clk
    for step in range(20):
        case.setup_port(0, grant=16)
        stream = Stream(0, symbol_time(7, 0, 0, 3), symbol_words(traffic_prbs(rng, 12)))
        case.begin(MODE_PREFIX)
        for _ in range(20):
            send_rounds(case, [stream], 1)
            case.word(8 + step % 8, rng.getrandbits(64), sos=step % 2 == 0)
        case.reset(core=True, delay_ps=500 * step + 137, blocking=False)
        send_rounds(case, [stream], 28)
        finish_in_model(case, [stream])
        case.model_word(0, rng.getrandbits(64), sos=True, time=symbol_time(7, 0, 0, 1))
        case.end_segment(after_core_reset=True, timeout=0, quiet=50)
        case.after_reset(post_edges=3, post_core=True)
        case.cfg_read(REG_ENABLE(0), 0)
        case.cfg_read(REG_BADPORT, 0)
        case.setup_port(0, grant=16)
        for _ in range(7):
            case.word(0, rng.getrandbits(64))
        send_interleaved(case, [Stream(0, symbol_time(7, 0, 0, 0), symbol_words(traffic_prbs(rng, 13)))])
        drain(case)
        case.end_segment(quiet=20)
        case.cfg_read(REG_PRBS)
    case.cfg_read(REG_FIFO_OVF, 0)
    return case


def case_reset_dfe(seed):
    """dfe_rst_n alone: idle mid-symbol, a word in the first cycle after it, and swept across a crossing."""
    case = Case("reset_dfe", seed, watchdog_us=60)
    rng = case.rng
    for port in range(LANE_PORTS):
        case.setup_port(port, grant=9 + port)
        for symbol in range(4):
            case.table(port, symbol, encode_section_row(0xFFF, 0xD00 | port << 4 | symbol, port, 20))

    # Reset with seven words in the FIFO memory: a start of symbol and a whole PRB that must not come back
    case.table(0, 14, encode_section_row(0xFFF, 0xD0E, 0, 20))
    case.table(0, 15, encode_section_row(0xFFF, 0xD0F, 0, 3))
    first = symbol_words(traffic_prbs(rng, 2))[:7]
    for index, data in enumerate(first):
        case.word(0, data, sos=index == 0, time=symbol_time(8, 0, 1, 14))
    case.idle(40)
    case.reset(dfe=True, post_edges=12)
    case._apply("dfe_reset")
    send_interleaved(case, [Stream(0, symbol_time(8, 0, 1, 15), symbol_words(traffic_prbs(rng, 3)))])
    drain(case)
    case.end_segment()
    case.cfg_read(REG_PRBS)

    # Every port mid-section and mid-PRB on an idle bus, then a word in the first cycle after the reset
    streams = [Stream(port, symbol_time(8, 1, 1, 0), symbol_words(traffic_prbs(rng, 30))[:40 + 5 * port + 3])
               for port in range(LANE_PORTS)]
    send_interleaved(case, streams)
    case.idle(150)
    case.begin(MODE_ALT)
    case.reset(dfe=True, post_edges=0)
    case._apply("dfe_reset")
    first = symbol_words(traffic_prbs(rng, 28))
    for index, data in enumerate(first):
        case.word(0, data, sos=index == 0, time=symbol_time(8, 1, 1, 1))
    streams = [Stream(port, symbol_time(8, 1, 1, 1), symbol_words(traffic_prbs(rng, 28)))
               for port in range(1, LANE_PORTS)]
    send_interleaved(case, streams)
    drain(case)
    case.end_segment(variants=variants_cut(10 ** 6, 10 ** 6, after_drop=1))
    case.cfg_read_prbs()

    # Mid-traffic on every port, then a start of symbol on every port from the first cycle after the reset
    streams = [Stream(port, symbol_time(8, 2, 1, 2), symbol_words(traffic_prbs(rng, 28)))
               for port in range(LANE_PORTS)]
    case.begin(MODE_ALT)
    send_rounds(case, streams, 50)
    case.reset(dfe=True, delay_ps=700, blocking=False)
    send_rounds(case, streams, 1)
    case.after_reset(post_edges=0, post_core=False)
    case._apply("dfe_reset")
    send_interleaved(case, [Stream(port, symbol_time(8, 2, 1, 3), symbol_words(traffic_prbs(rng, 28)))
                            for port in range(LANE_PORTS)])
    drain(case)
    case.end_segment(variants=variants_cut(LANE_PORTS * 50 - 12, LANE_PORTS * 51, after_drop=LANE_PORTS))
    case.cfg_read_prbs()

    # Mid-traffic, with the assertion swept across word 20 of port 0 crossing into core_clk
    badport = 0
    for step in range(20):
        words = symbol_words(traffic_prbs(rng, 10, amplitude=1800))
        delay = 500 * step + 211
        case.begin(MODE_ALT)
        for index in range(14):
            case.word(0, words[index], sos=index == 0, time=symbol_time(9, 0, 0, step % 4))
            case.word(9 + step % 7, rng.getrandbits(64), sos=index % 2 == 1)
            badport += 1
        for index in range(14, 20):
            case.word(0, words[index], sos=index == 14, time=symbol_time(9, 0, 2, step % 4))
        case.reset(dfe=True, delay_ps=delay, blocking=False)
        for index in range(20, 30):
            case.word(0, words[index])
        case._apply("dfe_reset")
        drain(case)
        sent_before = 34 + delay * 1000 // DFE_PERIOD_FS + 1
        case.end_segment(variants=variants_cut(34 - 8, sent_before + 1))
        case.after_reset(post_edges=10, post_core=False)
        send_interleaved(case, [Stream(0, symbol_time(9, 0, 1, step % 4), symbol_words(traffic_prbs(rng, 20, 1800)))])
        drain(case)
        case.end_segment(quiet=20)
        case.cfg_read_prbs()
    case.cfg_read(REG_FIFO_OVF, 0)
    case.cfg_read_at_most(REG_BADPORT, badport)
    return case


def case_reset_both(seed):
    """Both resets together at minimum length, from a random state and across a crossing."""
    case = Case("reset_both", seed, watchdog_us=100)
    rng = case.rng
    floors = [rng.choice((0, 900)) for _ in range(LANE_PORTS)]
    grants = [rng.randint(6, 16) for _ in range(LANE_PORTS)]

    def setup():
        for port in range(LANE_PORTS):
            case.setup_port(port, noise_floor=floors[port], grant=grants[port])

    for port in range(LANE_PORTS):
        for symbol in range(16):
            case.table(port, symbol, encode_section_row(0xFFF, port << 8 | symbol, rng.randint(0, 2), rng.randint(2, 5)))
    setup()
    send_interleaved(case, [Stream(port, symbol_time(10, 0, 0, port), symbol_words(traffic_prbs(rng, 7)))
                            for port in range(LANE_PORTS)])
    drain(case)
    case.end_segment()

    # Together, swept across a crossing, then alone at random points of the traffic
    for step in range(22):
        kind = "both" if step < 10 else rng.choice(("both", "core", "dfe", "dfe_late"))
        streams = [Stream(port, symbol_time(11, step % 16, 0, rng.randint(0, 15)),
                          symbol_words(traffic_prbs(rng, 7, amplitude=2000))) for port in range(LANE_PORTS)]
        rounds = 20 if step < 10 else rng.randint(3, 30)
        delay = 500 * step + 59 if step < 10 else rng.randint(0, 8000)
        core = kind != "dfe"
        case.begin(MODE_PREFIX if core else MODE_ALT)
        send_rounds(case, streams, rounds - 2)
        for _ in range(4):
            case.word(8 + rng.randint(0, 7), rng.getrandbits(64))
        send_rounds(case, streams, 2)
        if kind == "dfe_late":
            case.reset(core=True, delay_ps=delay, blocking=False)
            case.reset(dfe=True, delay_ps=delay + 35000, blocking=False)
        else:
            case.reset(core=core, dfe=kind != "core", delay_ps=delay, blocking=False)
        send_rounds(case, streams, 2)
        sent = LANE_PORTS * (rounds + 2) + 4
        if core:
            finish_in_model(case, streams)
            case.end_segment(after_core_reset=True, timeout=0, quiet=60)
            case.after_reset(post_edges=3, post_core=True)
            case.cfg_read(REG_BADPORT, 0)
            setup()
        else:
            case._apply("dfe_reset")
            drain(case)
            case.end_segment(variants=variants_cut(LANE_PORTS * rounds + 4 - 10, sent))
            case.after_reset(post_edges=10, post_core=False)
        send_interleaved(case, [Stream(port, symbol_time(12, step % 16, 1, rng.randint(0, 15)),
                                       symbol_words(traffic_prbs(rng, 7))) for port in range(LANE_PORTS)])
        drain(case)
        case.end_segment(quiet=20)
        case.cfg_read_prbs()
    case.cfg_read(REG_FIFO_OVF, 0)
    return case


def case_saturate(seed):
    """A DFE word every cycle with core_clk at 983.04 MHz, then the PRB pool run dry."""
    case = Case("saturate", seed, watchdog_us=40, core_period_fs=SATURATE_CORE_FS)
    rng = case.rng
    width = 8
    for port in range(LANE_PORTS):
        case.setup_port(port, grant=width)
        case.table(port, 0, encode_section_row(0xFFF, 0x500 + port, 0, 83))
    streams = [Stream(port, symbol_time(20, 1, 2, 0), symbol_words([random_prb(rng, 6000) for _ in range(83)]))
               for port in range(LANE_PORTS)]

    # Measure between words 800 and 3700, well inside the steady state
    sent = 0
    while not all(stream.done() for stream in streams):
        for stream in streams:
            case.word(stream.port, stream.words[stream.next], sos=stream.next == 0, time=stream.time)
            stream.next += 1
            sent += 1
            if sent == 800:
                case.measure(True, width)
            if sent == 3700:
                case.measure(False, width)
    drain(case)
    packets = case.model.take_packets()
    assert all(run.width == width for packet in packets for run in packet.runs)
    case.end_segment()
    case.cfg_read(REG_FIFO_OVF, 0)
    case.cfg_read(REG_PRBS, LANE_PORTS * 83)
    exhaust_pool(case)
    return case


def exhaust_pool(case):
    """Run the PRB pool dry with close markers and check every PRB that is not dropped.

    Ports 0 to 5 send symbols of two PRBs into sections of three, so that each
    start of symbol queues a close marker behind a burst of eight completed
    PRBs. Ports 6 and 7 run one PRB behind and are served last in every round.
    Their sections make the PRB that starts in the round of the markers the
    last of a section once, and put a PRB behind it once, which brings them
    back in step. Which PRBs find the pool empty depends on pipeline timing,
    so any PRB may be dropped, and the run demands a few drops to show that
    the pool did run dry. At the end every port starts two symbols of one word
    each. The first closes the section before it and the second finds no free
    entry, so both queue a close marker on top of the deepest queue of PRBs.
    """
    rng = case.rng
    plans = [[(12, 3)] * 8 for _ in range(6)]
    plans += [[(6, 3), (12, 3), (12, 3), (12, 2), (18, 3), (12, 3), (12, 3), (12, 3)] for _ in range(2)]
    symbols = []
    for port, plan in enumerate(plans):
        case.setup_port(port, grant=8)
        symbols.append([])
        for number, (count, prbs) in enumerate(plan, start=1):
            case.table(port, number, encode_section_row(0xFFF, 0x600 | port << 4 | number, 0, prbs))
            data = symbol_words(traffic_prbs(rng, (count + 5) // 6))[:count]
            time = symbol_time(21, 2, 3, number)
            symbols[port].append(([(value, index == 0, time, False) for index, value in enumerate(data)], prbs))

        # The second start of symbol finds the entry of the last section busy, unless that section was empty
        for number, overrun in ((len(plan) + 1, False), (len(plan) + 2, plan[-1][1] > 0)):
            case.table(port, number, encode_section_row(0xFFF, 0x600 | port << 4 | number, 0, 3))
            data = symbol_words(traffic_prbs(rng, 1))[:2]
            time = symbol_time(21, 2, 3, number)
            symbols[port].append(([(data[0], True, time, overrun), (data[1], False, time, False)], 3))

    # Send round robin, one word of every port in each round
    case.begin(MODE_ALT)
    before = case.snapshot.prbs
    chunks = {port: pool_chunks(case.snapshot, port, symbols[port]) for port in range(LANE_PORTS)}
    queues = [[word for words, _ in port_symbols for word in words] for port_symbols in symbols]
    for index in range(max(len(words) for words in queues)):
        for port, words in enumerate(queues):
            if index < len(words):
                value, sos, time, overrun = words[index]
                case.word(port, value, sos=sos, time=time, overrun=overrun)
    drain(case)
    case.end_segment(chunks=chunks, lost_last_min=POOL_LOST_LAST_MIN)
    print(f"saturate: {case.model.prbs - before} PRBs into the pool, "
          f"{sum(len(chunk) for port in chunks.values() for chunk in port)} alternatives")

    # Demand a few drops, so that the run still reaches an empty pool
    case.cfg_read_at_most(REG_PRBS, case.model.prbs - POOL_DROPS_MIN)
    case.cfg_read_prbs()
    case.cfg_read(REG_SOS_OVERRUN)
    case.cfg_read(REG_FIFO_OVF, 0)

    # Every port and both of its entries still work
    for symbol in (12, 13):
        for port in range(LANE_PORTS):
            case.table(port, symbol, encode_section_row(0xFFF, 0x6C0 | port << 4 | symbol - 12, 0, 4))
        send_interleaved(case, [Stream(port, symbol_time(21, 2, 4, symbol), symbol_words(traffic_prbs(rng, 4)))
                                for port in range(LANE_PORTS)])
        drain(case)
        case.end_segment()
    case.cfg_read(REG_SOS_OVERRUN)
    case.cfg_read_prbs()


def pool_chunks(model, port, symbols):
    """Alternatives of one port, a chunk for each symbol: any set of the
    symbol's PRBs may find the pool empty.

    symbols: list of (words, numPrb) with words as (data, sos, time, overrun),
    each list opening with its start of symbol. A chunk holds the words from the
    second word of its symbol up to the next start of symbol, which closes the
    symbol's last packet. The last entry only closes the one before it.
    """
    words_per_prb = RES_PER_PRB // 2
    chunks = []
    state = model.copy()
    state.offset_source = None
    for number, (words, prbs) in enumerate(symbols[:-1]):
        following = symbols[number + 1][0][0]
        starts = [index for index in range(0, len(words), words_per_prb) if index // words_per_prb < prbs]
        last = words_per_prb * (prbs - 1) if words_per_prb * prbs <= len(words) else None

        # Try every set of dropped PRBs; a stream counts as a lost last PRB only if every set that gives it does
        alternatives = {}
        finals = []
        for mask in range(1 << len(starts)):
            dropped = {starts[bit] for bit in range(len(starts)) if mask >> bit & 1}
            trial = state.copy()
            for index, (data, sos, time, overrun) in enumerate(words):
                trial.dfe_word(port, data, sos=sos, time=time, overrun=overrun, no_buffer=index in dropped)
                if index == 0:
                    trial.take_words()
            finals.append(trial.copy())
            trial.dfe_word(port, *following)
            stream = tuple(trial.take_words())
            assert all(word.port == port for word in stream)
            alternatives[stream] = alternatives.get(stream, True) and last in dropped
        levels = {trial.ports[port].level for trial in finals}
        assert len(levels) == 1, f"pool chunks of port {port} end at levels {levels}"
        chunks.append([(list(stream), lost_last) for stream, lost_last in alternatives.items()])
        state = finals[0]
    return chunks


def case_counters(seed):
    """BADPORT, SOS_OVERRUN and PRBS carried into their upper halves by long bursts."""
    case = Case("counters", seed, watchdog_us=1500)

    # Words with a bad port, each counted
    # The burst waits out the 10 dfe_clk cycles after the reset release in which the lane may
    # drop words, because every word of it must count.
    badport = UPPER_HALF + COUNTER_MARGIN
    case.idle(10)
    case.begin(MODE_FREE)
    case.burst(BURST_BADPORT, badport)
    drain(case)
    case.end_segment()
    case.cfg_read_upper(REG_BADPORT, badport)

    # Starts of symbol in every word: those that raise no section read are refused
    case.setup_port(0, grant=8)
    for port in range(LANE_PORTS):
        for symbol in range(16):
            case.table(port, symbol, encode_section_row(0xFFF, 0xC00 | port << 4 | symbol, 0, COUNTER_SYMBOL_PRBS))
    case.begin(MODE_FREE)
    case.burst(BURST_SOS, COUNTER_SOS_WORDS, 0)
    drain(case)
    case.end_segment()
    case.cfg_read_upper(REG_SOS_OVERRUN, 0, overruns=True)

    # Whole symbols on every port with no close marker, which the pool rule keeps free of drops
    for port in range(LANE_PORTS):
        case.setup_port(port, grant=8)
    symbols = UPPER_HALF // (LANE_PORTS * COUNTER_SYMBOL_PRBS) + COUNTER_MARGIN // LANE_PORTS
    case.begin(MODE_FREE)
    case.burst(BURST_SYMBOLS, symbols, 4000 << 16 | COUNTER_SYMBOL_PRBS << 8 | (1 << LANE_PORTS) - 1)
    drain(case)
    case.end_segment()
    case.cfg_read_upper(REG_PRBS, LANE_PORTS * COUNTER_SYMBOL_PRBS * symbols)
    case.cfg_read_prbs()
    case.cfg_read(REG_FIFO_OVF, 0)
    case.cfg_read_upper(REG_BADPORT, badport)
    return case


CASES = {
    "interleave": case_interleave,
    "extremes": case_extremes,
    "threshold": case_threshold,
    "first_symbol": case_first_symbol,
    "rl_offset": case_rl_offset,
    "registers": case_registers,
    "reset_core": case_reset_core,
    "reset_dfe": case_reset_dfe,
    "reset_both": case_reset_both,
    "saturate": case_saturate,
    "counters": case_counters,
}


def main():
    parser = argparse.ArgumentParser(description="Write the lane testbench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                     "..", "tests", "cases", "lane"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names:
        case = CASES[name](arguments.seed * 1000 + sorted(CASES).index(name))
        case.write(arguments.out)


if __name__ == "__main__":
    main()

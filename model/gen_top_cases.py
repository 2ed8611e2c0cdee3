#!/usr/bin/env python3
"""Top testbench cases"""

import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fhc_lane_model import REG_ENABLE, REG_GRANT, REG_NOISE_FLOOR, REG_BADPORT, REG_FIFO_OVF  # noqa: E402
from fhc_lane_model import REG_PRBS, REG_SOS_OVERRUN, encode_section_row, dfe_data  # noqa: E402
from fhc_top_model import (RL_TARGET_RESET, TopModel, LANES, PORTS, REG_ID, REG_RL_CTRL, REG_RL_TARGET,  # noqa: E402
                           REG_RL_STATUS, REG_FRAMES, REG_QDROP, REG_EAXC_ID, REG_SEQ_ID, REG_LANE,
                           REG_TABLE_LO, REG_TABLE_HI, frame_to_beats, packet_pages, LANE_PAGES)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases", "top")
HEADER_LINES = 16
MAGIC = 0x46484354

# Bench operations
OP_WRITE = 1
OP_READ = 2
OP_WAIT_NS = 3
OP_PHASE = 4
OP_WAIT_MARK = 5
OP_WAIT_BARRIER = 6
OP_RESET = 7
OP_TREADY = 8
OP_DRAIN = 9
OP_CHECK_QDROP = 10
OP_WAIT_CLOCK = 11
OP_FIGURE_START = 12
OP_FIGURE_STOP = 13
OP_WAIT_STALL = 14
OP_EXPECT_CUT = 15
OP_LOG = 16
OP_EXPECT_ROWS = 17
OP_DFE_PERIOD = 18
OP_WAIT_RELEASE = 19
OP_EXPECT_CUT_READS = 20
OP_MAC_PERIOD = 21
OP_FRAMER_START = 22
OP_FRAMER_STOP = 23
OP_EXPECT_CUT_WRITES = 24
OP_END = 255

# Reset mask bits and minimum lengths in ps
RESET_CORE = 1
RESET_DFE = [2, 4, 8, 16]
RESET_MAC = 32
RESET_APB = 64
RESET_ALL = 127
MIN_CORE_PS = 40000
MIN_DFE_PS = 8200
MIN_MAC_PS = 10300
MIN_APB_PS = 40000

# Clock numbers of OP_WAIT_CLOCK
CLOCK_CORE = 0
CLOCK_DFE = [1, 2, 3, 4]
CLOCK_MAC = 5
CLOCK_APB = 6

# DFE entry kinds
DFE_WORD = 0
DFE_IDLE = 1
DFE_BARRIER = 2
DFE_MARK = 3

NO_PRBS = 0xFFFFFFFF

# The framer reads three queue entries in four core cycles while a packet streams. Its rate is
# taken with mac_clk at 0.7 ns, where the output takes more than a beat a core cycle.
FRAMER_ENTRIES_PER_KCYCLE = 750
FRAMER_TOLERANCE = 15
FRAMER_MAC_PERIOD_PS = 700
FRAMER_PACKET_PRBS = 10
FRAMER_FRAMES_MIN = 20


class Case:
    """A run of the top bench: control steps, DFE streams and the model's expected frames."""

    def __init__(self, name, seed, watchdog_ns):
        self.name = name
        self.rng = random.Random(seed)
        self.watchdog_ns = watchdog_ns
        self.model = TopModel()
        self.ctl = []
        self.dfe = [[] for _ in range(LANES)]
        self.frames = []
        self.symbols = []
        self.symbol_keys = set()
        self.prbs = {}
        self.barriers = 0
        self.marks = [0] * LANES
        self.drains = 0
        self.groups = 0
        self.optional = False
        self.loose = False
        self.rows_vary = False
        self.group = None
        self.expect_frames = True
        self.shadow = None
        self.prb_floor = [0] * LANES
        self.times_used = set()
        self.times_next = {}
        self.symbols_sent = {}
        self.eaxc_used = set()

    # Control steps

    def op(self, code, a=0, b=0, c=0, d=0):
        self.ctl.append((code << 120) | (a << 96) | ((b & 0xFFFFFFFF) << 64) | ((c & 0xFFFFFFFF) << 32)
                        | (d & 0xFFFFFFFF))

    def log(self, text):
        raw = text.encode()[:15]
        value = 0
        for index, character in enumerate(raw):
            value |= character << (8 * (14 - index))
        self.ctl.append((OP_LOG << 120) | value)

    def write(self, address, value, any_error=False, racing=False, background=False):
        """APB write. racing: a SEQ_ID write that may meet a frame of its port. background: the run
        goes on while the write crosses, and the next access waits for it."""
        error = self.model.apb_write(address, value)
        if self.shadow is not None:
            self.shadow.apb_write(address, value)
        self.op(OP_WRITE, a=(2 if any_error else error) | int(racing) << 2 | int(background) << 3, b=address,
                c=value)
        return error

    def read(self, address, expected=None, mask=0xFFFFFFFF, any_error=False, either=None, within=None,
             unless_error=None, near_reset=None, after_write=None):
        """APB read. either: one of two values. unless_error: (old, new) after a write that may have met a
        core reset, where old is required if the write ended with PSLVERR. after_write: (old, new) of a
        table row after a write that may have met a core reset, where new is required if the write ended
        normally and old if it ended with PSLVERR. near_reset: the value of a read that may meet a core
        reset, which the bench sorts by when the reset arrived."""
        value, error = self.model.apb_read(address)
        if expected is not None:
            value = expected
        if near_reset is not None:
            self.op(OP_READ, a=128, b=address, c=near_reset)
        elif after_write is not None:
            self.op(OP_READ, a=256 | (2 if any_error else error), b=address, c=after_write[0], d=after_write[1])
        elif unless_error is not None:
            self.op(OP_READ, a=64 | (2 if any_error else error), b=address, c=unless_error[0], d=unless_error[1])
        elif within is not None:
            self.op(OP_READ, a=16 | (2 if any_error else error), b=address, c=within[0], d=within[1])
        elif either is not None:
            self.op(OP_READ, a=4 | (2 if any_error else error), b=address, c=either[0], d=either[1])
        else:
            self.op(OP_READ, a=(2 if any_error else error), b=address, c=value, d=mask)

    def wait_ns(self, ns):
        self.op(OP_WAIT_NS, b=int(round(ns * 1000)))

    def reset(self, mask, length_ps, window_ps=0, background=False, delay_ps=None):
        """Pulse resets low for length_ps, after a random delay up to window_ps or exactly delay_ps."""
        exact = delay_ps is not None
        self.collect()
        self.op(OP_RESET, a=mask, b=length_ps, c=delay_ps if exact else window_ps, d=int(background) | int(exact) << 1)
        if mask & RESET_CORE:
            self.model.core_reset()
            self.prb_floor = [0] * LANES
            self.symbols_sent = {}
        for lane in range(LANES):
            if mask & RESET_DFE[lane]:
                self.model.dfe_reset(lane)

    def tready(self, mode, percent=100):
        self.op(OP_TREADY, a=mode, b=percent)

    def wait_clock(self, clock, edges):
        self.op(OP_WAIT_CLOCK, a=clock, b=edges)

    def drain(self, quiet_ns=100, timeout_ns=20000):
        self.collect()
        self.op(OP_DRAIN, b=self.drains, c=quiet_ns, d=timeout_ns)
        self.drains += 1

    def end(self):
        self.collect()
        self.op(OP_END)

    # DFE streams

    def word(self, lane, port, data, sos=False, time=0):
        self.dfe[lane].append(port << 88 | int(sos) << 87 | (time & 0x3FFFFF) << 64 | data)
        self.model.dfe_word(lane, port, data, sos=sos, time=time)
        if self.shadow is not None:
            self.shadow.dfe_word(lane, port, data, sos=sos, time=time)

    def idle(self, lane, cycles):
        if cycles > 0:
            self.dfe[lane].append(DFE_IDLE << 124 | cycles)

    def barrier(self):
        """Stop every DFE stream here until go() releases it."""
        self.barriers += 1
        for stream in self.dfe:
            stream.append(DFE_BARRIER << 124 | self.barriers)
        return self.barriers

    def go(self, barrier):
        self.op(OP_PHASE, b=barrier)

    def pause(self):
        """Stop the DFE streams and wait until all of them have stopped."""
        barrier = self.barrier()
        self.op(OP_WAIT_BARRIER, b=barrier)
        return barrier

    def mark(self, lane):
        self.marks[lane] += 1
        self.dfe[lane].append(DFE_MARK << 124 | self.marks[lane])
        return self.marks[lane]

    def wait_mark(self, lane, mark):
        self.op(OP_WAIT_MARK, a=lane, b=mark)

    def mode(self, optional, loose=None):
        """Set how the frames and symbols from here on are judged: optional frames may be missing
        (drops, resets), loose symbols may also arrive as partial frames checked PRB by PRB."""
        self.collect()
        self.optional = optional
        self.loose = optional if loose is None else loose

    # Stimulus

    def samples(self, prbs, amplitude):
        """REs of one symbol from RE 0: amplitude(prb) gives the RMS of I and Q, or a list of 12 pairs."""
        res = []
        for prb in range(prbs):
            level = amplitude(prb)
            if isinstance(level, list):
                res += level
                continue
            for _ in range(12):
                i = max(-32768, min(32767, int(round(self.rng.gauss(0.0, level)))))
                q = max(-32768, min(32767, int(round(self.rng.gauss(0.0, level)))))
                res.append((i, q))
        return res

    def traffic(self, lane, items, duty=1.0):
        """Send symbols of several ports interleaved word by word.

        items: (global port, time, res) per port symbol; each starts with its sos word, and the
        symbols of one port follow each other.
        duty: fraction of DFE cycles with a valid word.
        """
        queues = {}
        for port, time, res in items:
            words = [dfe_data(res[index], res[index + 1]) for index in range(0, len(res), 2)]
            queues.setdefault(port, []).extend((word, index == 0, time) for index, word in enumerate(words))
        credit = 0.0
        while queues:
            for port in list(queues):
                word, sos, time = queues[port].pop(0)
                self.word(lane, port % 8, word, sos=sos, time=time)
                if not queues[port]:
                    del queues[port]
                credit += 1.0 / duty - 1.0
                if credit >= 1.0:
                    self.idle(lane, int(credit))
                    credit -= int(credit)

    def next_time(self, port, symbol):
        """A fresh time for the port with the given symbol number, unique over all ports, so that the
        time tells the ports apart where their eAxC IDs are equal.

        Frame, subframe and slot are random, and the next symbol of the same parity carries their
        complement, so that every time bit of both section entries of a port takes both values."""
        parity = self.symbols_sent.get(port, 0) & 1
        self.symbols_sent[port] = self.symbols_sent.get(port, 0) + 1
        value = self.times_next.pop((port, parity), None)
        if value is None:
            value = self.rng.randrange(1 << 18)
            while value in self.times_used or value ^ 0x3FFFF in self.times_used:
                value = self.rng.randrange(1 << 18)
            self.times_next[(port, parity)] = value ^ 0x3FFFF
            self.times_used.add(value ^ 0x3FFFF)
        self.times_used.add(value)
        return value << 4 | (symbol & 0xF)

    # Configuration

    def row(self, port, symbol, re_mask, section_id, start_prb, num_prb, spare=0):
        value = encode_section_row(re_mask, section_id, start_prb, num_prb, spare)
        if self.model.table_hold is None or self.model.table_hold != value & 0xFFFFFFFF:
            self.write(REG_TABLE_LO(port, symbol), value & 0xFFFFFFFF)
        self.write(REG_TABLE_HI(port, symbol), value >> 32)

    def lane_write(self, port, word, value):
        self.write(REG_LANE(port // 8, word), value)

    def port_ids(self, ports, seq_base=None):
        """Give the ports eAxC IDs of their own, unique within the run."""
        for port in ports:
            value = self.rng.randrange(1, 1 << 16)
            while value in self.eaxc_used:
                value = self.rng.randrange(1, 1 << 16)
            self.eaxc_used.add(value)
            self.write(REG_EAXC_ID(port), value)
            if seq_base is not None:
                self.write(REG_SEQ_ID(port), (seq_base + 7 * port) & 0xFF)

    def enable(self, ports, value=1):
        for port in ports:
            self.lane_write(port, REG_ENABLE(port % 8), value)

    def rate(self, enable, manual=0, shift=5, target=None):
        self.write(REG_RL_CTRL, (shift << 8) | (manual << 4) | enable)
        if target is not None:
            self.write(REG_RL_TARGET, target)

    def status_checks(self, lanes=range(LANES), qdrop=True, frames=True):
        """Read the counters that the model predicts once traffic has drained."""
        for lane in lanes:
            if qdrop:
                self.read(REG_QDROP(lane))
            for word in (REG_FIFO_OVF, REG_BADPORT, REG_SOS_OVERRUN):
                self.read(REG_LANE(lane, word))

            # PRBs of optional frames may or may not have been compressed
            self.read(REG_LANE(lane, REG_PRBS), within=(self.prb_floor[lane], self.model.lanes[lane].prbs))
        self.read(REG_RL_STATUS)
        if frames:
            self.read(REG_FRAMES)

    # Expected results

    def collect(self):
        frames = self.model.collect()
        prbs, symbols = self.model.take_traces()
        for trace in symbols:
            if trace.prb_count == 0:
                continue
            key = (trace.port, trace.time)
            if key in self.symbol_keys:
                if self.group is not None:
                    continue
                raise ValueError("%s: port %d uses time %06x twice" % (self.name, trace.port, trace.time))
            self.symbol_keys.add(key)
            self.symbols.append([trace, self.loose, not self.optional, self.rows_vary])
        for trace in prbs:
            self.prbs.setdefault((trace.port, trace.time), {})[trace.prb] = trace
        for frame in frames:
            if not self.optional and self.group is None:
                self.prb_floor[frame.lane] += sum(count for _, count in frame.runs)
        for frame in frames if self.expect_frames else []:
            group = self.group if self.group is not None and frame.port in self.group[1] else None
            self.frames.append((frame, self.optional, group, self.drains))
        return frames

    def alternative(self, ports, new_rows, body):
        """Emit body once; the model runs it twice, from the table as it stands and with new_rows
        written first. The frames of ports may follow either run; every other frame must agree."""
        self.collect()
        self.groups += 1
        other = copy.deepcopy(self.model)
        for (port, symbol), value in new_rows.items():
            other.set_table_row(port, symbol, value)
        self.group = (self.groups, set(ports), 0)
        self.rows_vary = True
        shadow = self.shadow
        self.shadow = other
        body()
        self.shadow = shadow
        first = self.collect()
        second = other.collect()
        other.take_traces()
        for frame in second:
            if frame.port in ports:
                self.frames.append((frame, self.optional, (self.groups, set(ports), 1), self.drains))
        if [frame.data for frame in first if frame.port not in ports] != \
                [frame.data for frame in second if frame.port not in ports]:
            raise ValueError("%s: the rows of a group change other ports" % self.name)
        levels = [[context.level for context in lane.ports] for lane in self.model.lanes]
        if levels != [[context.level for context in lane.ports] for lane in other.lanes]:
            raise ValueError("%s: the two rows leave different width levels" % self.name)
        self.group = None
        self.rows_vary = False

    def time_bits(self):
        """(lane, lane port, parity, bit, value) of every dfe_time bit that a required frame carries."""
        seen = set()
        framed = {(frame.port, frame.time) for frame, optional, _, _ in self.frames if not optional}
        for trace, _, required, _ in self.symbols:
            data = self.prbs.get((trace.port, trace.time), {})
            whole = all(prb in data for prb in range(trace.start_prb, trace.start_prb + trace.prb_count))
            if (trace.port, trace.time) in framed or (required and whole and data):
                for bit in range(22):
                    seen.add((trace.port // 8, trace.port % 8, trace.parity, bit, trace.time >> bit & 1))
        return seen

    # Output

    def lines(self):
        frames = sorted(self.frames, key=lambda item: item[0].port)
        symbols = sorted(self.symbols, key=lambda item: item[0].port)
        sections = {}
        body = []

        def section(name, entries):
            sections[name] = (HEADER_LINES + len(body), len(entries))
            body.extend(entries)

        section("ctl", self.ctl)
        for lane in range(LANES):
            section("dfe%d" % lane, self.dfe[lane])

        # Model PRBs, four lines each
        prb_lines = []
        symbol_lines = []
        prb_base = HEADER_LINES + len(body) + len(frames) + PORTS + len(symbols)
        for trace, loose, contiguous, vary in symbols:
            line = NO_PRBS
            data = self.prbs.get((trace.port, trace.time), {})
            # Lines from the section's first PRB up to the last PRB that the model saw
            sent = max(data) - trace.start_prb + 1 if data else 0
            if not vary:
                line = prb_base + len(prb_lines)
                for prb in range(trace.start_prb, trace.start_prb + sent):
                    item = data.get(prb)
                    values = [0] * 24
                    cap = 0
                    peak = 0
                    if item is not None:
                        values = [value for pair in item.muted for value in pair]
                        cap = item.cap
                        peak = item.peak
                    for part in range(3):
                        word = 0
                        for index in range(8):
                            word |= (values[8 * part + index] & 0xFFFF) << (16 * index)
                        prb_lines.append(word)
                    prb_lines.append(cap | peak << 16)
            whole = all(prb in data for prb in range(trace.start_prb, trace.start_prb + trace.prb_count))
            contiguous = contiguous and whole and not vary
            symbol_lines.append(trace.time | trace.start_prb << 24 | trace.prb_count << 34
                                | trace.section_id << 44 | trace.port << 56 | line << 64
                                | int(loose) << 96 | int(contiguous) << 97 | int(vary) << 98 | sent << 100)

        # Frame index and expected beats
        beat_base = prb_base + len(prb_lines)
        beat_lines = []
        frame_lines = []
        for frame, optional, group, drain in frames:
            flags = int(optional)
            group_id = 0
            if group is not None:
                flags |= 2 | group[2] << 2
                group_id = group[0]
            frame_lines.append((beat_base + len(beat_lines)) << 96 | len(frame.data) << 80 | frame.port << 72
                               | flags << 64 | group_id << 48 | frame.time << 26 | frame.start_prb << 16 | drain)
            beat_lines += [data for data, _, _ in frame_to_beats(frame.data)]

        port_lines = []
        for port in range(PORTS):
            first = next((index for index, item in enumerate(frames) if item[0].port == port), len(frames))
            count = sum(1 for item in frames if item[0].port == port)
            first_symbol = next((index for index, item in enumerate(symbols) if item[0].port == port), len(symbols))
            symbol_count = sum(1 for item in symbols if item[0].port == port)
            port_lines.append(first << 96 | count << 64 | first_symbol << 32 | symbol_count)

        section("frames", frame_lines)
        section("ports", port_lines)
        section("symbols", symbol_lines)
        assert HEADER_LINES + len(body) == prb_base
        section("prbs", prb_lines)
        section("beats", beat_lines)

        header = [MAGIC << 96 | HEADER_LINES]
        for name in ["ctl", "dfe0", "dfe1", "dfe2", "dfe3", "frames", "ports", "symbols"]:
            offset, count = sections[name]
            header.append(count << 32 | offset)
        header.append((len(prb_lines) // 4) << 32 | sections["prbs"][0])
        header.append(sections["beats"][1] << 32 | sections["beats"][0])
        header.append(self.watchdog_ns)
        header += [0] * (HEADER_LINES - len(header))
        return header + body

    def save(self):
        lines = self.lines()
        if len(lines) > (1 << 20):
            raise ValueError("%s: %d lines exceed the bench's case memory" % (self.name, len(lines)))
        path = os.path.join(CASE_DIR, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by model/gen_top_cases.py (run %s); do not edit.\n" % self.name)
            for line in lines:
                handle.write("%032x\n" % line)
        words = sum(1 for stream in self.dfe for entry in stream if entry >> 124 == DFE_WORD)
        print("%-14s %7d lines, %6d DFE words, %5d frames, %4d symbols" % (self.name, len(lines), words,
                                                                          len(self.frames), len(self.symbols)))


# Shared pieces of the runs

def start(case, ready=1, percent=100):
    """Power-up reset and the output's ready pattern."""
    case.log("power-up reset")
    case.tready(ready, percent)
    case.reset(RESET_ALL, 2 * MIN_CORE_PS)
    case.wait_ns(100)


def block(case, plans, duty=1.0, wait=True):
    """Release the DFE streams for one block of traffic and stop them at its end.
    plans: lane -> [(port, time, res)]. Without wait the run goes on while the block streams,
    and OP_WAIT_BARRIER with case.barriers waits for its end."""
    barrier = case.barrier()
    case.go(barrier)
    for lane in sorted(plans):
        case.traffic(lane, plans[lane], duty)
    case.barrier()
    if wait:
        case.op(OP_WAIT_BARRIER, b=case.barriers)


def plan(plans, port, time, res):
    plans.setdefault(port // 8, []).append((port, time, res))


def amplitude_profile(case, kind):
    """A function prb -> RMS amplitude of I and Q for a kind of width pattern."""
    if kind == "steady":
        level = case.rng.choice([300.0, 1200.0, 5000.0, 16000.0])
        return lambda prb: level
    if kind == "ramp":
        return lambda prb: 40.0 * (1.6 ** (prb % 14))
    if kind == "straddle":
        # Energies on both sides of one width threshold
        return lambda prb: 2800.0 if prb % 2 else 4100.0
    if kind == "bursty":
        return lambda prb: case.rng.choice([20.0, 700.0, 9000.0, 25000.0])
    raise ValueError(kind)


def full_scale():
    return [(-32768, -32768)] * 12


def settled(case, start_prb, prbs, amplitude):
    """REs of a symbol whose first section PRB is full scale. That PRB sets every port's width level
    to 15 whatever came before, so the symbol's frames do not depend on where a reset cut the last one."""
    res = case.samples(start_prb + prbs, amplitude)
    res[12 * start_prb:12 * start_prb + 12] = full_scale()
    return res


def threshold_prb(case, exponent):
    """12 REs whose energy lies less than 4096 above 2^exponent, made of large values, so that an energy
    sum that loses a carry falls below the threshold and the PRB gets another width."""
    scale = (2.0 ** exponent / 24.0) ** 0.5
    while True:
        res = [(int(case.rng.gauss(0.0, scale)), int(case.rng.gauss(0.0, scale))) for _ in range(11)]
        low = (1 << exponent) - sum(i * i + q * q for i, q in res)
        if low <= 0:
            continue

        # Search a last RE with i * i + q * q in [low, low + 4096)
        i = min(32767, math.isqrt(low // 2))
        while i > 0:
            q = math.isqrt(max(0, low - i * i - 1)) + 1
            if q <= 32767 and i * i + q * q < low + 4096:
                res.append((case.rng.choice([-i, i]), case.rng.choice([-q, q])))
                case.rng.shuffle(res)
                return res
            i -= 1


def width_samples(case, width):
    """A function prb -> 12 REs of fixed magnitude and random signs whose energy holds a port at
    width (level width - 2, so h = 2 * level, with noise floor 0 and no offset)."""
    magnitude = int(round((2.0 ** (2 * (width - 2) + 3.5) / 24.0) ** 0.5))

    def prb_res(prb):
        return [(case.rng.choice([-magnitude, magnitude]), case.rng.choice([-magnitude, magnitude]))
                for _ in range(12)]
    return prb_res


# Runs

def run_ordinary():
    """All 32 ports, three symbols each, interleaved word by word, fixed offset, every frame byte checked."""
    case = Case("ordinary", 11, 30000)
    start(case, ready=2, percent=85)
    ports = list(range(16)) + [16, 18, 21, 23, 25, 26, 28, 31]
    case.log("configure")
    case.rate(0, manual=2)
    case.port_ids(ports)
    for port in ports[::5]:
        case.write(REG_SEQ_ID(port), 253 + port % 3)
    for port in ports:
        grant = case.rng.choice([16, 16, 12, 10, 9, 0, 31])
        if grant != 16:
            case.lane_write(port, REG_GRANT(port % 8), grant)
        if port % 5 == 3:
            case.lane_write(port, REG_NOISE_FLOOR(port % 8), case.rng.choice([4000, 90000, 2500000]))

    # Lane 0 gets rows of its own, the other lanes share the low half of each symbol's row
    sections = {}

    def rows(symbol):
        shared = (case.rng.choice([0xFFF, 0xF3F, 0xAAA]), case.rng.randrange(0x1000), case.rng.randrange(0, 9))
        for port in ports:
            if port < 8 and symbol == 3:
                mask = 0xFFF if case.rng.random() < 0.6 else case.rng.randrange(1, 0xFFF)
                low = (mask, case.rng.randrange(0x1000), case.rng.randrange(0, 9))
            else:
                low = shared
            num_prb = case.rng.randrange(5, 22)
            sections[(port, symbol)] = (low[2], num_prb)
            case.row(port, symbol, low[0], low[1], low[2], num_prb, spare=case.rng.randrange(1 << 21))

    rows(3)
    case.enable(ports)
    kinds = ["steady", "ramp", "straddle", "bursty"]
    for number, symbol in enumerate([3, 4, 3]):
        case.log("symbol %d" % symbol)
        plans = {}
        for port in ports:
            start_prb, num_prb = sections[(port, symbol)]
            res = case.samples(start_prb + num_prb, amplitude_profile(case, kinds[(port + number) % 4]))
            plan(plans, port, case.next_time(port, symbol), res)
        block(case, plans, wait=False)

        # Write the next symbol's rows while this one streams, and move a busy port's
        # sequence number under its frames
        if number == 0:
            rows(4)
        if number == 1:
            case.write(REG_SEQ_ID(3), 100, racing=True)
        case.op(OP_WAIT_BARRIER, b=case.barriers)
    case.drain()
    case.log("status")
    case.status_checks()
    case.end()
    return case


def run_extremes():
    """Widths 1 and 16, full-scale and -32768 samples, everything muted, sections at the carrier's
    edges, numPrb 0, GRANT 0 and 31, an early start of symbol and words of a bad port."""
    case = Case("extremes", 12, 20000)
    start(case)
    case.log("configure")
    case.rate(0, manual=0)
    ports = [0, 1, 8, 9, 16, 17, 24, 25]
    case.port_ids(ports)
    case.lane_write(0, REG_GRANT(0), 1)
    case.lane_write(9, REG_NOISE_FLOOR(1), 0xFFFFFFFF)
    case.lane_write(17, REG_GRANT(1), 0)
    case.lane_write(25, REG_GRANT(1), 31)
    case.row(0, 2, 0xFFF, 0x001, 0, 20)
    case.row(1, 2, 0xFFF, 0x002, 5, 10)
    case.row(8, 2, 0x000, 0x003, 0, 12)
    case.row(9, 2, 0xFFF, 0x004, 0, 12)
    case.row(16, 2, 0xFFF, 0xFFF, 0, 273)
    case.row(17, 2, 0x801, 0x005, 3, 14)
    case.row(24, 2, 0xFFF, 0x006, 268, 100)
    case.row(25, 2, 0x7FE, 0x007, 272, 1)
    case.enable(ports)

    case.log("edges")
    plans = {}
    mixed = [(-32768, 32767), (32767, -32768)] * 6
    plan(plans, 0, case.next_time(0, 2), case.samples(20, lambda prb: 30000.0))
    plan(plans, 1, case.next_time(1, 2), case.samples(15, lambda prb: full_scale() if prb % 2 else mixed))
    plan(plans, 8, case.next_time(8, 2), case.samples(12, lambda prb: 20000.0))
    plan(plans, 9, case.next_time(9, 2), case.samples(12, lambda prb: full_scale()))
    plan(plans, 16, case.next_time(16, 2), case.samples(273, lambda prb: 30.0 * (1.4 ** (prb % 24))))
    plan(plans, 17, case.next_time(17, 2), case.samples(17, lambda prb: 20000.0))
    plan(plans, 24, case.next_time(24, 2), case.samples(273, lambda prb: 9000.0 if prb % 3 else 200.0))
    plan(plans, 25, case.next_time(25, 2), case.samples(273, lambda prb: 25000.0))
    block(case, plans)

    # Largest offset, numPrb 0, an early start of symbol in mid-PRB, and words of port 9 to 15
    case.log("offset 15")
    case.rate(0, manual=15)
    case.row(0, 6, 0xFFF, 0x010, 0, 0)
    case.row(1, 6, 0xFFF, 0x011, 0, 30)
    case.row(8, 6, 0xFFF, 0x012, 2, 8)
    plans = {}
    plan(plans, 0, case.next_time(0, 6), case.samples(4, lambda prb: 5000.0))
    early = case.samples(30, lambda prb: 12000.0)[:12 * 10 + 6]
    plan(plans, 1, case.next_time(1, 6), early)
    plan(plans, 1, case.next_time(1, 2), case.samples(15, lambda prb: 700.0))
    plan(plans, 8, case.next_time(8, 6), case.samples(10, lambda prb: 32000.0))
    block(case, plans)
    case.go(case.barrier())
    for port in (9, 12, 15):
        case.word(1, port, 0x0123456789ABCDEF, sos=True, time=port)
    case.pause()

    # PRB energies just above a power of two on a port of every lane. A silent or full-scale PRB
    # first sets the level far away, so that the next PRB moves it by its energy's top bit.
    case.log("thresholds")
    case.rate(0, manual=0)
    ports = [1, 8, 17, 25]
    for port in ports:
        case.row(port, 11, 0xFFF, 0x020, 0, 16)
    plans = {}
    for port in ports:
        after_silence = case.rng.sample([21, 23, 25, 27, 29, 31], 4)
        after_full = case.rng.sample([21, 23, 25, 27, 29], 4)
        res = []
        for step in range(4):
            res += [(0, 0)] * 12 + threshold_prb(case, after_silence[step])
            res += full_scale() + threshold_prb(case, after_full[step])
        plan(plans, port, case.next_time(port, 11), res)
    block(case, plans)
    case.drain()
    case.status_checks()
    case.end()
    return case


def run_widths():
    """30 ports held at width 7, one at 12 and one at 16, at the DFE bus's full rate, which is above the
    carrier's: nothing may be lost. Then a storm of short symbols on every port deepens the backlog
    of completed PRBs until the last buffer of every lane's pool is in use."""
    case = Case("widths", 13, 20000)
    start(case)
    case.log("configure")
    case.rate(0, manual=0)
    prbs = 36
    for port in range(PORTS):
        case.row(port, 1, 0xFFF, 0x0AA, 0, prbs)
    case.enable(range(PORTS))
    case.log("traffic")
    plans = {}
    for port in range(PORTS):
        width = {5: 12, 21: 16}.get(port, 7)
        amplitude = width_samples(case, width) if width < 16 else (lambda prb: 20000.0)
        plan(plans, port, case.next_time(port, 1), case.samples(prbs, amplitude))
    block(case, plans, wait=False)

    # Rows of symbol 14, the complement of symbol 1, for the storm
    for port in range(PORTS):
        case.row(port, 14, 0xFFF, 0x0AA, 0, prbs)
    case.op(OP_WAIT_BARRIER, b=case.barriers)
    case.drain()
    for lane in range(LANES):
        case.read(REG_QDROP(lane), 0)
    widths = {}
    for frame, _, _, _ in case.frames:
        for width, _ in frame.runs:
            widths.setdefault(frame.port, set()).add(width)
    if widths[5] != {12} or widths[21] != {16} or any(widths[port] != {7} for port in range(PORTS)
                                                      if port not in (5, 21)):
        raise ValueError("widths run does not hold its widths: %s" % widths)

    # Every port sends symbols of two PRBs, each cut short by the next start of symbol. The close
    # markers cost the compressor more than the bus delivers, so the backlog grows with every
    # symbol. Five symbols bring it to the pool's last buffer. Keep the count, because a sixth
    # symbol finds the pool empty and loses a PRB.
    #
    # The PRB energies lie just above a power of two, high and low in turn, so that each PRB moves
    # the port's level and an energy sum that loses a carry in any buffer of the pool changes a width.
    case.log("storm")
    plans = {}
    for port in range(PORTS):
        for symbol in (1, 1, 14, 14, 1):
            res = threshold_prb(case, case.rng.choice([29, 31])) + threshold_prb(case, case.rng.choice([21, 23]))
            plan(plans, port, case.next_time(port, symbol), res)
    block(case, plans)

    # Close the last symbols once the backlog is gone
    case.wait_ns(300)
    plans = {}
    for port in range(PORTS):
        plan(plans, port, case.next_time(port, 1), case.samples(1, width_samples(case, 7))[:2])
    block(case, plans)
    case.drain()
    for lane in range(LANES):
        case.read(REG_QDROP(lane), 0)
        case.read(REG_LANE(lane, REG_SOS_OVERRUN))
        case.read(REG_LANE(lane, REG_PRBS))
    case.read(REG_FRAMES)
    case.end()
    return case


def run_overflow():
    """The output runs slow until every lane's queue drops packets, many of them holding one to three
    pages; QDROP must count exactly the missing ones. Then, with the output stalled, every lane must
    take packets up to all 64 of its pages without a drop, which shows that every page came back.
    Last, full packets are drained as fast as the framer can, for its entry rate."""
    case = Case("overflow", 14, 35000)
    start(case, ready=0)
    case.log("configure")
    case.rate(0, manual=0)
    prbs = 40
    widths = (16, 15, 14, 13, 12, 11, 10, 9)
    for port in range(PORTS):
        case.row(port, 9, 0xFFF, 0x123, 0, prbs)
    case.enable(range(PORTS))

    # Eight ports a lane at widths of different byte rates, so that the pages often run out inside
    # a packet, with a slow output that frees pages here and there
    case.log("slow output")
    case.mode(True, loose=False)
    case.tready(2, 30)
    plans = {}
    for port in range(PORTS):
        width = widths[(port + port // 8) % 8]
        amplitude = width_samples(case, width) if width < 16 else (lambda prb: 20000.0)
        plan(plans, port, case.next_time(port, 9), case.samples(prbs, amplitude))
    block(case, plans)
    demand = {}
    for frame in case.collect():
        demand[frame.lane] = demand.get(frame.lane, 0) + packet_pages(frame.payload_bytes)
    if min(demand.values()) <= 3 * LANE_PAGES // 2:
        raise ValueError("overflow run does not overfill every lane: %s pages" % demand)

    # With the queue full and no packet starting, the loop's offset must clamp at 15
    case.tready(0)
    case.wait_ns(200)
    case.rate(1, shift=0, target=0)
    case.op(OP_READ, a=32 | 8, b=REG_RL_STATUS, c=0, d=0)
    case.rate(0, manual=0)
    case.log("release")
    case.tready(1)
    case.drain()
    case.op(OP_CHECK_QDROP, a=0xF)
    case.mode(False)

    # A packet of four pages that the framer starts but cannot finish holds its pages
    case.log("refill")
    case.tready(0)
    blocker = 0
    plans = {}
    plan(plans, blocker, case.next_time(blocker, 9), case.samples(10, lambda prb: 20000.0))
    block(case, plans)
    case.wait_ns(300)

    # Packets of one page each fill every lane's other pages. Each is a symbol of one PRB that the
    # next start of symbol closes, sent slowly enough for the close markers.
    plans = {}
    for port in range(PORTS):
        count = LANE_PAGES // 8 - (4 if port == blocker else 0)
        for _ in range(count):
            plan(plans, port, case.next_time(port, 9), case.samples(1, width_samples(case, 2)))
        plan(plans, port, case.next_time(port, 9), case.samples(1, width_samples(case, 2))[:2])
    block(case, plans, duty=0.8)
    pages = {}
    for frame in case.collect():
        pages[frame.lane] = pages.get(frame.lane, 0) + packet_pages(frame.payload_bytes)
    if any(pages.get(lane) != LANE_PAGES for lane in range(LANES)):
        raise ValueError("refill does not fill every lane exactly: %s pages" % pages)
    case.wait_ns(200)
    case.op(OP_CHECK_QDROP, a=0xF)
    case.log("release")
    case.tready(1)
    case.drain()
    case.op(OP_CHECK_QDROP, a=0xF)
    framer_rate(case)
    case.end()
    return case


def run_first_symbol():
    """The first symbol after a reset, an enable and a gap, and rows written next to a start of symbol."""
    case = Case("first_symbol", 15, 12000)
    start(case)
    case.log("configure")
    case.rate(0, manual=1)
    case.port_ids([0, 9, 18, 27])
    amplitude = lambda prb: 3000.0  # noqa: E731

    # Port 0 streams from power-up
    case.row(0, 0, 0xFFF, 0x100, 2, 6)
    case.enable([0])
    plans = {}
    plan(plans, 0, case.next_time(0, 0), case.samples(8, amplitude))
    block(case, plans)

    # Port 9 is enabled in mid-symbol, so only its next symbol counts
    case.log("enable")
    case.row(9, 1, 0xFFF, 0x200, 0, 8)
    res = case.samples(8, amplitude)
    time = case.next_time(9, 1)
    case.go(case.barrier())
    case.traffic(1, [(9, time, res[:40])])
    case.pause()
    case.wait_ns(100)
    case.enable([9])
    case.go(case.barrier())
    for index in range(40, len(res), 2):
        case.word(1, 1, dfe_data(res[index], res[index + 1]))
    plans = {}
    plan(plans, 9, case.next_time(9, 1), case.samples(8, amplitude))
    for lane in plans:
        case.traffic(lane, plans[lane])
    case.pause()

    # Port 18 sends symbols 10 to 13 only, then after a gap 13, 12 and 10
    case.log("gap")
    for symbol in range(10, 14):
        case.row(18, symbol, 0xFFF ^ (1 << (symbol - 8)), 0x300 + symbol, symbol - 8, 3 + symbol % 4)
    case.enable([18])
    plans = {}
    for symbol in range(10, 14):
        plan(plans, 18, case.next_time(18, symbol), case.samples(symbol - 8 + 3 + symbol % 4, amplitude))
    block(case, plans)
    case.wait_ns(600)
    plans = {}
    for symbol in (13, 12, 10):
        plan(plans, 18, case.next_time(18, symbol), case.samples(symbol - 8 + 3 + symbol % 4, amplitude))
    block(case, plans)

    # Port 27: a row written just before its start of symbol must be used
    case.log("row before")
    case.row(27, 5, 0xFFF, 0x400, 0, 4)
    case.enable([27])
    plans = {}
    plan(plans, 27, case.next_time(27, 5), case.samples(4, amplitude))
    block(case, plans)
    case.row(27, 5, 0xF0F, 0x401, 1, 5)
    plans = {}
    plan(plans, 27, case.next_time(27, 5), case.samples(6, amplitude))
    block(case, plans)
    case.drain()

    # A row written just after the start of symbol, and one split by it between TABLE_LO and TABLE_HI
    case.log("row after")
    for split in (False, True):
        old = case.model.table[(27, 5)]
        new = encode_section_row(0x3FF if split else 0xFFC, 0x402 + int(split), 2, 7 if split else 3)
        res = settled(case, 0, 9, lambda prb: 30000.0)
        time = case.next_time(27, 5)
        if split:
            case.write(REG_TABLE_LO(27, 5), new & 0xFFFFFFFF)

        def body():
            barrier = case.barrier()
            case.go(barrier)
            mark = case.mark(3)
            case.traffic(3, [(27, time, res)])
            case.wait_mark(3, mark)
            if not split:
                case.write(REG_TABLE_LO(27, 5), new & 0xFFFFFFFF)
            case.write(REG_TABLE_HI(27, 5), new >> 32)
            case.pause()

        if old == new:
            raise ValueError("row after: rows must differ")
        case.alternative([27], {(27, 5): new}, body)
        case.drain()

    # A row write that races a start of symbol, with the start of symbol released at successive
    # times around the write's SRAM cycle, on both table SRAMs. Early ones must get the old row and
    # late ones the new, and the sweep must give both.
    case.log("row race")
    race_ports = (9, 27)
    for port in race_ports:
        case.row(port, 6, 0xFFF, 0x500, 0, 2)
    first_group = case.groups + 1
    for step, delay in enumerate(range(0, 64, 8)):
        port = race_ports[step % 2]
        old = case.model.table[(port, 6)]
        new = encode_section_row(0xFFF, 0x500, 0, 5 - (old >> 34 & 0x1FF))
        res = settled(case, 0, 3, lambda prb: 30000.0)
        time = case.next_time(port, 6)

        def body():
            case.wait_clock(CLOCK_APB, 1)
            barrier = case.barrier()
            case.traffic(port // 8, [(port, time, res)])
            case.write(REG_TABLE_HI(port, 6), new >> 32, background=True)
            case.wait_ns(delay)
            case.go(barrier)
            case.pause()

        case.alternative([port], {(port, 6): new}, body)
    case.drain()
    case.op(OP_EXPECT_ROWS, b=first_group, c=case.groups)

    # The first symbol after a DFE reset of lane 2
    case.log("after dfe reset")
    case.wait_ns(50)
    case.reset(RESET_DFE[2], MIN_DFE_PS)
    case.wait_ns(50)
    plans = {}
    plan(plans, 18, case.next_time(18, 12), case.samples(9, amplitude))
    block(case, plans)

    # The first symbol after a core reset; table rows survive it
    case.log("after core reset")
    case.drain()
    case.reset(RESET_CORE, MIN_CORE_PS)
    case.write(REG_EAXC_ID(0), 0x0ACE, any_error=True)
    case.read(REG_EAXC_ID(0), unless_error=(0, 0x0ACE))
    case.write(REG_EAXC_ID(0), 0)
    case.rate(0, manual=1)
    case.enable([0, 18])
    plans = {}
    plan(plans, 0, case.next_time(0, 0), case.samples(8, amplitude))
    plan(plans, 18, case.next_time(18, 11), case.samples(8, amplitude))
    block(case, plans)
    case.drain()
    case.end()
    return case


def run_workload():
    """All 32 ports at full scale with the rate loop on: FIGURE axis_gbps and every PRB checked."""
    case = Case("workload", 23, 35000)
    start(case, ready=1)
    ports = range(PORTS)
    prbs = 80
    case.log("configure")

    # Program the rate loop's reset values again, since a shift of 5 with a target of 256 lets the
    # backlog swing down to 0 and the output idle.
    case.rate(1, shift=6, target=512)
    for port in ports:
        case.row(port, 7, 0xFFF, 0x300, 0, prbs)
    case.enable(ports)
    case.mode(False, loose=True)
    case.expect_frames = False
    case.log("workload")
    barrier = case.barrier()
    case.go(barrier)
    duty = 733.824 / 983.04
    for lane in range(LANES):
        items = []
        for port in range(8 * lane, 8 * lane + 8):
            items.append((port, case.next_time(port, 7), case.samples(prbs, lambda prb: 18000.0)))
        case.traffic(lane, items, duty)
    case.collect()
    symbol_ns = prbs * 12 * 8 / 2 / (491.52 * duty) * 1000.0
    for _ in range(int(symbol_ns * 0.35) // 900):
        case.op(OP_READ, a=32 | 8, b=REG_RL_STATUS, c=512, d=6)
        case.wait_ns(830)
    case.op(OP_FIGURE_START)
    for _ in range(int(symbol_ns * 0.6) // 900):
        case.op(OP_READ, a=32 | 8, b=REG_RL_STATUS, c=512, d=6)
        case.wait_ns(830)
    case.op(OP_FIGURE_STOP, b=990)
    case.pause()
    case.drain(timeout_ns=100000)
    for lane in range(LANES):
        case.read(REG_QDROP(lane), 0)
    case.end()
    return case


def framer_rate(case):
    """The framer's entry rate: every lane's queue filled with packets of 31 payload entries while
    the output stalls, then drained with mac_clk fast enough that the framer sets the pace."""
    case.log("framer rate")
    case.tready(0)
    for port in range(PORTS):
        case.row(port, 4, 0xFFF, 0x400 + port, 0, FRAMER_PACKET_PRBS)

    # Ten PRBs at iqWidth 16 close a packet at 490 bytes, 31 entries and four pages
    plans = {}
    for port in range(PORTS):
        plan(plans, port, case.next_time(port, 4), settled(case, 0, FRAMER_PACKET_PRBS, lambda prb: 20000.0))
    block(case, plans)
    frames = case.collect()
    if len(frames) != PORTS or any(len(frame.runs) != 1 or frame.payload_bytes != 490 for frame in frames):
        raise ValueError("framer rate: packets are not single runs of 490 bytes")
    case.wait_ns(500)

    # Let the frames already in the output FIFO leave before the rate is taken
    case.op(OP_MAC_PERIOD, b=FRAMER_MAC_PERIOD_PS)
    case.wait_ns(50)
    case.tready(1)
    case.wait_ns(150)
    case.op(OP_FRAMER_START)
    case.drain()
    case.op(OP_FRAMER_STOP, b=FRAMER_FRAMES_MIN, c=FRAMER_ENTRIES_PER_KCYCLE, d=FRAMER_TOLERANCE)
    case.op(OP_MAC_PERIOD, b=0)
    case.op(OP_CHECK_QDROP, a=0xF)


def reconfigure(case, ports, manual):
    """Registers lost to a core reset; the section table keeps its rows. The ports get new eAxC IDs
    each time, so that frames from before and after the reset are told apart."""
    case.rate(0, manual=manual)
    case.port_ids(ports)
    case.enable(ports)


def symbols_for(case, ports, symbol, prbs, amplitude, start_prb=0):
    plans = {}
    for port in ports:
        plan(plans, port, case.next_time(port, symbol), settled(case, start_prb, prbs, amplitude))
    return plans


def run_reset_core():
    """core_rst_n alone in mid-traffic, with an access in its first cycle after, and while a beat
    waits for tready: the beat is held, the cut frame ends with a tkeep-0 tlast beat, the next is whole."""
    case = Case("reset_core", 16, 18000)
    start(case, ready=2, percent=90)
    ports = [2, 11, 20, 29]
    amplitude = lambda prb: 6000.0  # noqa: E731
    case.log("configure")
    for port in ports:
        case.row(port, 4, 0xFFF, 0x0C0, 0, 40)
    reconfigure(case, ports, 3)
    block(case, symbols_for(case, ports, 4, 40, amplitude))
    case.drain()

    # Reset while every lane streams and frames leave
    case.log("mid-traffic")
    case.mode(True)
    block(case, symbols_for(case, ports, 4, 40, amplitude), wait=False)
    case.wait_ns(700)
    case.reset(RESET_CORE, MIN_CORE_PS, window_ps=300000)
    case.write(REG_EAXC_ID(2), 0x5A5A, any_error=True)
    case.read(REG_EAXC_ID(2), unless_error=(0, 0x5A5A))
    case.write(REG_EAXC_ID(2), 0)
    case.op(OP_WAIT_BARRIER, b=case.barriers)
    case.mode(False)
    reconfigure(case, ports, 3)
    block(case, symbols_for(case, ports, 4, 40, amplitude))
    case.drain()

    # Reset while a beat waits: packets of 10 PRBs at width 16 make frames of 32 beats
    case.log("beat waiting")
    case.tready(0)
    case.mode(True)
    case.rate(0, manual=0)
    block(case, symbols_for(case, ports, 4, 20, lambda prb: 20000.0), wait=False)
    case.op(OP_WAIT_STALL, b=20000)
    case.wait_ns(150)
    case.reset(RESET_CORE, MIN_CORE_PS)
    case.wait_ns(200)
    case.tready(1)
    case.op(OP_WAIT_BARRIER, b=case.barriers)
    case.drain()
    case.op(OP_EXPECT_CUT, b=1)
    case.mode(False)
    case.log("after")
    reconfigure(case, ports, 3)
    case.tready(2, 60)
    block(case, symbols_for(case, ports, 4, 40, amplitude))
    case.drain()
    case.status_checks(frames=False)
    case.end()
    return case


def run_reset_dfe_mac():
    """dfe_rst_nN alone in mid-symbol, paused and streaming, with a start of symbol in the first cycle
    after it, and mac_rst_n alone in mid-traffic."""
    case = Case("reset_dfe_mac", 17, 15000)
    start(case, ready=2, percent=90)
    ports = [1, 10, 19, 28]
    amplitude = lambda prb: 2500.0  # noqa: E731
    case.log("configure")
    for port in ports:
        case.row(port, 8, 0xFFF, 0x0D0, 0, 30)
    reconfigure(case, ports, 2)

    # Lane 1 stops in mid-PRB; its DFE reset closes the packet after the last complete PRB
    case.log("dfe1 mid-symbol")
    plans = symbols_for(case, ports, 8, 30, amplitude)
    port, time, res = plans[1][0]
    case.go(case.barrier())
    for lane in (0, 2, 3):
        case.traffic(lane, plans[lane])
    case.traffic(1, [(port, time, res[:12 * 13 + 4])])
    case.pause()
    case.wait_ns(200)
    case.reset(RESET_DFE[1], MIN_DFE_PS)
    case.wait_ns(100)
    case.go(case.barrier())
    for index in range(12 * 13 + 4, len(res), 2):
        case.word(1, port % 8, dfe_data(res[index], res[index + 1]))
    case.pause()
    block(case, symbols_for(case, ports, 8, 30, amplitude))
    case.drain()

    # Lane 2 is reset while it streams, and the stream goes on in the first cycle after
    case.log("dfe2 streaming")
    case.mode(True)
    block(case, symbols_for(case, [19], 8, 30, amplitude), wait=False)
    case.wait_ns(180)
    case.reset(RESET_DFE[2], MIN_DFE_PS, window_ps=120000)
    case.op(OP_WAIT_BARRIER, b=case.barriers)

    # A start of symbol sampled in the first dfe_clk2 cycle after the reset ends
    case.log("dfe2 first cycle")
    case.wait_clock(CLOCK_DFE[2], 1)
    dfe_ps = 2035
    case.reset(RESET_DFE[2], 4 * dfe_ps + dfe_ps // 2, background=True, delay_ps=0)
    case.wait_clock(CLOCK_DFE[2], 3)
    case.wait_ns(0.3)
    block(case, symbols_for(case, [19], 8, 30, amplitude))
    case.mode(False)
    block(case, symbols_for(case, ports, 8, 30, amplitude))
    case.drain()

    # mac_rst_n while frames leave; the framer starts again at a packet
    case.log("mac mid-traffic")
    case.mode(True)
    block(case, symbols_for(case, ports, 8, 30, amplitude), wait=False)
    case.wait_ns(500)
    case.reset(RESET_MAC, MIN_MAC_PS, window_ps=400000)
    case.op(OP_WAIT_BARRIER, b=case.barriers)
    case.mode(False)
    case.drain()
    case.log("after")
    block(case, symbols_for(case, ports, 8, 30, amplitude))
    case.drain()
    case.status_checks(frames=False)
    case.end()
    return case


def run_reset_min():
    """Every reset at its minimum length, alone and together, at random points of the traffic, and
    swept over successive cycles of a transfer between clocks."""
    case = Case("reset_min", 18, 30000)
    start(case, ready=2, percent=90)
    ports = [4, 13, 22, 31]
    amplitude = lambda prb: 9000.0  # noqa: E731
    case.log("configure")
    for port in ports:
        case.row(port, 2, 0xFFF, 0x0E0, 0, 16)
    for port in ports:
        case.row(port, 3, 0xFFF, 0x0E1, 0, 6)
    reconfigure(case, ports, 2)
    block(case, symbols_for(case, ports, 2, 16, amplitude))
    case.drain()

    # Alone and together, at random points of the traffic
    masks = [RESET_CORE, RESET_DFE[3], RESET_MAC, RESET_APB, RESET_ALL]
    for mask in masks:
        case.log("reset mask %02x" % mask)
        case.mode(True)
        length = MIN_CORE_PS if mask & (RESET_CORE | RESET_APB) else (MIN_MAC_PS if mask & RESET_MAC else MIN_DFE_PS)
        block(case, symbols_for(case, ports, 2, 16, amplitude), wait=False)
        case.reset(mask, length, window_ps=350000)
        if mask & RESET_APB:
            case.read(REG_ID, any_error=True)
        if mask & RESET_CORE:
            case.write(REG_RL_TARGET, 300, any_error=True)
            case.read(REG_RL_TARGET, unless_error=(RL_TARGET_RESET, 300))
            reconfigure(case, ports, 2)
        case.op(OP_WAIT_BARRIER, b=case.barriers)
        case.drain()
        case.mode(False)
        block(case, symbols_for(case, ports, 2, 16, amplitude))
        case.drain()

    # dfe_rst_n0 in each of eight dfe_clk0 cycles after a start of symbol enters lane 0
    case.log("dfe0 sweep")
    case.mode(True)
    for cycle in range(8):
        plans = symbols_for(case, [4], 3, 6, amplitude)
        case.go(case.barrier())
        mark = case.mark(0)
        case.traffic(0, plans[0])
        case.wait_mark(0, mark)
        case.wait_clock(CLOCK_DFE[0], cycle)
        case.reset(RESET_DFE[0], MIN_DFE_PS, delay_ps=300)
        case.pause()

    # mac_rst_n in each of four mac_clk cycles while beats cross into mac_clk
    case.log("mac sweep")
    for cycle in range(4):
        block(case, symbols_for(case, ports, 3, 6, amplitude), wait=False)
        case.wait_ns(150)
        case.wait_clock(CLOCK_MAC, cycle + 1)
        case.reset(RESET_MAC, MIN_MAC_PS, delay_ps=200)
        case.op(OP_WAIT_BARRIER, b=case.barriers)
        case.drain(quiet_ns=150)

    # core_rst_n in successive core_clk cycles of an APB write crossing into core_clk
    case.log("core sweep")
    case.drain()
    for cycle in range(9):
        case.wait_clock(CLOCK_APB, 1)
        case.reset(RESET_CORE, MIN_CORE_PS, background=True, delay_ps=10000 + 941 * cycle)
        case.write(REG_RL_TARGET, 400 + cycle, any_error=True)
        case.wait_ns(60)
        case.read(REG_RL_TARGET, unless_error=(RL_TARGET_RESET, 400 + cycle))

    # apb_rst_n in successive core_clk cycles of an access that crosses into core_clk, from its
    # access phase on, so that it also meets the core side while that serves the request
    case.log("apb sweep")
    case.write(REG_RL_TARGET, 256)
    for cycle in range(14):
        case.wait_clock(CLOCK_APB, 1)
        case.reset(RESET_APB, MIN_APB_PS, background=True, delay_ps=19000 + 941 * cycle)
        case.write(REG_RL_TARGET, 500 + cycle, any_error=True)
        case.op(OP_WAIT_RELEASE, a=RESET_APB)
        case.read(REG_RL_TARGET, either=(256, 500 + cycle))
        case.write(REG_RL_TARGET, 256)

    # Everything whole again
    case.log("after")
    case.mode(False)
    reconfigure(case, ports, 2)
    block(case, symbols_for(case, ports, 2, 16, amplitude))
    case.drain()
    for lane in range(LANES):
        case.read(REG_LANE(lane, REG_FIFO_OVF), 0)
        case.read(REG_LANE(lane, REG_BADPORT), 0)
    case.end()
    return case


def run_apb():
    """Every register, PSLVERR on unmapped addresses and in core reset, and an access in the first
    cycle after each reset."""
    case = Case("apb", 19, 25000)
    start(case)
    case.log("reset values")
    case.read(REG_ID)
    case.read(REG_RL_CTRL)
    case.read(REG_RL_TARGET)
    case.read(REG_RL_STATUS)
    case.read(REG_FRAMES)
    for lane in range(LANES):
        case.read(REG_QDROP(lane))
    for port in (0, 17, 31):
        case.read(REG_EAXC_ID(port))
        case.read(REG_SEQ_ID(port))
    for lane in range(LANES):
        words = (REG_NOISE_FLOOR(lane), REG_GRANT(7 - lane), REG_ENABLE(lane + 2), REG_FIFO_OVF, REG_BADPORT,
                 REG_PRBS, REG_SOS_OVERRUN)
        for word in words if lane in (0, 3) else words[:3]:
            case.read(REG_LANE(lane, word))

    case.log("read and write")
    case.write(REG_RL_CTRL, 0xFFFFFFFE)
    case.read(REG_RL_CTRL)
    case.read(REG_RL_STATUS)
    case.write(REG_RL_TARGET, 0xFFFFFFFF)
    case.read(REG_RL_TARGET)
    for address in (REG_ID, REG_RL_STATUS, REG_FRAMES, REG_QDROP(2)):
        case.write(address, 0x5A5A5A5A)
        case.read(address)
    for port in (0, 6, 13, 22, 31):
        case.write(REG_EAXC_ID(port), 0xFFFF0000 | case.rng.randrange(1 << 16))
        case.write(REG_SEQ_ID(port), 0xFFFFFF00 | case.rng.randrange(256))
    for port in (0, 6, 13, 22, 31):
        case.read(REG_EAXC_ID(port))
        case.read(REG_SEQ_ID(port))
    for lane in range(LANES):
        port = (3 * lane + 1) % 8
        case.write(REG_LANE(lane, REG_NOISE_FLOOR(port)), case.rng.randrange(1 << 32))
        case.write(REG_LANE(lane, REG_GRANT(port)), 0xFFFFFFE0 | case.rng.randrange(32))
        case.write(REG_LANE(lane, REG_ENABLE(port)), 0xFFFFFFFE)
        for word in (REG_NOISE_FLOOR(port), REG_GRANT(port), REG_ENABLE(port)):
            case.read(REG_LANE(lane, word))
        case.write(REG_LANE(lane, REG_FIFO_OVF), 1)
        case.read(REG_LANE(lane, REG_FIFO_OVF))

    # Read-only counters and unused lane words ignore writes
    for lane, words in ((1, (REG_BADPORT, REG_PRBS, REG_SOS_OVERRUN)), (2, (3, 35, 68, 255))):
        for word in words:
            case.write(REG_LANE(lane, word), 0xFFFFFFFF)
            case.read(REG_LANE(lane, word))

    # Rows: TABLE_LO alone changes nothing that a read can see
    case.log("table")
    for port, symbol in ((0, 0), (15, 13), (16, 1), (31, 15)):
        value = case.rng.randrange(1 << 64)
        case.write(REG_TABLE_LO(port, symbol), value & 0xFFFFFFFF)
        case.write(REG_TABLE_HI(port, symbol), value >> 32)
    for port, symbol in ((0, 0), (15, 13), (16, 1), (31, 15)):
        case.read(REG_TABLE_LO(port, symbol))
        case.read(REG_TABLE_HI(port, symbol))
    case.write(REG_TABLE_LO(15, 13), 0x12345678)
    case.read(REG_TABLE_LO(15, 13))
    case.write(REG_TABLE_HI(16, 1), 0x0000ABCD)
    case.read(REG_TABLE_LO(16, 1), 0x12345678)
    case.read(REG_TABLE_HI(16, 1))

    # Unmapped addresses, and bits 1:0 of the address
    case.log("unmapped")
    unmapped = (0x0004, 0x000C, 0x001C, 0x0034, 0x03FC, 0x0500, 0x0FFC, 0x2000, 0x3FFC, 0x5000, 0x8004, 0xFFFC)
    for index, address in enumerate(unmapped):
        if index % 2:
            case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.read(REG_RL_TARGET | 3)
    case.write(REG_EAXC_ID(6) | 2, 0x1357)
    case.read(REG_EAXC_ID(6))

    # A DFE clock well above its rate fills every lane's input FIFO, which loses words and sets
    # FIFO_OVF. The ports are disabled, so the words have no other effect.
    case.log("input overflow")
    case.op(OP_DFE_PERIOD, a=0xF, b=800)
    case.go(case.barrier())
    for lane in range(LANES):
        for index in range(64):
            case.word(lane, index % 8, case.rng.randrange(1 << 64), sos=index < 8, time=index)
    case.pause()
    case.op(OP_DFE_PERIOD, a=0xF, b=0)
    for lane in range(LANES):
        case.model.lanes[lane].fifo_overflow()
        case.read(REG_LANE(lane, REG_FIFO_OVF))
        case.write(REG_LANE(lane, REG_FIFO_OVF), 1)
        case.read(REG_LANE(lane, REG_FIFO_OVF))

    # Core registers while the core is in reset, and the first cycle after each reset
    case.log("core in reset")
    case.reset(RESET_CORE, 1000000, background=True, delay_ps=0)
    case.wait_ns(200)
    case.model.core_in_reset = True
    case.write(REG_EAXC_ID(6), 0x2468)
    case.read(REG_EAXC_ID(6))
    case.read(REG_ID)
    case.write(REG_LANE(1, REG_GRANT(0)), 3)
    case.write(REG_TABLE_HI(0, 0), 0)
    case.wait_ns(850)
    case.model.core_in_reset = False
    case.read(REG_EAXC_ID(6))
    case.read(REG_LANE(1, REG_GRANT(0)))
    case.read(REG_TABLE_HI(0, 0))
    case.log("first cycles")
    case.reset(RESET_APB, MIN_APB_PS)
    case.read(REG_ID, any_error=True)
    case.read(REG_ID)
    case.reset(RESET_MAC, MIN_MAC_PS)
    case.read(REG_RL_TARGET)
    for lane in range(LANES):
        case.reset(RESET_DFE[lane], MIN_DFE_PS)
        case.read(REG_LANE(lane, REG_FIFO_OVF))
    case.reset(RESET_CORE, MIN_CORE_PS)
    case.write(REG_SEQ_ID(9), 77, any_error=True)
    case.read(REG_SEQ_ID(9), unless_error=(0, 77))

    # One frame, so that FRAMES and the sequence number move
    case.log("one frame")
    case.rate(0, manual=0)
    case.write(REG_SEQ_ID(9), 255)
    case.row(9, 3, 0xFFF, 0x777, 0, 2)
    case.enable([9])
    plans = {}
    plan(plans, 9, case.next_time(9, 3), case.samples(2, lambda prb: 100.0))
    block(case, plans)
    case.drain()
    case.read(REG_FRAMES)
    case.read(REG_SEQ_ID(9))
    case.read(REG_LANE(1, REG_PRBS))
    case.end()
    return case


def run_apb_reset():
    """Minimum-length core resets stepped across a TABLE_HI write and across a read of that row,
    then one frame through the swept row."""
    case = Case("apb_reset", 23, 60000)
    start(case)
    case.log("reset sweep")
    old_value = 0x0000A5A5
    case.write(REG_TABLE_LO(30, 14), 0)
    case.write(REG_TABLE_HI(30, 14), old_value)
    for step in range(62):
        new_value = 0x00010000 | step
        case.reset(RESET_CORE, MIN_CORE_PS, background=True, delay_ps=1300 * step)
        case.model.core_in_reset = True
        case.write(REG_TABLE_HI(30, 14), new_value, any_error=True)
        case.model.core_in_reset = False
        case.op(OP_WAIT_RELEASE, a=1)
        case.wait_clock(CLOCK_APB, 4)
        case.read(REG_TABLE_HI(30, 14), after_write=(old_value, new_value))
        case.write(REG_TABLE_LO(30, 14), 0)
        case.write(REG_TABLE_HI(30, 14), old_value)
    case.op(OP_EXPECT_CUT_WRITES)

    # Sweep the reset across a read of the row
    # Read ID first in every step, so that a stale answer would show the ID with PSLVERR low and
    # match neither outcome of the row read. The half-step offset keeps the reset off apb_clk edges.
    case.log("read sweep")
    for step in range(76):
        case.read(REG_ID)
        case.reset(RESET_CORE, MIN_CORE_PS, background=True, delay_ps=650 + 1300 * step)
        case.wait_clock(CLOCK_APB, 2)
        case.read(REG_TABLE_HI(30, 14), near_reset=old_value)
        case.op(OP_WAIT_RELEASE, a=1)
        case.wait_clock(CLOCK_APB, 4)
    case.op(OP_EXPECT_CUT_READS)

    # Send one frame through the swept row
    case.log("one frame")
    case.rate(0, manual=0)
    case.row(30, 14, 0xFFF, 0x5A5, 0, 2)
    case.enable([30])
    plans = {}
    plan(plans, 30, case.next_time(30, 14), case.samples(2, lambda prb: 100.0))
    block(case, plans)
    case.drain()
    case.read(REG_FRAMES)
    case.end()
    return case


RUNS = {
    "ordinary": run_ordinary,
    "extremes": run_extremes,
    "widths": run_widths,
    "overflow": run_overflow,
    "first_symbol": run_first_symbol,
    "reset_core": run_reset_core,
    "reset_dfe_mac": run_reset_dfe_mac,
    "reset_min": run_reset_min,
    "apb": run_apb,
    "workload": run_workload,
    "apb_reset": run_apb_reset,
}


def main():
    names = sys.argv[1:] or list(RUNS)
    os.makedirs(CASE_DIR, exist_ok=True)
    seen = set()
    for name in names:
        if name not in RUNS:
            raise SystemExit("unknown run %s; runs: %s" % (name, " ".join(RUNS)))
        case = RUNS[name]()
        case.save()
        seen |= case.time_bits()

    # Every bit of both section entries of every port must show both values in some run
    if set(names) == set(RUNS):
        missing = [(lane, port, parity, bit, value) for lane in range(LANES) for port in range(8)
                   for parity in (0, 1) for bit in range(22) for value in (0, 1)
                   if (lane, port, parity, bit, value) not in seen]
        print("time bits: %d of %d seen" % (LANES * 8 * 2 * 22 * 2 - len(missing), LANES * 8 * 2 * 22 * 2))
        if missing:
            raise SystemExit("time bits never seen, first of %d: lane %d port %d parity %d bit %d = %d"
                             % ((len(missing),) + missing[0]))


if __name__ == "__main__":
    main()

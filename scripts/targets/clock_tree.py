#!/usr/bin/env python3
# Clock insertion and skew across the hierarchy

import argparse
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat  # noqa: E402

TOOL = "clock_tree"
CORNERS = ("SS", "TT", "FF")
CLOCK = "core_clk"

# Limits of the specification, in ps
LIMITS = {"lane_insertion": 590.0, "top_insertion": 350.0, "skew": 80.0, "cross_skew": 100.0}

# Windows of the specification's clock arrival windows in ps, by corner, which are reported and
# not judged: lane pins, lane port registers after their pin, lane flops, top flops and top flops
# on lane paths; every lane's flops also lie within LANE_SPREAD of its earliest
WINDOWS = {
    "SS": {"lane_pin": (210.0, 230.0), "after_pin": (0.0, 185.0), "lane": (0.0, 580.0),
           "top": (270.0, 340.0), "top_lane": (325.0, 340.0)},
    "TT": {"lane_pin": (176.0, 193.0), "after_pin": (0.0, 155.0), "lane": (0.0, 487.0),
           "top": (227.0, 286.0), "top_lane": (273.0, 286.0)},
    "FF": {"lane_pin": (158.0, 173.0), "after_pin": (0.0, 139.0), "lane": (0.0, 435.0),
           "top": (203.0, 255.0), "top_lane": (244.0, 255.0)},
}
SRAM_LEAD = 40.0
LANE_SPREAD = 65.0

LANE_OUTPUTS = re.compile(r"(q_|sec_req|sec_port|sec_symbol|sec_parity|cfg_ack|cfg_rdata)")
LANE_INPUTS = re.compile(r"(rl_|sec_r|cfg_req|cfg_write|cfg_addr|cfg_wdata)")


def partition(name):
    head = name.split("/", 1)[0]
    return head if head in flat.LANES else "top"


def instance(pin):
    return pin.rsplit("/", 1)[0]


def middle(early, late):
    # The mean of early and late arrival, in which the OCV derates cancel to first order
    value = (float(early) + float(late)) / 2
    if not math.isfinite(value):
        raise flat.Unreadable(f"a clock pin has no arrival ({early}, {late})")
    return value


class Corner:
    def __init__(self, folder):
        self.folder = folder
        self.registers = {}
        for clock, pin, cell, early, late in self.rows("registers.tsv", 5):
            if cell in flat.SRAMS:
                continue
            self.registers.setdefault(instance(pin), {})[clock] = middle(early, late)
        if not self.registers:
            raise flat.Unreadable(f"no register arrivals in {folder}/registers.tsv")
        self.boundary = [(pin, starts.split(), ends.split()) for pin, starts, ends in self.rows("boundary.tsv")]
        self.lane_pins = {}
        for pin, load, early, late in self.rows("lane_pins.tsv"):
            arrival = middle(early, late)
            self.lane_pins[pin] = min(arrival, self.lane_pins.get(pin, arrival))
        self.srams = [(pin, middle(early, late), starts.split()) for pin, early, late, starts in self.rows("srams.tsv", 4)]

    def rows(self, name, columns=None):
        return read_rows(os.path.join(self.folder, name), columns)

    def arrival(self, pin, clock=CLOCK):
        return self.registers.get(instance(pin), {}).get(clock)

    def flops(self, where, clock=CLOCK):
        return {name: clocks[clock] for name, clocks in self.registers.items()
                if clock in clocks and partition(name) == where}

    def pin_arrival(self, lane):
        key = f"{lane}/{CLOCK}"
        if key not in self.lane_pins:
            raise flat.Unreadable(f"no arrival at {key}")
        return self.lane_pins[key]

    def crossings(self):
        """Launch and capture registers of every path through a lane pin, on one clock."""
        pairs = {}
        for pin, starts, ends in self.boundary:
            launch = {instance(name) for name in starts if "/" in name}
            capture = {instance(name) for name in ends if "/" in name}
            for start in launch:
                for end in capture:
                    if partition(start) == partition(end):
                        continue
                    for clock in set(self.registers.get(start, {})) & set(self.registers.get(end, {})):
                        pairs[(start, end, clock)] = self.registers[end][clock] - self.registers[start][clock]
        return pairs

    def port_registers(self, lane):
        found = set()
        for pin, starts, ends in self.boundary:
            if not pin.startswith(lane + "/"):
                continue
            port = pin.split("/", 1)[1]
            if LANE_OUTPUTS.match(port):
                found |= {instance(name) for name in starts if partition(name) == lane}
            elif LANE_INPUTS.match(port):
                found |= {instance(name) for name in ends if partition(name) == lane}
        return {name: self.registers[name][CLOCK] for name in found if CLOCK in self.registers.get(name, {})}

    def top_lane_registers(self):
        found = set()
        for pin, starts, ends in self.boundary:
            found |= {instance(name) for name in starts + ends if "/" in name and partition(name) == "top"}
        return {name: self.registers[name][CLOCK] for name in found if CLOCK in self.registers.get(name, {})}


def read_rows(path, columns=None):
    if not os.path.isfile(path):
        raise flat.Unreadable(f"missing {path}")
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            cells = line.rstrip("\n").split("\t")
            if columns and len(cells) < columns:
                cells += [""] * (columns - len(cells))
            for cell in cells:
                if cell[:1] in tuple("-0123456789") and re.fullmatch(r"-?\d+(\.\d+)?(e[-+]?\d+)?", cell) is None:
                    raise flat.Unreadable(f"{path} line {number} has an unparsed figure {cell}")
            found.append(cells)
    return found


def partition_skews(data):
    """Arrivals of every clock's flops, by partition."""
    found = {}
    for name, clocks in data.registers.items():
        for clock, value in clocks.items():
            found.setdefault((partition(name), clock), []).append(value)
    return found


def spread(values):
    return max(values) - min(values) if values else None


def window_row(name, values, low, high):
    outside = sum(1 for value in values if value < low or value > high)
    if not values:
        return (name, f"{low:.0f} to {high:.0f}", "-", "-", 0, "none found")
    return (name, f"{low:.0f} to {high:.0f}", f"{min(values):.1f}", f"{max(values):.1f}", len(values),
            "in window" if not outside else f"{outside} outside")


def clock_slew_limit(constraints):
    """The clock-path transition limit that the constraints set, in ps, or None."""
    limits = []
    for mode in ("func", "shift"):
        with open(os.path.join(constraints, f"fhc_top.{mode}.sdc")) as handle:
            for line in handle:
                if line.lstrip().startswith("set_max_transition") and "-clock_path" in line:
                    numbers = re.findall(r"(?<![\w.\[])(\d+(?:\.\d+)?)(?![\w\]])", line)
                    if not numbers:
                        raise flat.Unreadable(f"cannot read the limit in: {line.strip()}")
                    limits.append(float(numbers[0]))
    return min(limits) if limits else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="final", help="final (signoff's extraction) or an ORFS stage from 4_cts on")
    parser.add_argument("--lane-db", help="lane database in place of the stage's own")
    parser.add_argument("--top-db", help="top database in place of the stage's own")
    parser.add_argument("--work", default=os.path.join(flat.ROOT, "build", "targets", "clock_tree"))
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time")
    parser.add_argument("--constraints", default=os.path.join(flat.ROOT, "constraints"),
                        help="folder of fhc_top.func.sdc and fhc_top.shift.sdc")
    for name, value in LIMITS.items():
        parser.add_argument("--" + name.replace("_", "-"), type=float, default=value, help=f"limit in ps, at most {value:g}")
    args = parser.parse_args()
    limits = {name: getattr(args, name) for name in LIMITS}
    for name, value in limits.items():
        if value > LIMITS[name]:
            flat.log(TOOL, f"FAIL: {name} {value:g} ps would relax the specification's {LIMITS[name]:g} ps")
            return flat.UNREAD

    flat.log(TOOL, f"stage {args.stage}, work folder {args.work}")
    if not flat.tree_built(args.stage):
        flat.log(TOOL, f"FAIL: the clock tree is not built at {args.stage}, so no arrival can be measured")
        return flat.UNREAD
    if args.stage != "final":
        flat.log(TOOL, "parasitics are placement estimates, not extracted")
    try:
        slew_limit = clock_slew_limit(args.constraints)
        cases = [("func", corner) for corner in CORNERS]
        if slew_limit is not None:
            flat.log(TOOL, f"the constraints limit clock transitions to {slew_limit:g} ps, so slew is read in both modes")
            cases += [("shift", corner, {"clocks": False}) for corner in CORNERS]
        else:
            flat.log(TOOL, "the constraints set no clock-path transition limit, so clock slew is not read")
        os.makedirs(args.work, exist_ok=True)
        levels = flat.prepare(args.stage, args.work, {"fhc_lane": args.lane_db, "fhc_top": args.top_db}, TOOL)
        results = flat.sessions(levels, args.stage, cases, args.work, args.jobs, TOOL, slack=False, clocks=True,
                                slew=slew_limit is not None, constraints=args.constraints)
        corners = {corner: Corner(results[("func", corner)][1]) for corner in CORNERS}
        for case, (figures, folder) in results.items():
            if flat.untimed(folder):
                raise flat.Unreadable(f"{case[0]} {case[1]}: {flat.untimed(folder)[0]}, see {folder}/check_setup.txt")
    except flat.Unreadable as problem:
        flat.log(TOOL, f"FAIL: {problem}")
        return flat.UNREAD

    # Limits at every corner
    flat.log(TOOL, "arrival is the mean of early and late arrival at each clock pin, with the SDC's derates")
    failures = []
    rows = []
    for corner, data in corners.items():
        lane_flops = {name: value for lane in flat.LANES for name, value in data.flops(lane).items()}
        top_flops = data.flops("top")
        if not lane_flops or not top_flops:
            flat.log(TOOL, f"FAIL: {corner} has no {CLOCK} flops in {'a lane' if not lane_flops else 'the top'}")
            return flat.UNREAD
        lane_worst = max(lane_flops, key=lane_flops.get)
        top_worst = max(top_flops, key=top_flops.get)
        skews = partition_skews(data)
        skew_key = max(skews, key=lambda key: spread(skews[key]))
        # Every partition and clock over the limit is a miss of its own
        for key, values in sorted(skews.items()):
            if key != skew_key and spread(values) > limits["skew"]:
                failures.append(f"{corner} skew {spread(values):.1f} ps over {limits['skew']:g} ps in {key[0]} {key[1]}")
        pairs = data.crossings()
        if not pairs:
            flat.log(TOOL, f"FAIL: {corner} shows no register path across a lane boundary")
            return flat.UNREAD
        cross_key = max(pairs, key=lambda key: abs(pairs[key]))
        checks = [("lane_insertion", lane_flops[lane_worst], lane_worst),
                  ("top_insertion", top_flops[top_worst], top_worst),
                  ("skew", spread(skews[skew_key]), f"{skew_key[0]} {skew_key[1]}"),
                  ("cross_skew", abs(pairs[cross_key]), f"{cross_key[0]} -> {cross_key[1]}")]
        for name, value, where in checks:
            verdict = "ok" if value <= limits[name] else "FAIL"
            rows.append((corner, name.replace("_", " "), f"{value:.1f}", f"{limits[name]:g}", verdict, where))
            if verdict != "ok":
                failures.append(f"{corner} {name.replace('_', ' ')} {value:.1f} ps over {limits[name]:g} ps at {where}")
        flat.log(TOOL, f"{corner}: {len(lane_flops)} lane and {len(top_flops)} top {CLOCK} flops, "
                 f"{len(pairs)} register pairs across lane boundaries")
    print()
    print(flat.table(rows, ("corner", "figure", "ps", "limit", "result", "worst at")))

    # Skew of each partition and clock at SS
    data = corners["SS"]
    rows = []
    for (where, clock), values in sorted(partition_skews(data).items()):
        rows.append((where, clock, len(values), f"{min(values):.1f}", f"{max(values):.1f}", f"{spread(values):.1f}"))
    print("\narrival by partition and clock at SS")
    print(flat.table(rows, ("partition", "clock", "flops", "earliest", "latest", "skew")))

    # Windows of the specification at each corner
    for corner, data in corners.items():
        window = WINDOWS[corner]
        rows = []
        pins = {lane: data.pin_arrival(lane) for lane in flat.LANES}
        rows.append(window_row("lane core_clk pins", list(pins.values()), *window["lane_pin"]))
        for lane in flat.LANES:
            values = list(data.flops(lane).values())
            spread_of = [value - min(values) for value in values] if values else []
            rows.append(window_row(f"{lane} flops after its earliest", spread_of, 0.0, LANE_SPREAD))
        for lane in flat.LANES:
            after = [value - pins[lane] for value in data.port_registers(lane).values()]
            rows.append(window_row(f"{lane} port registers after its pin", after, *window["after_pin"]))
        lane_flops = [value for lane in flat.LANES for value in data.flops(lane).values()]
        rows.append(window_row("lane flops", lane_flops, *window["lane"]))
        rows.append(window_row("top flops", list(data.flops("top").values()), *window["top"]))
        rows.append(window_row("top flops on lane paths", list(data.top_lane_registers().values()), *window["top_lane"]))
        print(f"\nclock arrival windows of the specification at {corner} (reported, not judged)")
        print(flat.table(rows, ("sinks", "window (ps)", "min", "max", "count", "result")))
    data = corners["SS"]

    # SRAM clock pins against the registers that drive them
    rows = []
    for pin, arrival, starts in data.srams:
        drivers = [data.arrival(name) for name in starts if "/" in name and data.arrival(name) is not None]
        if not drivers:
            rows.append((pin, f"{arrival:.1f}", "-", "-", "no driving register"))
            continue
        lead = statistics.mean(drivers) - arrival
        rows.append((pin, f"{arrival:.1f}", len(drivers), f"{lead:.1f}", f"plan about {SRAM_LEAD:g}"))
    print("\nSRAM clock pins at SS, lead over the mean arrival of their driving registers")
    print(flat.table(rows, ("SRAM clock pin", "arrival", "drivers", "lead", "")))

    # Clock-tree slew against the constraints' limit
    if slew_limit is not None:
        rows = []
        for (mode, corner), (figures, folder) in results.items():
            slews = []
            for cells in read_rows(os.path.join(folder, "clock_slew.tsv"), 2):
                slews.append((float(cells[1]), cells[0]))
            if not slews:
                flat.log(TOOL, f"FAIL: no clock-tree pin read in {folder}")
                return flat.UNREAD
            over = [pin for slew, pin in slews if slew > slew_limit]
            worst = max(slews)
            rows.append((mode, corner, len(slews), f"{worst[0]:.1f}", len(over), worst[1]))
            if over:
                failures.append(f"{mode} {corner}: {len(over)} clock-tree pins over {slew_limit:g} ps, worst {worst[1]}")
        print(f"\nclock-tree slew against {slew_limit:g} ps")
        print(flat.table(rows, ("mode", "corner", "pins", "worst (ps)", "over", "worst pin")))
    print()

    for line in failures:
        flat.log(TOOL, f"missed: {line}")
    if failures:
        flat.log(TOOL, f"FAIL: {len(failures)} limits missed")
        return flat.MISSED
    flat.log(TOOL, "PASS: insertion and skew within the specification's limits at SS, TT and FF")
    return flat.PASS


if __name__ == "__main__":
    sys.exit(flat.guarded(main, TOOL))

#!/usr/bin/env python3
# Budget reference points of the top

import argparse
import json
import os
import re
import statistics
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "targets"))
import flat  # noqa: E402

TOOL = "reference_points"
MODES = ("func", "shift")
RESULTS = os.path.join(flat.ROOT, "build", "fhc_top", "results", "asap7", "fhc_top", "base")
LANE_RESULTS = flat.results_dir("fhc_lane")

SOURCED = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
BINDING = re.compile(r"^(\s*)set (\w+) \[at_mean_arrival (\S+)\]\s*$")
DELAY = re.compile(r"^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (.+)$")

ARRIVAL_NOTE = """\
# Mean arrival of each clock at the top's own flip-flops, ps at SS
# The figures come from the final layout (scripts/handoff/reference_points.py). A clock that
# reaches none of these flip-flops counts from its port. Every corner uses the SS figure, while
# the registers see each clock earlier at TT and FF, so there hold is read optimistically at
# inputs and pessimistically at outputs."""


def standalone(text, arrivals, source):
    """The SDC with each reference point of sign-off's at_mean_arrival replaced by a number."""
    lines = []
    bound = set()
    sourced = 0
    for number, line in enumerate(text.splitlines(), 1):
        if SOURCED.match(line):
            sourced += 1
            lines.append(ARRIVAL_NOTE)
            lines += [f"set arrival({clock}) {value}" for clock, value in arrivals.items()]
            continue
        match = BINDING.match(line)
        if match:
            indent, name, clock = match.groups()
            bound.add(name)
            lines.append(f"{indent}set {name} {clock}")
            continue
        match = DELAY.match(line)
        if match and match.group(3) in bound:
            indent, way, name, side, value, rest = match.groups()
            sign = "+" if way == "input" else "-"
            lines.append(f"{indent}set_{way}_delay -clock ${name} -{side} [expr {{{value} {sign} $arrival(${name})}}] {rest}")
            continue
        if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|\bsource\b", line) or \
                any(f"${name}" in line for name in bound):
            raise flat.Unreadable(f"{source}:{number} uses sign-off's procedures in a form that is not rewritten: {line.strip()}")
        lines.append(line)
    if sourced != 1:
        raise flat.Unreadable(f"{source} sources sign-off's SDC procedures {sourced} times, not once")
    return "\n".join(lines) + "\n"


def measure(mode, database, spef, libraries, work):
    """Mean arrival of each clock at the top's flip-flops in one mode, from the final layout at SS."""
    source = os.path.join(flat.ROOT, "constraints", f"fhc_top.{mode}.sdc")
    with open(source) as handle:
        text = handle.read()
    names = set()
    for clock in re.findall(r"at_mean_arrival (\S+)\]", text):
        names |= {clock.replace("$lane", str(lane)) for lane in range(4)}
    if not names or any("$" in name for name in names):
        raise flat.Unreadable(f"{source} names its reference clocks in a form that is not read: {sorted(names)}")
    names = sorted(names)
    sdc = os.path.join(work, f"fhc_top.{mode}.zero.sdc")
    with open(sdc, "w") as handle:
        handle.write(standalone(text, {name: 0 for name in names}, source))
    table = os.path.join(work, f"arrivals_{mode}.tsv")
    env = dict(os.environ, REFERENCE_LIBS=" ".join(libraries), REFERENCE_DB=database, REFERENCE_SPEF=spef,
               REFERENCE_SDC=sdc, REFERENCE_OUT=table)
    flat.log(TOOL, f"{mode}: measuring {', '.join(names)} at SS")
    output = flat.run(["openroad", "-exit", "-no_splash", "-threads", "2", os.path.join(HERE, "reference_points.tcl")],
                      os.path.join(work, f"arrivals_{mode}.log"), env)
    if "Reference: done" not in output:
        raise flat.Unreadable(f"the {mode} session stopped early; see {work}/arrivals_{mode}.log")
    found = {name: [] for name in names}
    with open(table) as handle:
        for line in handle:
            clock, edge, pin, cell, early, late = line.rstrip("\n").split("\t")
            if edge != "rise":
                raise flat.Unreadable(f"{pin} ({cell}) is clocked on the falling edge of {clock}, which is not measured")
            if clock in found:
                found[clock].append((float(early) + float(late)) / 2)
    rows = {}
    for name in names:
        times = found[name]
        rows[name] = {"registers": len(times), "mean": statistics.mean(times) if times else 0.0,
                      "first": min(times, default=0.0), "last": max(times, default=0.0)}
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--top-spef", help="the database's extracted parasitics (default: 6_final.spef beside it)")
    parser.add_argument("--lane-lib", default=os.path.join(LANE_RESULTS, "fhc_lane_slow.lib"),
                        help="the lane's SS view that the top is timed with")
    parser.add_argument("--work", default=os.path.join(flat.ROOT, "build", "handoff", "reference_points"))
    parser.add_argument("--write", metavar="FOLDER", help="also write both modes' standalone SDC of the top there")
    args = parser.parse_args()
    spef = args.top_spef or os.path.join(os.path.dirname(args.top_db), "6_final.spef")
    for path in (args.top_db, spef, args.lane_lib):
        if not os.path.isfile(path):
            raise flat.Unreadable(f"missing {path}")

    # Measure each mode with its own case analysis
    os.makedirs(args.work, exist_ok=True)
    libraries = flat.corner_libraries("SS", args.work) + [args.lane_lib]
    measured = {mode: measure(mode, args.top_db, spef, libraries, args.work) for mode in MODES}

    rows = []
    for mode, clocks in measured.items():
        for name, figures in clocks.items():
            rows.append((mode, name, figures["registers"], f"{figures['mean']:.1f}", round(figures["mean"]),
                         f"{figures['first']:.1f} to {figures['last']:.1f}" if figures["registers"] else "-"))
    print()
    print(flat.table(rows, ("mode", "clock", "flip-flops", "mean at SS (ps)", "in the SDC", "range (ps)")))
    print()
    for mode, clocks in measured.items():
        print(f"# fhc_top.{mode}.sdc")
        for name, figures in clocks.items():
            print(f"set arrival({name}) {round(figures['mean'])}")
        print()
    with open(os.path.join(args.work, "reference_points.json"), "w") as handle:
        json.dump({"database": args.top_db, "spef": spef, "lane_lib": args.lane_lib, "modes": measured}, handle, indent=1)

    # Write the standalone constraints
    if args.write:
        os.makedirs(args.write, exist_ok=True)
        for mode, clocks in measured.items():
            source = os.path.join(flat.ROOT, "constraints", f"fhc_top.{mode}.sdc")
            with open(source) as handle:
                text = standalone(handle.read(), {name: round(figures["mean"]) for name, figures in clocks.items()}, source)
            target = os.path.join(args.write, f"fhc_top.{mode}.sdc")
            with open(target, "w") as handle:
                handle.write(text)
            flat.log(TOOL, f"wrote {target}")
    flat.log(TOOL, f"PASS: reference points of {len(rows)} clocks in both modes from {args.top_db}")
    return flat.PASS


if __name__ == "__main__":
    sys.exit(flat.guarded(main, TOOL))

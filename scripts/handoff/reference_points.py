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
CORNERS = ("SS", "TT", "FF")
RESULTS = os.path.join(flat.ROOT, "build", "fhc_top", "results", "asap7", "fhc_top", "base")
LANE_RESULTS = flat.results_dir("fhc_lane")

SOURCED = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
BINDING = re.compile(r"^(\s*)set (\w+) \[fhc_reference (\S+)\]\s*$")
BLOCK_BEGIN = "# Reference registers: begin"
BLOCK_END = "# Reference registers: end"
TABLE_BEGIN = "set fhc_reference_registers {"
TABLE_NOTE = "# Written by scripts/handoff/reference_points.py --registers; do not edit."
# Sign-off restates a port budget against the mean arrival, within 1% of that mean, so a register
# further from the mean at some corner would move the budgets outside the specification's.
NEAR = 0.01
DELAY = re.compile(r"^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (.+)$")

ARRIVAL_NOTE = """\
# Mean arrival of each clock at the top's own flip-flops, ps by corner
# The figures come from the final layout (scripts/handoff/reference_points.py). A clock that
# reaches none of these flip-flops counts from its port. Set fhc_corner to SS, TT or FF before
# reading this file, because each clock reaches the registers earlier at TT and FF, where the SS
# figure would read hold optimistically at inputs and pessimistically at outputs. The file reads
# SS when fhc_corner is not set."""


def selection(arrivals):
    """Tcl lines that set each clock's reference point for the corner that fhc_corner names."""
    variable = f"::{flat.CORNER_VARIABLE}"
    lines = [f"if {{![info exists {variable}]}} {{", f"  set {variable} {CORNERS[0]}", "}",
             f"switch -exact -- ${variable} {{"]
    for corner in CORNERS:
        pairs = " ".join(f"{clock} {value}" for clock, value in sorted(arrivals[corner].items()))
        lines.append(f"  {corner} {{array set arrival {{{pairs}}}}}")
    lines.append(f"  default {{error \"{flat.CORNER_VARIABLE} is ${variable}, not {', '.join(CORNERS[:-1])} or {CORNERS[-1]}\"}}")
    lines.append("}")
    return lines


def standalone(text, arrivals, source):
    """The SDC with each reference point (the reference registers, or sign-off's at_mean_arrival) replaced by a
    number of each corner, and without the reference registers' block."""
    lines = []
    bound = set()
    sourced = 0
    blocks = 0
    inside = False
    for number, line in enumerate(text.splitlines(), 1):
        if line.strip() == BLOCK_BEGIN:
            if inside:
                raise flat.Unreadable(f"{source}:{number} opens the reference registers' block twice")
            inside = True
            blocks += 1
            continue
        if line.strip() == BLOCK_END:
            if not inside:
                raise flat.Unreadable(f"{source}:{number} closes a reference registers' block that is not open")
            inside = False
            continue
        if inside:
            continue
        if SOURCED.match(line):
            sourced += 1
            lines.append(ARRIVAL_NOTE)
            lines += selection(arrivals)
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
        if re.search(r"at_mean_arrival|mean_clock_arrival|fhc_reference|/opt/signoff|\bsource\b", line) or \
                any(f"${name}" in line for name in bound):
            raise flat.Unreadable(f"{source}:{number} uses sign-off's procedures in a form that is not rewritten: {line.strip()}")
        lines.append(line)
    if sourced != 1:
        raise flat.Unreadable(f"{source} sources sign-off's SDC procedures {sourced} times, not once")
    if blocks != 1 or inside:
        raise flat.Unreadable(f"{source} has {blocks} reference registers' blocks{' left open' if inside else ''}, not one")
    return "\n".join(lines) + "\n"


def measure(mode, corner, database, spef, libraries, work, constraints):
    """Mean arrival of each clock at the top's flip-flops in one mode and corner, from the final layout."""
    source = os.path.join(constraints, f"fhc_top.{mode}.sdc")
    with open(source) as handle:
        text = handle.read()
    names = set()
    for clock in re.findall(r"\[fhc_reference (\S+)\]", text):
        names |= {clock.replace("$lane", str(lane)) for lane in range(4)}
    if not names or any("$" in name for name in names):
        raise flat.Unreadable(f"{source} names its reference clocks in a form that is not read: {sorted(names)}")
    names = sorted(names)
    sdc = os.path.join(work, f"fhc_top.{mode}.zero.sdc")
    with open(sdc, "w") as handle:
        handle.write(standalone(text, {each: {name: 0 for name in names} for each in CORNERS}, source))
    stem = f"arrivals_{mode}_{corner}"
    table = os.path.join(work, f"{stem}.tsv")
    env = dict(os.environ, REFERENCE_LIBS=" ".join(libraries), REFERENCE_DB=database, REFERENCE_SPEF=spef,
               REFERENCE_SDC=sdc, REFERENCE_OUT=table)
    flat.log(TOOL, f"{mode} {corner}: measuring {', '.join(names)}")
    output = flat.run(["openroad", "-exit", "-no_splash", "-threads", "2", os.path.join(HERE, "reference_points.tcl")],
                      os.path.join(work, f"{stem}.log"), env)
    if "Reference: done" not in output:
        raise flat.Unreadable(f"the {mode} {corner} session stopped early; see {work}/{stem}.log")
    found = {name: {} for name in names}
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise flat.Unreadable(f"unread line in {table}: {line.strip()}")
            clock, edge, pin, cell, early, late = fields
            if edge != "rise":
                raise flat.Unreadable(f"{pin} ({cell}) is clocked on the falling edge of {clock}, which is not measured")
            if clock in found:
                found[clock][pin] = (float(early) + float(late)) / 2
    rows = {}
    for name in names:
        times = list(found[name].values())
        rows[name] = {"registers": len(times), "mean": statistics.mean(times) if times else 0.0,
                      "first": min(times, default=0.0), "last": max(times, default=0.0), "pins": found[name]}
    return rows


def reference_registers(measured):
    """{mode: {clock: (pin, {corner: distance from the mean}, named)}}: for each clock that reaches the top's
    flip-flops, the flip-flop nearest the mean at every corner together (least largest distance, ties by name),
    named in the constraints where it lies within NEAR of the mean at every corner."""
    chosen = {}
    for mode, corners in measured.items():
        chosen[mode] = {}
        for name in corners[CORNERS[0]]:
            pins = [set(corners[corner][name]["pins"]) for corner in CORNERS]
            if not pins[0]:
                continue
            if any(each != pins[0] for each in pins):
                raise flat.Unreadable(f"{mode} {name}: the flip-flops differ by corner")
            ranked = []
            for pin in pins[0]:
                distances = {corner: corners[corner][name]["pins"][pin] - corners[corner][name]["mean"]
                             for corner in CORNERS}
                ranked.append((max(abs(value) for value in distances.values()), pin, distances))
            _, pin, distances = min(ranked, key=lambda row: (row[0], row[1]))
            named = all(abs(distances[corner]) <= NEAR * corners[corner][name]["mean"] for corner in CORNERS)
            chosen[mode][name] = (pin, distances, named)
    return chosen


def table_lines(text, source):
    """The reference registers' table of the constraints: its first and last line numbers and {clock: pin}."""
    lines = text.splitlines()
    starts = [number for number, line in enumerate(lines) if line.strip() == TABLE_BEGIN]
    if len(starts) != 1:
        raise flat.Unreadable(f"{source} has {len(starts)} lines '{TABLE_BEGIN}', not one")
    start = starts[0]
    if start == 0 or lines[start - 1].strip() != TABLE_NOTE:
        raise flat.Unreadable(f"{source}: the reference registers' table lacks its note '{TABLE_NOTE}'")
    registers = {}
    for stop in range(start + 1, len(lines)):
        line = lines[stop].strip()
        if line == "}":
            return start, stop, registers
        match = re.fullmatch(r"(\w+) \{([^{}]+)\}", line)
        if not match:
            raise flat.Unreadable(f"{source}:{stop + 1} is not a line of the reference registers' table: {line}")
        registers[match.group(1)] = match.group(2)
    raise flat.Unreadable(f"{source}: the reference registers' table is not closed")


def inconsistent(measured):
    """Figures that disagree across corners, which points at a wrong library in one session."""
    problems = []
    for mode, corners in measured.items():
        for name in corners[CORNERS[0]]:
            counts = {corner: corners[corner][name]["registers"] for corner in CORNERS}
            if len(set(counts.values())) > 1:
                problems.append(f"{mode} {name}: flip-flops differ by corner {counts}")
            means = [corners[corner][name]["mean"] for corner in CORNERS]
            if any(later > earlier for earlier, later in zip(means, means[1:])):
                problems.append(f"{mode} {name}: the mean does not fall from {' to '.join(CORNERS)} "
                                f"({', '.join(f'{value:.1f}' for value in means)} ps)")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--top-spef", help="the database's extracted parasitics (default: 6_final.spef beside it)")
    parser.add_argument("--lane-views", default=LANE_RESULTS,
                        help="folder of the lane's timing models fhc_lane_slow.lib, _typ.lib and _fast.lib")
    parser.add_argument("--work", default=os.path.join(flat.ROOT, "build", "handoff", "reference_points"))
    parser.add_argument("--write", metavar="FOLDER", help="also write both modes' standalone SDC of the top there")
    parser.add_argument("--registers", action="store_true",
                        help="write the reference registers that the final layout gives into the constraints' "
                        "tables, in place of checking them")
    parser.add_argument("--constraints", default=os.path.join(flat.ROOT, "constraints"),
                        help="folder of fhc_top.func.sdc and fhc_top.shift.sdc")
    args = parser.parse_args()
    spef = args.top_spef or os.path.join(os.path.dirname(args.top_db), "6_final.spef")
    lane_libs = {corner: os.path.join(args.lane_views, f"fhc_lane_{name}.lib") for corner, name in flat.HANDOFF_CORNERS.items()}
    if set(lane_libs) != set(CORNERS):
        raise flat.Unreadable(f"the lane's views name the corners {sorted(lane_libs)}, not {', '.join(CORNERS)}")
    for path in [args.top_db, spef] + list(lane_libs.values()):
        if not os.path.isfile(path):
            raise flat.Unreadable(f"missing {path}")

    # Measure each mode and corner in a session of its own
    os.makedirs(args.work, exist_ok=True)
    measured = {mode: {} for mode in MODES}
    for corner in CORNERS:
        libraries = flat.corner_libraries(corner, args.work) + [lane_libs[corner]]
        for mode in MODES:
            measured[mode][corner] = measure(mode, corner, args.top_db, spef, libraries, args.work, args.constraints)
    with open(os.path.join(args.work, "reference_points.json"), "w") as handle:
        json.dump({"database": args.top_db, "spef": spef, "lane_libs": lane_libs,
                   "modes": {mode: {corner: {name: {key: value for key, value in figures.items() if key != "pins"}
                                             for name, figures in clocks.items()}
                                    for corner, clocks in corners.items()} for mode, corners in measured.items()}},
                  handle, indent=1)

    # Print the figures and the lines that the constraints get
    rows = []
    for mode, corners in measured.items():
        for name in corners[CORNERS[0]]:
            for corner in CORNERS:
                figures = corners[corner][name]
                rows.append((mode, name, corner, figures["registers"], f"{figures['mean']:.1f}", round(figures["mean"]),
                             f"{figures['first']:.1f} to {figures['last']:.1f}" if figures["registers"] else "-"))
    print()
    print(flat.table(rows, ("mode", "clock", "corner", "flip-flops", "mean (ps)", "in the SDC", "range (ps)")))
    print()
    numbers = {mode: {corner: {name: round(figures["mean"]) for name, figures in clocks.items()}
                      for corner, clocks in corners.items()} for mode, corners in measured.items()}
    for mode in MODES:
        print(f"# fhc_top.{mode}.sdc")
        print("\n".join(selection(numbers[mode])))
        print()
    problems = inconsistent(measured)

    # The reference registers by the constraints' rule, against the constraints' tables
    chosen = reference_registers(measured)
    rows = []
    for mode in MODES:
        for name, (pin, distances, named) in sorted(chosen[mode].items()):
            rows.append((mode, name, pin, *(f"{distances[corner]:+.2f}" for corner in CORNERS),
                         "named" if named else f"not named: over {NEAR:.0%} of the mean"))
    print(flat.table(rows, ("mode", "clock", "nearest flip-flop (clock pin)",
                            *(f"from the mean {corner} (ps)" for corner in CORNERS), "in the constraints")))
    print()
    for mode in MODES:
        source = os.path.join(args.constraints, f"fhc_top.{mode}.sdc")
        with open(source) as handle:
            text = handle.read()
        start, stop, written = table_lines(text, source)
        wanted = {name: pin for name, (pin, _, named) in chosen[mode].items() if named}
        if args.registers:
            lines = text.splitlines()
            lines[start + 1:stop] = [f"  {name} {{{pin}}}" for name, pin in sorted(wanted.items())]
            with open(source, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            flat.log(TOOL, f"wrote {len(wanted)} reference registers into {source}")
        elif written != wanted:
            for name in sorted(set(written) | set(wanted)):
                if written.get(name) != wanted.get(name):
                    problems.append(f"{mode} {name}: the constraints name {written.get(name, 'no register')} but the "
                                    f"final layout gives {wanted.get(name, 'no register')}")
    for problem in problems:
        flat.log(TOOL, f"problem: {problem}")
    if problems:
        raise flat.Unreadable(f"{len(problems)} reference points disagree across corners or with the "
                              f"constraints' reference registers; see {args.work}")

    # Write the standalone constraints
    if args.write:
        os.makedirs(args.write, exist_ok=True)
        for mode in MODES:
            source = os.path.join(args.constraints, f"fhc_top.{mode}.sdc")
            with open(source) as handle:
                text = standalone(handle.read(), numbers[mode], source)
            target = os.path.join(args.write, f"fhc_top.{mode}.sdc")
            with open(target, "w") as handle:
                handle.write(text)
            flat.log(TOOL, f"wrote {target}")
    flat.log(TOOL, f"PASS: reference points of {len(numbers['func'][CORNERS[0]])} clocks in both modes "
             f"at {', '.join(CORNERS)} from {args.top_db}")
    return flat.PASS


if __name__ == "__main__":
    sys.exit(flat.guarded(main, TOOL))

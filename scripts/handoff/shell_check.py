#!/usr/bin/env python3
# fhc_top in an integration shell

import argparse
import math
import os
import re
import subprocess
import sys
import time

TOOL = "shell_check"
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CORNERS = ("slow", "typ", "fast")
KIT_CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}
INSTANCE = "u_top"
TIMEOUT = 300

# Paths of the shell: name, clock, direction seen from the macro, macro pin, shell flip-flop
PATHS = [
    ("core_in", "core_clk", "in", "scan_in[0]", "core_launch"),
    ("core_out", "core_clk", "out", "scan_out[0]", "core_capture"),
    ("mac_in", "mac_clk", "in", "m_axis_tready", "mac_launch"),
    ("mac_out", "mac_clk", "out", "m_axis_tvalid", "mac_capture"),
    ("apb_in", "apb_clk", "in", "apb_pwdata[0]", "apb_launch"),
    ("apb_out", "apb_clk", "out", "apb_prdata[0]", "apb_capture"),
]


def log(message):
    sys.stdout.write(f"{TOOL}: {message}\n")
    sys.stdout.flush()


def table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def inputs(views, corner):
    files = [os.path.join(views, "fhc_top.lef"), os.path.join(views, f"fhc_top_{corner}.lib"),
             os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"),
             os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
             os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_SEQ_RVT_{KIT_CORNERS[corner]}_nldm_220123.lib"),
             os.path.join(PLATFORM, "setRC.tcl"), os.path.join(PLATFORM, "openRoad", "make_tracks.tcl"),
             os.path.join(HERE, "fhc_shell.v"), os.path.join(HERE, "fhc_shell.sdc"), os.path.join(HERE, "shell_check.tcl")]
    return [path for path in files if not os.path.isfile(path) or not os.path.getsize(path)]


def session(views, corner, work):
    """Run one corner's openroad session and return its output."""
    flops = []
    paths = []
    for name, _, direction, pin, flop in PATHS:
        flops += [flop, pin]
        to = f"{INSTANCE}/{pin}" if direction == "in" else f"{flop}/D"
        paths += [name, f"{INSTANCE}/{pin}", to]
    env = dict(os.environ, SHELL_CORNER=corner, SHELL_VIEWS=views, SHELL_PLATFORM=PLATFORM,
               SHELL_VERILOG=os.path.join(HERE, "fhc_shell.v"), SHELL_SDC=os.path.join(HERE, "fhc_shell.sdc"),
               SHELL_FLOPS=" ".join(flops), SHELL_PATHS=" ".join(paths))
    path = os.path.join(work, f"shell_{corner}.log")
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", os.path.join(HERE, "shell_check.tcl")]
    with open(path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=work,
                                    timeout=TIMEOUT)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = f"a time-out after {TIMEOUT} s"
        except FileNotFoundError:
            status = "openroad not found"
    with open(path) as handle:
        return status, handle.read(), path


def reports(text):
    """Each SHELL line with the report lines that follow it."""
    blocks = []
    for line in text.splitlines():
        if line.startswith("SHELL "):
            blocks.append((line.split()[1:], []))
        elif blocks:
            blocks[-1][1].append(line)
    return blocks


def report_figure(lines, pattern):
    for line in lines:
        match = re.search(rf"(-?\d+\.\d+)\s+-?\d+\.\d+\s+{pattern}$", line.strip())
        if match:
            return float(match.group(1))
    return None


def check_path(name, clock, direction, pin, flop, delay, fields, lines):
    """Problems of one reported path and its figures."""
    start, end, slack, pins, arrivals = fields
    pins = pins.split(",")
    macro_pin = f"{INSTANCE}/{pin}"
    want_start, want_end = (f"{flop}/QN", macro_pin) if direction == "in" else (macro_pin, f"{flop}/D")
    problems = []
    if (start, end) != (want_start, want_end):
        problems.append(f"runs from {start} to {end}, not from {want_start} to {want_end}")
    if macro_pin not in pins:
        problems.append(f"does not pass {macro_pin}")
    group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), None)
    if group != clock:
        problems.append(f"is timed on {group}, not on {clock}")
    if not any(re.search(rf"\s{re.escape(INSTANCE)}/{clock} \(fhc_top\)$", line) for line in lines):
        problems.append(f"does not reach the macro's clock pin {INSTANCE}/{clock}")
    try:
        slack = float(slack)
    except ValueError:
        slack = math.nan
    if not math.isfinite(slack):
        problems.append(f"has no finite slack ({fields[2]})")
    figures = {"slack": slack}
    if direction == "in":
        check = "setup" if delay == "max" else "hold"
        figures["arrival"] = float(arrivals.split(",")[-1])
        figures["check"] = report_figure(lines, f"library {check} time")
        figures["tree"] = report_figure(lines, "macro clock tree delay")
        if figures["check"] is None:
            problems.append(f"has no {check} time at {macro_pin}")
        elif check == "setup":
            figures["check"] = -figures["check"]
        if figures["tree"] is not None:
            figures["tree"] = abs(figures["tree"])
    else:
        figures["arrival"] = float(arrivals.split(",")[pins.index(macro_pin)]) if macro_pin in pins else math.nan
    return [f"{name} {delay}: {problem}" for problem in problems], figures


def check_corner(views, corner, work):
    """Problems of one corner's session and its figures by path."""
    missing = inputs(views, corner)
    if missing:
        return [f"missing or empty file {path}" for path in missing], {}
    started = time.time()
    status, text, log_path = session(views, corner, work)
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    problems = []
    if status != 0 or errors:
        detail = errors[0] if errors else " / ".join(text.strip().splitlines()[-3:])
        problems.append(f"openroad ended with status {status}: {detail} (see {log_path})")
    blocks = reports(text)
    finished = any(fields[:2] == ["DONE", corner] for fields, _ in blocks)
    if not finished and not problems:
        problems.append(f"the session did not reach its end (see {log_path})")

    # Pins of the abstract against the timing model
    for fields, _ in blocks:
        if fields[0] == "PINS":
            lef, liberty = int(fields[2]), int(fields[4])
            log(f"{corner}: abstract has {lef} signal pins, timing model {liberty}")
            if not lef or not liberty:
                problems.append(f"the abstract has {lef} and the timing model {liberty} signal pins")
        elif fields[0] == "PIN_NOT_IN_LEF":
            problems.append(f"timing model pin {fields[1]} has no pin in fhc_top.lef")
        elif fields[0] == "PIN_NOT_IN_LIBERTY":
            problems.append(f"abstract pin {fields[1]} has no pin in fhc_top_{corner}.lib")
        elif fields[0] == "PIN_DIRECTION":
            problems.append(f"pin {fields[1]} is {fields[3]} in the abstract and {fields[5]} in the timing model")
        elif fields[0] == "MACRO":
            width, height, area = float(fields[2]), float(fields[4]), float(fields[6])
            log(f"{corner}: outline {width:.3f} x {height:.3f} um, timing model area {area:,.1f} um2")
            if not 0 < area <= width * height:
                problems.append(f"the timing model's area of {area:,.1f} um2 does not fit the outline of "
                                f"{width * height:,.1f} um2")
        elif fields[0] == "DIE":
            log(f"{corner}: shell die {fields[2]} x {fields[4]} um, macro and {len(PATHS)} flip-flops placed")

    for kind in ("PINS", "MACRO", "DIE"):
        if finished and not any(fields[0] == kind for fields, _ in blocks):
            problems.append(f"the session printed no {kind} line (see {log_path})")

    # Paths through the named pins
    figures = {}
    found = {}
    for fields, lines in blocks:
        if fields[0] == "NO_PATH":
            found[(fields[1], fields[2])] = False
        elif fields[0] == "PATH" and len(fields) == 8:
            name, delay = fields[1], fields[2]
            spec = next((path for path in PATHS if path[0] == name), None)
            if spec is None:
                problems.append(f"the session reported a path {name} that the check does not know")
                continue
            wrong, figures[(name, delay)] = check_path(*spec, delay, fields[3:], lines)
            problems += wrong
            found[(name, delay)] = True
        elif fields[0] == "PATH":
            problems.append(f"unparsed line: {' '.join(fields)}")
    for name, clock, direction, pin, _ in PATHS if finished else []:
        for delay in ("max", "min"):
            if not found.get((name, delay)):
                check = "setup" if delay == "max" else "hold"
                problems.append(f"{name}: no {check} path through {INSTANCE}/{pin} on {clock}")
    for name, clock, direction, pin, _ in PATHS:
        setup = figures.get((name, "max"), {})
        hold = figures.get((name, "min"), {})
        if setup and hold:
            log(f"{corner}: {name:8s} {clock:8s} {pin:14s} setup {setup['slack']:8.1f} ps  hold {hold['slack']:8.1f} ps")
    log(f"{corner}: session took {time.time() - started:.0f} s, log {log_path}")
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder, with the top's views in fhc_top/")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "handoff_work", "shell"))
    parser.add_argument("--corner", action="append", choices=CORNERS, help="corner to time (default: all three)")
    args = parser.parse_args()
    views = os.path.abspath(os.path.join(args.folder, "fhc_top"))
    os.makedirs(args.work, exist_ok=True)
    log(f"views {views}, work folder {args.work}")

    problems = []
    results = {}
    for corner in args.corner or CORNERS:
        log(f"{corner}: openroad session")
        found, results[corner] = check_corner(views, corner, args.work)
        problems += [f"{corner}: {problem}" for problem in found]

    # Summarize every corner
    rows = []
    for name, clock, direction, pin, _ in PATHS:
        row = [name, clock, f"{INSTANCE}/{pin}"]
        for corner in results:
            for delay in ("max", "min"):
                figure = results[corner].get((name, delay))
                row.append(f"{figure['slack']:.1f}" if figure else "-")
        rows.append(row)
    header = ["path", "clock", "macro pin"] + [f"{check} {corner}" for corner in results for check in ("setup", "hold")]
    print()
    print(table(rows, header))
    inputs_rows = []
    outputs_rows = []
    for name, clock, direction, pin, _ in PATHS:
        for corner in results:
            setup = results[corner].get((name, "max"))
            hold = results[corner].get((name, "min"))
            if not setup or not hold:
                continue
            if direction == "out":
                outputs_rows.append([name, corner, f"{setup['arrival']:.1f}", f"{hold['arrival']:.1f}"])
                continue
            early, late = setup["tree"], hold["tree"]
            inputs_rows.append([name, corner, f"{setup['arrival']:.1f}", f"{setup['check']:.1f}", f"{hold['check']:.1f}",
                                "-" if early is None else f"{early:.1f}", "-" if late is None else f"{late:.1f}"])
            # A timing model whose latest insertion precedes its earliest is broken
            if early is not None and late is not None and late < early:
                problems.append(f"{corner}: fhc_top_{corner}.lib gives {clock} a maximum insertion of {late:.1f} ps, "
                                f"below its minimum of {early:.1f} ps")
    print()
    print(table(inputs_rows, ["input", "corner", "arrival (ps)", "setup (ps)", "hold (ps)",
                              "insertion min (ps)", "insertion max (ps)"]))
    print()
    print(table(outputs_rows, ["output", "corner", "arrival, max (ps)", "arrival, min (ps)"]))
    print()

    for problem in problems:
        log(f"problem: {problem}")
    if problems:
        log(f"FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''} with the views in {views}")
        return 1
    log(f"PASS: {len(PATHS) * 2} paths at each of {len(results)} corners through the named pins of fhc_top")
    return 0


if __name__ == "__main__":
    sys.exit(main())

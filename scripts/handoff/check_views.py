#!/usr/bin/env python3
# Checks of the hand-off views

import argparse
import os
import re
import statistics
import sys

TOOL = "check_views"
CORNERS = ("slow", "typ", "fast")
VOLTAGES = {"slow": 0.63, "typ": 0.70, "fast": 0.77}
SDC_CORNERS = ("SS", "TT", "FF")
CORNER_VARIABLE = "fhc_corner"

# Layers of each level: where its signal pins may lie and where its supply pins must
LEVELS = {
    "fhc_lane": {"signal": {"M2", "M3", "M4", "M5"}, "supply": {"M5"}},
    "fhc_top": {"signal": {"M2", "M3", "M4", "M5", "M6", "M7"}, "supply": {"M9"}},
}


def log(message):
    sys.stdout.write(f"{TOOL}: {message}\n")
    sys.stdout.flush()


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def netlist_ports(text, level):
    """Port bits of the level's module in a flat Verilog netlist."""
    match = re.search(rf"^module {level}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        return None
    bits = set()
    for way, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", match.group(2), re.M):
        if high:
            step = 1 if int(high) >= int(low) else -1
            bits |= {f"{name}[{index}]" for index in range(int(low), int(high) + step, step)}
        else:
            bits.add(name)
    return bits


def check_lef(text, level, ports, layers):
    """Problems of an abstract: macro, pins against the netlist, supplies and obstructions."""
    problems = []
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if macros != [level]:
        return [f"holds macros {macros}, not {level} alone"], 0, []
    if not re.search(r"^\s*CLASS BLOCK ;", text, re.M) or not re.search(r"^\s*SIZE [\d.]+ BY [\d.]+ ;", text, re.M):
        problems.append("has no CLASS BLOCK or no SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.S | re.M):
        use = re.search(r"USE (\w+) ;", body)
        shapes = re.findall(r"LAYER (\S+) ;\s*\n((?:\s*RECT [^\n]*\n)+)", body)
        pins[name] = {"use": use.group(1) if use else None, "layers": {layer for layer, _ in shapes},
                      "direction": re.search(r"DIRECTION (\w+) ;", body)}
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(ports - signals)
    extra = sorted(signals - ports)
    if missing:
        problems.append(f"lacks {len(missing)} pins of the netlist, such as {missing[0]}")
    if extra:
        problems.append(f"has {len(extra)} pins that the netlist lacks, such as {extra[0]}")
    for name in sorted(signals):
        pin = pins[name]
        if not pin["direction"] or not pin["layers"]:
            problems.append(f"pin {name} has no direction or no shape")
        elif not pin["layers"] <= layers["signal"]:
            problems.append(f"pin {name} lies on {sorted(pin['layers'])}, outside {sorted(layers['signal'])}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            problems.append(f"has no supply pin {name}")
        elif pin["use"] != use:
            problems.append(f"supply pin {name} has USE {pin['use']}, not {use}")
        elif not layers["supply"] <= pin["layers"]:
            problems.append(f"supply pin {name} lies on {sorted(pin['layers'])}, not on {sorted(layers['supply'])}")
    obstruction = re.search(r"^  OBS\n(.*?)^  END", text, re.S | re.M)
    routing = set(re.findall(r"LAYER (M\d) ;", obstruction.group(1))) if obstruction else set()
    if not routing:
        problems.append("has no obstruction on a routing layer")
    return problems, len(signals), sorted(routing)


def check_liberty(texts, level, ports):
    problems = []
    means = {}
    for corner, text in texts.items():
        if not re.search(rf"^library \({level}\)", text, re.M) or not re.search(rf"^\s*cell \(\"?{level}\"?\)", text, re.M):
            problems.append(f"{corner}: no library and cell {level}")
            continue
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+);", text)
        if not voltage or abs(float(voltage.group(1)) - VOLTAGES[corner]) > 0.005:
            problems.append(f"{corner}: nominal voltage {voltage.group(1) if voltage else 'missing'}, not {VOLTAGES[corner]}")
        names = set(re.findall(r"^\s*pin\(\"?([^\")]+)\"?\)", text, re.M))
        if names & {"VDD", "VSS"}:
            problems.append(f"{corner}: supply pins left in the timing model")
        if names - {"VDD", "VSS"} != ports:
            problems.append(f"{corner}: {len(names)} pins against the netlist's {len(ports)} port bits")
        delays = [float(value) for table in re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{(.*?)\}", text, re.S)
                  for value in re.findall(r"-?\d+\.\d+", re.sub(r"index_\d\([^)]*\);", "", table))]
        if not delays:
            problems.append(f"{corner}: no delay table")
            continue
        means[corner] = statistics.mean(delays)
    if len(means) == 3 and not means["slow"] > means["typ"] > means["fast"]:
        problems.append("delays do not fall from slow to typ to fast ("
                        + ", ".join(f"{corner} {value:.1f} ps" for corner, value in means.items())
                        + "): a view was written with another corner loaded")
    return problems, means


def spef_figures(path):
    """The design that a parasitics file names and its count of nets."""
    design = None
    nets = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                nets += 1
            elif design is None and line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
    return design, nets


def check_spef(paths, level):
    problems = []
    nets = {}
    for corner, path in paths.items():
        design, nets[corner] = spef_figures(path)
        if design != level:
            problems.append(f"{corner}: the parasitics of {design}, not {level}")
        if not nets[corner]:
            problems.append(f"{corner}: no *D_NET")
    if len(set(nets.values())) > 1:
        problems.append(f"corners hold different nets: {nets}")
    return problems, nets


def check_sdc(text):
    problems = []
    if not re.search(r"^\s*create_clock ", text, re.M):
        problems.append("creates no clock")
    for pattern, what in ((r"^\s*source\b", "sources a file"), (r"at_mean_arrival|mean_clock_arrival", "calls a sign-off procedure"),
                          (r"fhc_reference", "calls the constraints' reference procedure"),
                          (r"/opt/", "names an installed path"), (r"::env|\benv\(", "reads the environment")):
        for number, line in enumerate(text.splitlines(), 1):
            if re.search(pattern, line) and not line.lstrip().startswith("#"):
                problems.append(f"line {number} {what}: {line.strip()}")
    if re.search(r"\$arrival\(", text):
        problems += check_reference_points(text)
    return problems


def check_reference_points(text):
    """Problems of the reference points by corner and of their selection by fhc_corner."""
    problems = []
    tables = {}
    for corner, pairs in re.findall(r"^\s*(\w+) \{array set arrival \{([^}]*)\}\}\s*$", text, re.M):
        words = pairs.split()
        if len(words) % 2 or not all(re.fullmatch(r"-?\d+", value) for value in words[1::2]):
            problems.append(f"reference points of {corner} are not pairs of clock and number: {pairs}")
            continue
        tables[corner] = dict(zip(words[::2], (int(value) for value in words[1::2])))
    if sorted(tables) != sorted(SDC_CORNERS):
        return problems + [f"sets reference points for {sorted(tables) or 'no corner'}, not for {', '.join(SDC_CORNERS)}"]
    clocks = [sorted(tables[corner]) for corner in SDC_CORNERS]
    if any(names != clocks[0] for names in clocks):
        problems.append(f"corners set different clocks: {dict(zip(SDC_CORNERS, clocks))}")
    for clock in clocks[0]:
        values = [tables[corner].get(clock, 0) for corner in SDC_CORNERS]
        if any(later > earlier for earlier, later in zip(values, values[1:])):
            problems.append(f"the reference point of {clock} does not fall from {' to '.join(SDC_CORNERS)}: {values}")
    if not re.search(rf"^if \{{!\[info exists ::{CORNER_VARIABLE}\]\}}", text, re.M):
        problems.append(f"has no default for {CORNER_VARIABLE}")
    if not re.search(rf"^switch -exact -- \$::{CORNER_VARIABLE} \{{", text, re.M):
        problems.append(f"does not select its reference points by {CORNER_VARIABLE}")
    if not re.search(r"^\s*default \{error ", text, re.M):
        problems.append(f"accepts a {CORNER_VARIABLE} that it has no figures for")
    return problems


def check_level(folder, level, layers):
    """Every view of one level; returns the files with their sizes and the problems found."""
    base = os.path.join(folder, level)
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}.func.sdc", f"{level}.shift.sdc", "hold_buffers.txt"]
    files = []
    problems = []
    for name in names:
        path = os.path.join(base, name)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        files.append((f"{level}/{name}", size))
        if not size:
            problems.append(f"{name}: missing or empty")
    if problems:
        return files, problems

    ports = netlist_ports(read(os.path.join(base, f"{level}.v")), level)
    if not ports:
        return files, [f"{level}.v: no module {level} with ports"]
    log(f"{level}: netlist has {len(ports)} port bits")

    found, pins, routing = check_lef(read(os.path.join(base, f"{level}.lef")), level, ports, layers)
    problems += [f"{level}.lef: {problem}" for problem in found]
    log(f"{level}: abstract has {pins} signal pins, supplies on {sorted(layers['supply'])} checked, "
        f"obstructions on {', '.join(routing) or 'no routing layer'}")

    found, means = check_liberty({corner: read(os.path.join(base, f"{level}_{corner}.lib")) for corner in CORNERS},
                                 level, ports)
    problems += [f"{level} Liberty: {problem}" for problem in found]
    log(f"{level}: Liberty mean arc delay " + ", ".join(f"{corner} {value:.1f} ps" for corner, value in means.items()))

    found, nets = check_spef({corner: os.path.join(base, f"{level}_{corner}.spef") for corner in CORNERS}, level)
    problems += [f"{level} SPEF: {problem}" for problem in found]
    log(f"{level}: parasitics of {nets.get('slow', 0)} nets at each corner")

    for mode in ("func", "shift"):
        problems += [f"{level}.{mode}.sdc: {problem}" for problem in check_sdc(read(os.path.join(base, f"{level}.{mode}.sdc")))]
    log(f"{level}: both modes' constraints read as standalone")
    return files, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder, with one folder per level")
    parser.add_argument("--level", action="append", choices=sorted(LEVELS), help="level to check (default: both)")
    args = parser.parse_args()
    files = []
    problems = []
    for level in args.level or sorted(LEVELS):
        found, wrong = check_level(args.folder, level, LEVELS[level])
        files += found
        problems += wrong
    width = max(len(name) for name, _ in files)
    print()
    for name, size in files:
        print(f"{name.ljust(width)}  {size:>12,d}")
    print()
    for problem in problems:
        log(f"problem: {problem}")
    if problems:
        log(f"FAIL: {len(problems)} problems in {args.folder}")
        return 1
    log(f"PASS: {len(files)} views in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

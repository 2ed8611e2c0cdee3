#!/usr/bin/env python3
"""Least core_clk arrival that the kit allows at the farthest top register and at the far lane's
port registers, at SS on the placement estimate.

Four OpenROAD sessions, all read the kit's SS Liberty of the threshold flavours that the levels
use (flat.corner_libraries) and the platform's setRC.tcl:

1. flow/common/clock_distances.tcl on each level's final database: Manhattan distances from the
   top's core_clk port to the top's registers and the lanes' clock pins, and from the lane's pin
   to its registers and port registers;
2. flow/common/repeater_study.tcl (sweep): chains of every repeater and flavour at every spacing
   on each layer, delay per 100 um of the middle stages;
3. repeater_study.tcl (leaf): leaf drivers and a tap fed by each layer's best repeater;
4. repeater_study.tcl (leaf) again: whole paths from the port through the best repeaters to the
   least leaf, built at the measured distances, to check the sum of the terms.

The floor is root delay + best delay per um x distance + least leaf, and the built path.
"""

import argparse
import concurrent.futures
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_tree  # noqa: E402
import flat  # noqa: E402

TOOL = "clock_floor"
STUDY = os.path.join(flat.ROOT, "flow", "common", "repeater_study.tcl")
DISTANCES = os.path.join(flat.ROOT, "flow", "common", "clock_distances.tcl")

# Repeaters swept: buffers, and inverters, which repeat in pairs
CELLS = ["BUFx24", "BUFx16f", "BUFx12f", "BUFx12", "BUFx10", "BUFx8",
         "INVx13", "INVx11", "INVx8", "INVx6",
         "CKINVDCx20", "CKINVDCx16", "CKINVDCx14", "CKINVDCx12", "CKINVDCx10"]
LAYERS = ["M5", "M6", "M7"]
# The layers that the clock-tree stage estimates clock wires on: the top's trunk and the lane
TOP_LAYER, LANE_LAYER = "M6", "M5"
LEAF_DRIVERS = ["ICGx2_ASAP7_75t_SL", "ICGx4_ASAP7_75t_SL", "ICGx5_ASAP7_75t_SL", "BUFx16f_ASAP7_75t_SL"]
LEAF_COUNTS = [8, 16, 24, 32]
LEAF_SPANS = [20, 40]
# The trunk's tap: a BUFx16f drives at most 24 clock gates within a span of 80 um, and an ICGx5
# drives up to 24 registers within 40 um (flow/fhc_top/trunk.tcl)
TAP = ("BUFx16f_ASAP7_75t_SL", 24, 80, "ICGx5_ASAP7_75t_SL", 24, 40)
# The trunk of the signed-off top: BUFx24 every 106 to 134 um, 120 um here
CURRENT = ("M6", "BUFx24_ASAP7_75t_SL", 120)
# The constraints' driving cell of every input, core_clk included
PORT_CELL = "BUFx4_ASAP7_75t_R"
# Windows of the project at SS (ps): top registers, lane pins, lane port registers
WINDOWS = {"top registers": (270.0, 340.0), "lane pins": (210.0, 230.0), "lane port registers": (None, 425.0)}
# Figures of the signed-off build at SS on the routed extraction (ps)
CURRENT_FIGURES = {"top registers": "381.0 to 478.3", "lane pins": "232 to 242", "lane port registers": "426 to 465"}


def spacings(text):
    low, high, step = (float(part) for part in text.split(":"))
    values = []
    value = low
    while value <= high + 1e-9:
        values.append(f"{value:g}")
        value += step
    return values


def read_tsv(path, header=True):
    if not os.path.isfile(path):
        raise flat.Unreadable(f"missing {path}")
    with open(path) as handle:
        if header:
            return list(csv.DictReader(handle, delimiter="\t"))
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def kit_views(work):
    flavours = flat.threshold_flavours()
    tags = {"SLVT": "SL", "LVT": "L", "RVT": "R"}
    lefs = [os.path.join(flat.PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(flat.PLATFORM, "lef", f"asap7sc7p5t_28_{tags[flavour]}_1x_220121a.lef") for flavour in flavours]
    for path in lefs:
        if not os.path.isfile(path):
            raise flat.Unreadable(f"missing LEF file {path}")
    return lefs, flat.corner_libraries("SS", work), flavours


def openroad(script, env, log_path):
    flat.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", script], log_path, env, timeout=900)


def distances(level, database, libs, work):
    out = os.path.join(work, f"distances_{level}.tsv")
    env = dict(os.environ, FLOOR_LEVEL=level, FLOOR_DB=database, FLOOR_LIBS=" ".join(libs), FLOOR_OUT=out,
               FLOOR_RC=os.path.join(flat.PLATFORM, "setRC.tcl"), FLOOR_PORT_CELL=PORT_CELL,
               FLOOR_CLOCK_LAYER=TOP_LAYER if level == "top" else LANE_LAYER)
    openroad(DISTANCES, env, os.path.join(work, f"distances_{level}.log"))
    rows = read_tsv(out, header=False)
    found = {}
    for row in rows:
        found.setdefault(row[0], {})[row[1]] = row[2:]
    return found, rows


def study(mode, settings, common, work, name):
    out = os.path.join(work, f"{name}.tsv")
    env = dict(os.environ, **common, FLOOR_MODE=mode, FLOOR_OUT=out, FLOOR_WORK=os.path.join(work, "netlists"))
    env.update({key: " ".join(str(item) for item in value) if isinstance(value, (list, tuple)) else str(value)
                for key, value in settings.items()})
    openroad(STUDY, env, os.path.join(work, f"{name}.log"))
    return out


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise flat.Unreadable(f"cannot read {what} from {text!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-db", default=os.path.join(flat.results_dir("fhc_top"), "6_final.odb"))
    parser.add_argument("--lane-db", default=os.path.join(flat.results_dir("fhc_lane"), "6_final.odb"))
    parser.add_argument("--lane-views", help="folder of fhc_lane_slow.lib (default: beside the lane database)")
    parser.add_argument("--work", default=os.path.join(flat.ROOT, "build", "targets", "clock_floor"))
    parser.add_argument("--cells", nargs="+", default=CELLS, help="repeater base names; every flavour in use is swept")
    parser.add_argument("--layers", nargs="+", default=LAYERS)
    parser.add_argument("--spacings", default="50:400:10", help="low:high:step in um")
    parser.add_argument("--stages", type=int, default=14, help="stages per chain; the middle ones are measured")
    parser.add_argument("--leaf-drivers", nargs="+", default=LEAF_DRIVERS)
    parser.add_argument("--slew-limit", type=float, default=80.0,
                        help="largest wire-end slew at SS accepted on the trunk, in ps, where the constraints set "
                             "no clock-path limit (60 ps at TT at clock pins is about 80 ps at SS)")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    flat.log(TOOL, f"work folder {work}")
    for layer in (TOP_LAYER, LANE_LAYER, CURRENT[0]):
        if layer not in args.layers:
            raise flat.Unreadable(f"layer {layer} is needed for the floors; give it in --layers")
    for path in (args.top_db, args.lane_db):
        if not os.path.isfile(path):
            raise flat.Unreadable(f"no database {path}")
    lane_views = args.lane_views or os.path.dirname(os.path.abspath(args.lane_db))
    lane_lib = os.path.join(lane_views, "fhc_lane_slow.lib")
    if not os.path.isfile(lane_lib):
        raise flat.Unreadable(f"no lane Liberty view {lane_lib}")

    # The slew limit that the constraints set on clock paths, if any
    constraint_limit = clock_tree.clock_slew_limit(os.path.join(flat.ROOT, "constraints"))
    slew_limit = constraint_limit if constraint_limit is not None else args.slew_limit
    flat.log(TOOL, "clock-path slew limit: " + (f"{constraint_limit:g} ps from the constraints" if constraint_limit
                   is not None else f"none in the constraints; {slew_limit:g} ps at SS accepted on the trunk"))

    lefs, libs, flavours = kit_views(work)
    flat.log(TOOL, f"SS Liberty of {' '.join(flavours)}: {len(libs)} files")
    common = {"FLOOR_LEFS": " ".join(lefs), "FLOOR_LIBS": " ".join(libs),
              "FLOOR_RC": os.path.join(flat.PLATFORM, "setRC.tcl"), "FLOOR_PORT_CELL": PORT_CELL,
              "FLOOR_LAYERS": " ".join(args.layers)}

    # 1 and 2: distances on both levels and the repeater sweep, side by side
    sweep_settings = {"FLOOR_CELLS": args.cells, "FLOOR_SPACINGS": spacings(args.spacings), "FLOOR_STAGES": args.stages}
    with concurrent.futures.ThreadPoolExecutor(3) as pool:
        top_job = pool.submit(distances, "top", args.top_db, libs + [lane_lib], work)
        lane_job = pool.submit(distances, "lane", args.lane_db, libs, work)
        sweep_job = pool.submit(study, "sweep", sweep_settings, common, work, "sweep")
        (top, top_rows), (lane, lane_rows), sweep_path = top_job.result(), lane_job.result(), sweep_job.result()

    # Distances
    far_top = number(top["registers"]["farthest"][0], "the farthest top register")
    lane_pins = {row[1]: (number(row[2], "a lane pin's distance"), row[3], row[4], number(row[5], "a lane pin's arrival"))
                 for row in top_rows if row[0] == "lane_pin"}
    far_lane = max(lane_pins, key=lambda name: lane_pins[name][0])
    pin_distance = lane_pins[far_lane][0]
    far_port = number(lane["port_registers"]["farthest"][0], "the farthest lane port register")
    far_lane_register = number(lane["registers"]["farthest"][0], "the farthest lane register")
    # Register masters by use; the leaves' load is the top's most used one
    def masters(rows):
        found = [row[1:] for row in rows if row[0] == "masters"]
        if not found or len(found[0]) < 2:
            raise flat.Unreadable("the distances name no register master")
        return [(found[0][index], int(found[0][index + 1])) for index in range(0, len(found[0]) - 1, 2)]

    top_masters, lane_masters = masters(top_rows), masters(lane_rows)
    flop = top_masters[0][0]
    root_distance = number(top["root"]["distance"][0], "the root's distance from the port")

    # Best repeater per layer
    sweep = read_tsv(sweep_path)
    if not sweep:
        raise flat.Unreadable(f"{sweep_path} holds no chain")
    for row in sweep:
        for key in ("ps_per_100um", "wire_end_slew_ps", "driver_slew_ps", "stage_ps", "drift_ps", "spacing_um"):
            row[key] = number(row[key], f"{key} of {row['cell']}")
    best = {}
    for layer in args.layers:
        rows = [row for row in sweep if row["layer"] == layer and row["wire_end_slew_ps"] <= slew_limit]
        if not rows:
            raise flat.Unreadable(f"no chain on {layer} keeps its slew within {slew_limit:g} ps")
        best[layer] = min(rows, key=lambda row: row["ps_per_100um"])
        if abs(best[layer]["drift_ps"]) > 0.01 * best[layer]["stage_ps"]:
            raise flat.Unreadable(f"the best chain on {layer} is not steady over its middle stages "
                                  f"(drift {best[layer]['drift_ps']} ps); use more --stages")
    current = [row for row in sweep if (row["layer"], row["cell"], row["spacing_um"]) ==
               (CURRENT[0], CURRENT[1], float(CURRENT[2]))]
    if len(current) != 1:
        raise flat.Unreadable(f"the sweep has no {CURRENT[1]} chain at {CURRENT[2]} um on {CURRENT[0]}")
    current = current[0]
    inverting = {row["cell"]: row["inverting"] == "1" for row in sweep}

    # 3: leaves and a tap, fed by each layer's best repeater
    feeds = []
    for layer in args.layers:
        feeds += [layer, best[layer]["cell"], f"{best[layer]['spacing_um']:g}"]
    leaf_path = study("leaf", {"FLOOR_FEEDS": feeds, "FLOOR_FLOP": flop, "FLOOR_LEAF_DRIVERS": args.leaf_drivers,
                               "FLOOR_LEAF_COUNTS": LEAF_COUNTS, "FLOOR_LEAF_SPANS": LEAF_SPANS, "FLOOR_TAP": TAP,
                               "FLOOR_ROOT": root_distance}, common, work, "leaf")
    leaves, taps = [], []
    for row in read_tsv(leaf_path, header=False)[1:]:
        if row[0] == "leaf":
            layer, driver, count, span, delay, slew, in_slew = row[1:8]
            leaves.append({"layer": layer, "driver": driver, "count": int(count), "span": float(span),
                           "delay": number(delay, "a leaf delay"), "slew": number(slew, "a leaf slew"),
                           "in_slew": number(in_slew, "a leaf input slew")})
        elif row[0] == "tap":
            layer, tap, gates, gate_span, delay, slew, in_slew, gate, count, span, gate_delay, total, end_slew = row[1:14]
            taps.append({"layer": layer, "tap": tap, "gates": int(gates), "gate_span": float(gate_span),
                         "delay": number(delay, "a tap delay"), "slew": number(slew, "a tap slew"),
                         "gate": gate, "count": int(count), "span": float(span),
                         "gate_delay": number(gate_delay, "a gate delay"), "total": number(total, "a tap path delay"),
                         "end_slew": number(end_slew, "a tap path slew")})
    if not leaves or not taps:
        raise flat.Unreadable(f"{leaf_path} holds no leaf or tap")

    def least(layer, gated):
        rows = [leaf for leaf in leaves if leaf["layer"] == layer and leaf["driver"].startswith("ICG") == gated]
        if not rows:
            raise flat.Unreadable(f"no {'gated' if gated else 'buffered'} leaf on {layer}")
        return min(rows, key=lambda leaf: leaf["delay"])

    def tap_on(layer):
        return [tap for tap in taps if tap["layer"] == layer][0]

    # 4: whole paths at the measured distances, each from the root that reaches its end first
    roots = sorted({row["cell"] for row in sweep if not inverting[row["cell"]] and row["cell"].endswith("_SL")})
    plans = []  # label, layer, start, length, chain cell, spacing, driver, count, span

    def plan(label, layer, start, length, cell, spacing, leaf):
        driver, count, span = ("pin", 0, 0) if leaf is None else (leaf["driver"], leaf["count"], int(leaf["span"]))
        plans.append((label, layer, start, length, cell, spacing, driver, count, span))

    for layer in args.layers:
        chain = (best[layer]["cell"], f"{best[layer]['spacing_um']:g}")
        plan(f"top_free_{layer}", layer, "port", far_top, *chain, least(layer, False))
        plan(f"top_gated_{layer}", layer, "port", far_top, *chain, least(layer, True))
        plan(f"lane_pin_{layer}", layer, "port", pin_distance, *chain, None)
    plan("lane_port_M5", LANE_LAYER, "pin", far_port, best[LANE_LAYER]["cell"], f"{best[LANE_LAYER]['spacing_um']:g}",
         least(LANE_LAYER, False))
    current_chain = (CURRENT[1], f"{CURRENT[2]:g}")
    plan("top_free_current", CURRENT[0], "port", far_top, *current_chain, least(CURRENT[0], False))
    plan("lane_pin_current", CURRENT[0], "port", pin_distance, *current_chain, None)
    paths = []
    for label, layer, start, length, cell, spacing, driver, count, span in plans:
        candidates = [cell] if label.endswith("_current") else sorted(set(roots) | {cell})
        for root in candidates:
            paths += [f"{label}:{root}", layer, start, f"{length:g}", root, cell, spacing, driver, count, span]
    path_file = study("leaf", {"FLOOR_PATHS": paths, "FLOOR_FLOP": flop, "FLOOR_ROOT": root_distance},
                      common, work, "paths")
    built = {}
    for row in read_tsv(path_file, header=False)[1:]:
        if row[0] != "path":
            continue
        label, root = row[2].split(":")
        item = {"layer": row[1], "root": root, "cell": row[6], "segments": int(row[7]), "step": number(row[8], "a step"),
                "driver": row[9], "count": row[10], "span": row[11], "t_root": number(row[12], "a root arrival"),
                "t_leaf": number(row[13], "a leaf arrival"), "end": number(row[14], "a path's end"),
                "end_slew": number(row[15], "a path's end slew")}
        if label not in built or item["end"] < built[label]["end"]:
            built[label] = item
    missing = [plan_row[0] for plan_row in plans if plan_row[0] not in built]
    if missing:
        raise flat.Unreadable(f"no arrival for the paths {' '.join(missing)}")

    # Reports
    say()
    say(f"distances (Manhattan, um) from {args.top_db} and {args.lane_db}")
    rows = [("top core_clk port", "entry", f"{top['entry']['point'][0]}, {top['entry']['point'][1]}", "", ""),
            ("top root repeater", "from the port", f"{root_distance:.1f}", "", "")]
    for name in sorted(lane_pins):
        rows.append((f"{name} core_clk pin", "from the port", f"{lane_pins[name][0]:.1f}",
                     f"{lane_pins[name][1]}, {lane_pins[name][2]}", f"arrival {lane_pins[name][3]:.1f} ps on the estimate"))
    rows.append(("farthest top register", "from the port", f"{far_top:.1f}", top["registers"]["farthest"][1],
                 f"clock path {top['registers']['clock_path'][0]} um, {top['registers']['clock_path'][1]} cells"))
    rows.append(("farthest lane port register", "from the lane pin", f"{far_port:.1f}", lane["port_registers"]["farthest"][1],
                 f"clock path {lane['port_registers']['clock_path'][0]} um, {lane['port_registers']['clock_path'][1]} cells"))
    rows.append(("lane port registers", "from the lane pin",
                 f"{lane['port_registers']['nearest'][0]} to {far_port:.1f} (mean {lane['port_registers']['mean'][0]})",
                 f"{lane['port_registers']['count'][0]} registers", ""))
    rows.append(("farthest lane register", "from the lane pin", f"{far_lane_register:.1f}", lane["registers"]["farthest"][1],
                 f"{lane['registers']['count'][0]} registers"))
    rows.append((f"far lane's port registers ({far_lane})", "from the port", f"{pin_distance + far_port:.1f}", "", ""))
    for level, found in (("top", top_masters), ("lane", lane_masters)):
        total = sum(count for _, count in found)
        rows.append((f"{level} register masters", "core_clk registers", "",
                     ", ".join(f"{master} {count}" for master, count in found[:3]), f"of {total}"))
    say(flat.table(rows, ("what", "measured", "um", "where", "note")))

    # The signed-off trees' clock paths to the farthest registers, on the same estimate
    def path_table(title, entry):
        length, count, cells = entry[0], entry[1], entry[2].split(" ")
        rows = []
        later = None
        for cell in cells:
            if cell == "port":
                rows.append(("port", "", "", "0.0", f"{later:.1f}" if later is not None else ""))
                break
            parts = cell.split(":")
            name, master, where, time = parts[0], parts[1], parts[2], number(parts[3], f"the arrival at {cell}")
            rows.append((name, master, where, f"{time:.1f}", f"{later - time:.1f}" if later is not None else ""))
            later = time
        say(f"\n{title}: {length} um of Manhattan hops through {count} cells")
        say(flat.table(rows, ("cell", "master", "at", "arrival at its clock input ps", "to the row above ps")))

    path_table(f"signed-off clock path of the farthest top register at SS, placement estimate on {TOP_LAYER}, "
               "from the top's port", top["registers"]["clock_path"])
    path_table(f"signed-off clock path of the farthest lane port register at SS, placement estimate on {LANE_LAYER}, "
               "from the lane's own pin (lane alone)", lane["port_registers"]["clock_path"])

    rc = read_tsv(sweep_path + ".rc", header=False)
    say("\nwire resistance and capacitance per um of each layer, as setRC.tcl gives them to the estimate")
    say(flat.table([(row[0], row[1], row[2]) for row in rc], ("layer", "ohm/um", "fF/um")))

    say(f"\nbest repeated wire per layer at SS, placement estimate, wire-end slew at most {slew_limit:g} ps")
    rows = []
    for layer in args.layers:
        row = best[layer]
        near = sorted(other["spacing_um"] for other in sweep if other["layer"] == layer and other["cell"] == row["cell"]
                      and other["ps_per_100um"] <= 1.01 * row["ps_per_100um"])
        flavour_best = {}
        for other in sweep:
            if other["layer"] == layer and other["wire_end_slew_ps"] <= slew_limit:
                key = other["cell"]
                if key not in flavour_best or other["ps_per_100um"] < flavour_best[key]["ps_per_100um"]:
                    flavour_best[key] = other
        runner = sorted(flavour_best.values(), key=lambda other: other["ps_per_100um"])[1]
        rows.append((layer, row["cell"], f"{row['spacing_um']:g}", f"{row['stage_ps']:.1f}", f"{row['ps_per_100um']:.2f}",
                     f"{row['wire_end_slew_ps']:.1f}", f"{row['driver_slew_ps']:.1f}", f"{near[0]:g} to {near[-1]:g}",
                     f"{runner['cell']} at {runner['spacing_um']:g} um: {runner['ps_per_100um']:.2f}"))
    rows.append((f"{CURRENT[0]} (current trunk)", current["cell"], f"{current['spacing_um']:g}", f"{current['stage_ps']:.1f}",
                 f"{current['ps_per_100um']:.2f}", f"{current['wire_end_slew_ps']:.1f}", f"{current['driver_slew_ps']:.1f}", "", ""))
    say(flat.table(rows, ("layer", "repeater", "spacing um", "ps/stage", "ps/100 um", "slew at next input",
                            "slew at driver", "spacings within 1%", "next best cell")))
    # Each repeater's best spacing per layer and flavour
    flavour_tags = sorted({row["cell"].rsplit("_", 1)[1] for row in sweep}, key=lambda tag: {"SL": 0, "L": 1, "R": 2}.get(tag, 3))
    rows = []
    for base in args.cells:
        line = [base]
        for layer in args.layers:
            for tag in flavour_tags:
                found = [row for row in sweep if row["layer"] == layer and row["base"] == base
                         and row["cell"].endswith("_" + tag) and row["wire_end_slew_ps"] <= slew_limit]
                if found:
                    row = min(found, key=lambda item: item["ps_per_100um"])
                    line.append(f"{row['ps_per_100um']:.1f}@{row['spacing_um']:g}")
                else:
                    line.append("-")
        rows.append(line)
    say(f"\nbest ps per 100 um @ spacing um of each repeater, slew at most {slew_limit:g} ps")
    say(flat.table(rows, ["repeater"] + [f"{layer} {tag}" for layer in args.layers for tag in flavour_tags]))

    say(f"\nleaves at SS fed by each layer's best repeater: delay from the driver's clock input to the farthest "
          f"of N {flop} clock pins over a cluster of span S (width plus height), and the worst slew there")
    rows = []
    for layer in (TOP_LAYER, LANE_LAYER):
        for leaf in leaves:
            if leaf["layer"] == layer:
                rows.append((layer, leaf["driver"], leaf["count"], f"{leaf['span']:g}", f"{leaf['delay']:.1f}",
                             f"{leaf['slew']:.1f}", f"{leaf['in_slew']:.1f}"))
    say(flat.table(rows, ("layer", "driver", "N", "S um", "delay ps", "slew ps", "input slew ps")))
    rows = []
    for tap in taps:
        rows.append((tap["layer"], tap["tap"], f"{tap['gates']} gates over {tap['gate_span']:g} um", f"{tap['delay']:.1f}",
                     f"{tap['slew']:.1f}", f"{tap['gate']} to {tap['count']} over {tap['span']:g} um",
                     f"{tap['gate_delay']:.1f}", f"{tap['total']:.1f}", f"{tap['end_slew']:.1f}"))
    say()
    say(flat.table(rows, ("layer", "tap", "load", "to farthest gate ps", "gate slew ps", "gate leaf",
                            "gate to register ps", "tap to register ps", "register slew ps")))

    # Floors: root + delay per um x distance + leaf, summed, and the path built at that distance
    chains = {layer: (best[layer]["cell"], best[layer]["spacing_um"], best[layer]["ps_per_100um"] / 100.0)
              for layer in args.layers}
    chains["current"] = (current["cell"], current["spacing_um"], current["ps_per_100um"] / 100.0)
    top_window = f"{WINDOWS['top registers'][0]:g} to {WINDOWS['top registers'][1]:g}"
    floors = []

    def floor_row(name, chain, length, root, leaf, built_end, window, start=None):
        """root: arrival at the root's input; start: a pin's arrival that the wire starts from instead"""
        cell, spacing, per_um = chains[chain]
        leaf_delay, leaf_name, reach = leaf
        wire = length - (root_distance if start is None else 0.0) - reach
        head = root if start is None else start
        total = head + per_um * wire + leaf_delay
        floors.append((name, f"{cell} every {spacing:g} um", f"{head:.1f}" + ("" if start is None else " (pin)"),
                       f"{per_um * 100:.2f} x {wire:.1f} um = {per_um * wire:.1f}", f"{leaf_delay:.1f} ({leaf_name})",
                       f"{total:.1f}", "not built" if built_end is None else f"{built_end:.1f}", window))
        return total

    def leaf_term(leaf):
        return (leaf["delay"], f"{leaf['driver']} to {leaf['count']} over {leaf['span']:g} um", leaf["span"] / 2)

    tap = tap_on(TOP_LAYER)
    tap_term = (tap["total"], f"{tap['tap']} to {tap['gates']} gates over {tap['gate_span']:g} um, "
                f"{tap['gate']} to {tap['count']} over {tap['span']:g} um", tap["gate_span"] / 2 + tap["span"] / 2)
    top_root = built[f"top_free_{TOP_LAYER}"]["t_root"]
    for layer in [TOP_LAYER] + [layer for layer in args.layers if layer not in (TOP_LAYER, LANE_LAYER)]:
        floor_row(f"farthest top register, free, {layer}", layer, far_top, built[f"top_free_{layer}"]["t_root"],
                  leaf_term(least(layer, False)), built[f"top_free_{layer}"]["end"], top_window)
        floor_row(f"farthest top register, gated, {layer}", layer, far_top, built[f"top_gated_{layer}"]["t_root"],
                  leaf_term(least(layer, True)), built[f"top_gated_{layer}"]["end"], top_window)
    floor_row(f"farthest top register behind a tap and gate, {TOP_LAYER}", TOP_LAYER, far_top, top_root, tap_term,
              None, top_window)
    pin_floor = floor_row(f"{far_lane} core_clk pin, {TOP_LAYER}", TOP_LAYER, pin_distance,
                          built[f"lane_pin_{TOP_LAYER}"]["t_root"], (0.0, "pin", 0.0), built[f"lane_pin_{TOP_LAYER}"]["end"],
                          f"{WINDOWS['lane pins'][0]:g} to {WINDOWS['lane pins'][1]:g}")
    lane_path = built["lane_port_M5"]
    inside = lane_path["end"] - lane_path["t_root"]
    floor_row(f"{far_lane} farthest port register, {LANE_LAYER} inside the lane", LANE_LAYER, far_port, None,
              leaf_term(least(LANE_LAYER, False)), built[f"lane_pin_{TOP_LAYER}"]["end"] + inside,
              f"at most {WINDOWS['lane port registers'][1]:g}", start=pin_floor)
    floor_row("farthest top register, free, current trunk", "current", far_top, built["top_free_current"]["t_root"],
              leaf_term(least(CURRENT[0], False)), built["top_free_current"]["end"], "before")
    floor_row("farthest top register behind a tap and gate, current trunk", "current", far_top,
              built["top_free_current"]["t_root"], tap_term, None, "before")
    floor_row(f"{far_lane} core_clk pin, current trunk", "current", pin_distance, built["lane_pin_current"]["t_root"],
              (0.0, "pin", 0.0), built["lane_pin_current"]["end"], "before")
    say(f"\nfloors at SS, placement estimate, arrival from the top's core_clk port (ps): root (the port's "
          f"{PORT_CELL} drive and {root_distance:.1f} um to the root) + repeated wire + leaf")
    say(flat.table(floors, ("target", "repeaters", "root or pin", "repeated wire", "leaf", "sum of terms", "built path",
                            "window")))

    rows = []
    for label in sorted(built):
        item = built[label]
        rows.append((label, item["layer"], item["root"], item["cell"], item["segments"], f"{item['step']:.1f}",
                     item["driver"], item["count"], item["span"], f"{item['t_root']:.1f}", f"{item['t_leaf']:.1f}",
                     f"{item['end']:.1f}", f"{item['end_slew']:.1f}"))
    say("\nbuilt paths (each with the root that reaches its end first); times from the path's port (ps)")
    say(flat.table(rows, ("path", "layer", "root", "repeater", "segments", "step um", "leaf driver", "N", "S",
                            "at root", "at leaf driver", "at end", "end slew")))
    say("\nsigned-off build at SS, routed extraction: " +
          "; ".join(f"{name} {value} ps" for name, value in CURRENT_FIGURES.items()))
    flat.log(TOOL, f"done; tables of every chain in {sweep_path}, leaves in {leaf_path}, paths in {path_file}")
    with open(os.path.join(work, "clock_floor.txt"), "w") as handle:
        handle.write("\n".join(REPORT) + "\n")
    flat.log(TOOL, f"report written to {os.path.join(work, 'clock_floor.txt')}")
    return flat.PASS


REPORT = []


def say(*parts):
    """Print a line of the report and keep it for the report file."""
    text = " ".join(str(part) for part in parts)
    REPORT.append(text)
    print(text, flush=True)


if __name__ == "__main__":
    sys.exit(flat.guarded(main, TOOL))

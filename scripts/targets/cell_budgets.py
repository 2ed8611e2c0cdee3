#!/usr/bin/env python3
# Hold buffers, threshold mix, lane utilization and top channels

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat  # noqa: E402
import hold_buffers  # noqa: E402

TOOL = "cell_budgets"

# Limits of the specification
HOLD_SHARE = hold_buffers.HOLD_SHARE
SLVT_SHARE = 28.0
LANE_UTILIZATION = 58.0
CHANNEL_UM = 12.0

PHYSICAL_TYPES = hold_buffers.PHYSICAL_TYPES
PHYSICAL_NAMES = hold_buffers.PHYSICAL_NAMES


def measure(database, target):
    """Runs inside OpenROAD's Python and writes the raw figures of one database."""
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None or db.getChip() is None:
        raise SystemExit(f"cannot read {database}")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]

    masters = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros.append({"name": inst.getName(), "master": name, "box": box(inst.getBBox()),
                           "placed": inst.getPlacementStatus() not in ("NONE", "UNPLACED")})
            continue
        area = master.getWidth() * master.getHeight() / scale ** 2
        entry = masters.setdefault(name, {"count": 0, "area": area, "type": master.getType()})
        entry["count"] += 1
    result = {"database": database, "block": block.getName(), "die": box(block.getDieArea()),
              "core": box(block.getCoreArea()), "masters": masters, "macros": macros}
    with open(target, "w") as handle:
        json.dump(result, handle)


def read_database(database, work, label):
    target = os.path.join(work, f"{label}.json")
    if os.path.exists(target):
        os.remove(target)
    flat.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--measure", database, target],
             os.path.join(work, f"{label}.log"))
    if not os.path.isfile(target):
        raise flat.Unreadable(f"no figures from {database}; see {work}/{label}.log")
    with open(target) as handle:
        return json.load(handle)


def logic_cells(figures):
    return {name: entry for name, entry in figures["masters"].items()
            if entry["type"] not in PHYSICAL_TYPES and not PHYSICAL_NAMES.match(name)}


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--measure":
        measure(sys.argv[2], sys.argv[3])
        return 0

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="6_final", help="stage judged for hold buffers, thresholds and channels")
    parser.add_argument("--lane-db", help="lane database in place of the stage's own")
    parser.add_argument("--top-db", help="top database in place of the stage's own")
    parser.add_argument("--lane-floorplan-db", help="lane floorplan in place of 2_floorplan.odb")
    for level in ("lane", "top"):
        parser.add_argument(f"--{level}-logs", help=f"flow logs of the {level} in place of its own",
                            default=os.path.join(flat.ROOT, "build", f"fhc_{level}", "logs", "asap7", f"fhc_{level}", "base"))
    parser.add_argument("--work", default=os.path.join(flat.ROOT, "build", "targets", "cell_budgets"))
    parser.add_argument("--lane-hold", type=float, default=HOLD_SHARE["fhc_lane"], help="percent of cell area")
    parser.add_argument("--top-hold", type=float, default=HOLD_SHARE["fhc_top"], help="percent of cell area")
    parser.add_argument("--slvt", type=float, default=SLVT_SHARE, help="percent of cells")
    parser.add_argument("--channel", type=float, default=CHANNEL_UM, help="widest channel in um")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0,
                        help="points that the lane's starting utilization may stray from 58%%")
    args = parser.parse_args()
    limits = {"lane hold": (args.lane_hold, HOLD_SHARE["fhc_lane"]), "top hold": (args.top_hold, HOLD_SHARE["fhc_top"]),
              "SLVT": (args.slvt, SLVT_SHARE), "channel": (args.channel, CHANNEL_UM)}
    for name, (value, spec) in limits.items():
        if value > spec:
            flat.log(TOOL, f"FAIL: a {name} limit of {value:g} would relax the specification's {spec:g}")
            return flat.UNREAD

    os.makedirs(args.work, exist_ok=True)
    stage = "6_final" if args.stage == "final" else args.stage
    flat.log(TOOL, f"stage {stage}, work folder {args.work}")
    try:
        databases = {"fhc_lane": flat.stage_database("fhc_lane", stage, args.lane_db),
                     "fhc_top": flat.stage_database("fhc_top", stage, args.top_db),
                     "floorplan": flat.stage_database("fhc_lane", "2_floorplan", args.lane_floorplan_db)}
        figures = {}
        for label, database in databases.items():
            flat.log(TOOL, f"reading {database}")
            figures[label] = read_database(database, args.work, label)
        traced = {level: hold_buffers.analyse(level, databases[level], getattr(args, level[4:] + "_logs"), args.work)
                  for level in flat.LEVELS}
    except flat.Unreadable as problem:
        flat.log(TOOL, f"FAIL: {problem}")
        return flat.UNREAD

    missed = []
    unread = []
    for label, level in (("fhc_lane", "fhc_lane"), ("fhc_top", "fhc_top"), ("floorplan", "fhc_lane")):
        if figures[label]["block"] != level:
            unread.append(f"{figures[label]['database']} holds {figures[label]['block']}, not {level}")
    for level in flat.LEVELS:
        unread += [f"{level}: {line}" for line in traced[level]["unexplained"]]

    # Hold buffers and threshold mix per level
    hold_rows = []
    slvt_rows = []
    for level, limit in (("fhc_lane", args.lane_hold), ("fhc_top", args.top_hold)):
        cells = logic_cells(figures[level])
        count = sum(entry["count"] for entry in cells.values())
        area = sum(entry["count"] * entry["area"] for entry in cells.values())
        if not count:
            unread.append(f"{level} holds no standard cells")
            continue
        hold = traced[level]
        share = 100 * hold["hold_area"] / area
        verdict = "ok" if share < limit else "FAIL"
        if verdict != "ok":
            missed.append(f"{level} hold buffers take {share:.2f}% of cell area, limit under {limit:g}%")
        stages = ", ".join(f"{row['kept']} {row['step']}" for row in hold["stages"] if row["kept"])
        hold_rows.append((level, hold["count"], f"{hold['hold_area']:.1f}", f"{area:.1f}", f"{share:.2f}",
                          f"< {limit:g}", verdict, stages or "-"))

        slvt = sum(entry["count"] for name, entry in cells.items() if name.endswith("_SL"))
        slvt_share = 100 * slvt / count
        verdict = "ok" if slvt_share <= args.slvt else "FAIL"
        if verdict != "ok":
            missed.append(f"{level} SLVT cells are {slvt_share:.1f}% of cells, limit {args.slvt:g}%")
        slvt_rows.append((level, count, slvt, f"{slvt_share:.1f}", f"<= {args.slvt:g}", verdict))

    print("\nhold buffers (instances named hold<N> by the flow's hold repair) against standard-cell area")
    print(flat.table(hold_rows, ("level", "buffers", "area um2", "cell area um2", "share %", "limit", "result",
                                 "by stage")))
    for level in flat.LEVELS:
        print()
        print(hold_buffers.report(traced[level]), end="")
    print("\nSLVT cells against all standard cells (taps, fill and decap left out)")
    print(flat.table(slvt_rows, ("level", "cells", "SLVT", "share %", "limit", "result")))

    # Lane utilization at the floorplan
    plan = figures["floorplan"]
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = logic_cells(plan)
    cell_area = sum(entry["count"] * entry["area"] for entry in cells.values())
    taps = sum(entry["count"] * entry["area"] for name, entry in plan["masters"].items() if name not in cells)
    utilization = 100 * cell_area / core_area
    verdict = "ok" if abs(utilization - LANE_UTILIZATION) <= args.utilization_tolerance else "FAIL"
    if verdict != "ok":
        missed.append(f"lane starting utilization {utilization:.1f}%, target {LANE_UTILIZATION:g}% "
                      f"within {args.utilization_tolerance:g} points")
    print("\nlane starting utilization (2_floorplan, standard cells over the core)")
    print(flat.table([("fhc_lane", f"{cell_area:.0f}", f"{core_area:.0f}", f"{utilization:.1f}",
                       f"{100 * (cell_area + taps) / core_area:.1f}",
                       f"{LANE_UTILIZATION:g} +- {args.utilization_tolerance:g}", verdict)],
                     ("level", "cells um2", "core um2", "utilization %", "with taps %", "target", "result")))

    # Channels between the lanes and to the die edge
    die = figures["fhc_top"]["die"]
    lanes = sorted((macro for macro in figures["fhc_top"]["macros"] if macro["master"] == "fhc_lane"),
                   key=lambda macro: macro["box"][0])
    rows = []
    if len(lanes) != 4 or not all(macro["placed"] for macro in lanes):
        unread.append(f"the top holds {len(lanes)} placed lanes, not four")
    else:
        gaps = [("west edge to " + lanes[0]["name"], lanes[0]["box"][0] - die[0])]
        for west, east in zip(lanes, lanes[1:]):
            gaps.append((f"{west['name']} to {east['name']}", east["box"][0] - west["box"][2]))
        gaps.append((lanes[-1]["name"] + " to east edge", die[2] - lanes[-1]["box"][2]))
        gaps += [(lane["name"] + " to north edge", die[3] - lane["box"][3]) for lane in lanes]
        for name, width in gaps:
            verdict = "ok" if 0 <= width <= args.channel else "FAIL"
            if verdict != "ok":
                missed.append(f"channel {name} is {width:.3f} um, limit 0 to {args.channel:g} um")
            rows.append((name, f"{width:.3f}", f"<= {args.channel:g}", verdict))
    print("\ntop channels around the lanes")
    print(flat.table(rows or [("-", "-", "-", "-")], ("channel", "width um", "limit", "result")))
    print()

    for line in unread:
        flat.log(TOOL, f"not measured: {line}")
    for line in missed:
        flat.log(TOOL, f"missed: {line}")
    if unread:
        flat.log(TOOL, f"FAIL: {len(unread)} figures could not be measured")
        return flat.UNREAD
    if missed:
        flat.log(TOOL, f"FAIL: {len(missed)} limits missed")
        return flat.MISSED
    flat.log(TOOL, "PASS: hold buffers, SLVT share, lane utilization and channels within the specification")
    return flat.PASS


if __name__ == "__main__":
    sys.exit(flat.guarded(main, TOOL))

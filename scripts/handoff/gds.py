#!/usr/bin/env python3
# GDS of both levels, with the lane's layout in the top's

import argparse
import os
import shutil
import sys

import klayout.db as kdb

TOOL = "handoff_gds"


def log(message):
    sys.stdout.write(f"{TOOL}: {message}\n")
    sys.stdout.flush()


def own_shapes(layout, name):
    """Shapes of a cell's own, by layer, and its instance count; None if the layout lacks the cell."""
    cell = layout.cell(name)
    if cell is None:
        return None
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return {"shapes": shapes, "instances": cell.child_instances()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="the lane's final GDS")
    parser.add_argument("--top", required=True, help="the top's final GDS")
    parser.add_argument("--out", required=True, help="hand-off folder, with one folder per level")
    args = parser.parse_args()
    for path in (args.lane, args.top):
        if not os.path.isfile(path):
            log(f"FAIL: missing {path}")
            return 2

    # Read the lane's own layout
    lane = kdb.Layout()
    lane.read(args.lane)
    if lane.top_cell() is None or lane.top_cell().name != "fhc_lane":
        log(f"FAIL: {args.lane} has no single top cell fhc_lane")
        return 2
    reference = own_shapes(lane, "fhc_lane")
    if not reference["shapes"] or not reference["instances"]:
        log(f"FAIL: the lane cell of {args.lane} is empty")
        return 2
    log(f"lane: {sum(reference['shapes'].values())} shapes on {len(reference['shapes'])} layers and "
        f"{reference['instances']} instances in fhc_lane")

    # Find how the top's GDS holds the lane
    top = kdb.Layout()
    top.read(args.top)
    if top.top_cell() is None or top.top_cell().name != "fhc_top":
        log(f"FAIL: {args.top} has no single top cell fhc_top")
        return 2
    held = own_shapes(top, "fhc_lane")
    if held is None:
        log(f"FAIL: {args.top} has no cell fhc_lane")
        return 2
    placed = sum(1 for _ in top.top_cell().each_inst() if _.cell.name == "fhc_lane")
    if placed != 4:
        log(f"FAIL: {args.top} places fhc_lane {placed} times, not four")
        return 2
    os.makedirs(os.path.join(args.out, "fhc_lane"), exist_ok=True)
    os.makedirs(os.path.join(args.out, "fhc_top"), exist_ok=True)
    target = os.path.join(args.out, "fhc_top", "fhc_top.gds")
    if held == reference:
        log("top: the flow merged the lane's final layout already (equal shapes and instances in fhc_lane); copied")
        shutil.copyfile(args.top, target)
    elif not held["shapes"] and not held["instances"]:
        # Read the lane's layout over the empty cell; cells that both files hold take the lane's copy
        log("top: fhc_lane is empty in the top's GDS; merging the lane's layout")
        options = kdb.LoadLayoutOptions()
        options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        top.read(args.lane, options)
        if own_shapes(top, "fhc_lane") != reference:
            log("FAIL: the merged lane cell differs from the lane's GDS")
            return 2
        top.write(target)
    else:
        log("FAIL: fhc_lane in the top's GDS is neither empty nor the lane's final layout "
            f"({sum(held['shapes'].values())} shapes against {sum(reference['shapes'].values())})")
        return 2
    shutil.copyfile(args.lane, os.path.join(args.out, "fhc_lane", "fhc_lane.gds"))

    # Report what the GDS leaves out
    empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty() and cell.name.startswith("fakeram"))
    if empty:
        log(f"note: {', '.join(empty)} are empty in the top's GDS: the platform's SRAMs have an abstract only")
    log(f"PASS: wrote {os.path.join(args.out, 'fhc_lane', 'fhc_lane.gds')} and {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

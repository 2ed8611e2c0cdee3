#!/usr/bin/env python3
# Flat setup and hold across the hierarchy

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat  # noqa: E402

TOOL = "flat_timing"
CASES = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "TT"), ("shift", "FF")]


def partition(name):
    head = name.split("/", 1)[0]
    return head if head in flat.LANES else "top"


def worst_paths(folder, check, count):
    rows = []
    with open(os.path.join(folder, f"{check}_worst.tsv")) as handle:
        for line in handle:
            slack, clock, start, end = line.rstrip("\n").split("\t")
            rows.append((float(slack), clock, start, end))
    return rows[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="final", help="final (signoff's extraction) or an ORFS stage such as 3_place")
    parser.add_argument("--lane-db", help="lane database in place of the stage's own")
    parser.add_argument("--top-db", help="top database in place of the stage's own")
    parser.add_argument("--work", default=os.path.join(flat.ROOT, "build", "targets", "flat_timing"))
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time")
    parser.add_argument("--paths", type=int, default=10, help="worst paths listed for each check")
    parser.add_argument("--margin", type=float, default=0.0, help="slack in ps that each path must keep")
    parser.add_argument("--constraints", help="folder of fhc_top.func.sdc and fhc_top.shift.sdc "
                        "(default: constraints, or the top's folder of the hand-off views)")
    parser.add_argument("--signoff", metavar="FOLDER", help="signoff's output folder for the final stage "
                        "(default: build/signoff)")
    parser.add_argument("--handoff", metavar="FOLDER",
                        help="time the views that make handoff wrote there: netlists, parasitics and constraints")
    args = parser.parse_args()
    if args.handoff:
        if args.stage != "final" or args.lane_db or args.top_db or args.signoff:
            flat.log(TOOL, "FAIL: --handoff times the hand-off views and takes no stage, database or signoff folder")
            return flat.UNREAD
        args.constraints = args.constraints or os.path.join(args.handoff, "fhc_top")

        # Refuse constraints that give every corner the same reference points
        for mode in ("func", "shift"):
            path = os.path.join(args.constraints, f"fhc_top.{mode}.sdc")
            if not os.path.isfile(path):
                continue
            with open(path) as handle:
                if f"$::{flat.CORNER_VARIABLE}" not in handle.read():
                    flat.log(TOOL, f"FAIL: {path} selects no reference points by {flat.CORNER_VARIABLE}")
                    return flat.UNREAD
    args.constraints = args.constraints or os.path.join(flat.ROOT, "constraints")
    if args.margin < 0:
        flat.log(TOOL, "FAIL: a negative margin would accept negative slack")
        return flat.UNREAD

    os.makedirs(args.work, exist_ok=True)
    flat.log(TOOL, f"stage {args.stage}, work folder {args.work}, constraints from {args.constraints}")
    if args.stage != "final":
        flat.log(TOOL, "parasitics are placement estimates, not extracted")
    if not flat.tree_built(args.stage):
        flat.log(TOOL, "the clock tree is not built at this stage, so clocks are ideal")
    try:
        levels = flat.prepare(args.stage, args.work, {"fhc_lane": args.lane_db, "fhc_top": args.top_db}, TOOL,
                              handoff=args.handoff, signoff=args.signoff)
        results = flat.sessions(levels, args.stage, CASES, args.work, args.jobs, TOOL, paths=max(args.paths, 50),
                                constraints=args.constraints,
                                corner_variable=flat.CORNER_VARIABLE if args.handoff else None)
    except flat.Unreadable as problem:
        flat.log(TOOL, f"FAIL: {problem}")
        return flat.UNREAD

    # Check that every figure was read
    unread = []
    for (mode, corner), (figures, folder) in results.items():
        for name in ("unannotated_drivers", "setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing"):
            if name not in figures:
                unread.append(f"{mode} {corner}: no figure {name}")
        if figures.get("unannotated_drivers", 0) > 0:
            unread.append(f"{mode} {corner}: {int(figures['unannotated_drivers'])} driven nets have no parasitics, see {folder}/annotation.txt")
        for line in flat.untimed(folder):
            unread.append(f"{mode} {corner}: {line}, see {folder}/check_setup.txt")

    # Summarize by mode and corner
    rows = []
    missed = []
    for (mode, corner), (figures, folder) in results.items():
        # Scan-shift hold is also held at TT, where setup adds nothing to SS
        for check in ("hold",) if corner == "TT" else ("setup", "hold"):
            worst = figures.get(f"{check}_wns")
            if worst is None:
                continue
            paths = worst_paths(folder, check, 1)
            where = f"{partition(paths[0][2])} -> {partition(paths[0][3])}, {paths[0][3]}" if paths else "-"
            rows.append((mode, corner, check, f"{worst:.1f}", f"{figures[check + '_tns']:.1f}",
                         int(figures[check + "_failing"]), "ok" if worst >= args.margin else "FAIL", where))
            if worst < args.margin:
                missed.append((mode, corner, check, folder))
    print()
    print(flat.table(rows, ("mode", "corner", "check", "WNS (ps)", "TNS (ps)", "failing", "result", "worst endpoint")))

    # List the worst paths of every failing check
    for mode, corner, check, folder in missed:
        print(f"\nworst {check} paths, {mode} {corner} (full paths in {folder}/{check}_paths.txt)")
        paths = [(f"{slack:.1f}", clock, f"{partition(start)} -> {partition(end)}", start, end)
                 for slack, clock, start, end in worst_paths(folder, check, args.paths)]
        print(flat.table(paths, ("slack", "clock", "partitions", "startpoint", "endpoint")))
    print()

    for (mode, corner), (figures, folder) in results.items():
        with open(os.path.join(folder, "warnings.txt")) as handle:
            warnings = handle.read().splitlines()
        if warnings:
            flat.log(TOOL, f"{mode} {corner}: {len(warnings)} warnings from sta, such as: {warnings[0]}")
    for line in unread[:20]:
        flat.log(TOOL, f"not measured: {line}")
    if unread:
        flat.log(TOOL, f"FAIL: {len(unread)} items could not be measured")
        return flat.UNREAD
    if missed:
        flat.log(TOOL, f"FAIL: {len(missed)} checks have negative slack")
        return flat.MISSED
    flat.log(TOOL, "PASS: setup and hold met in both modes at SS and FF, and shift hold at TT")
    return flat.PASS


if __name__ == "__main__":
    sys.exit(flat.guarded(main, TOOL))

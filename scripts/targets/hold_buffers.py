#!/usr/bin/env python3
# Hold buffers by flow stage and cell type

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat  # noqa: E402

TOOL = "hold_buffers"

# Limits of the specification, in percent of standard-cell area
HOLD_SHARE = {"fhc_lane": 8.0, "fhc_top": 10.0}

# Hold repair names each buffer that it inserts hold<N>, under the hierarchy of its loads
HOLD_NAME = re.compile(r"(^|/)hold(\d+)$")
NUMBERED = re.compile(r"(?:^|/)[A-Za-z_]+?(\d+)$")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Databases in flow order, with the stage whose repair writes each one and that stage's log
CHAIN = (
    ("3_place", None, None),
    ("4_cts", "clock tree repair", "4_1_cts.log"),
    ("5_1_grt", "global-route repair", "5_1_grt.log"),
    ("5_3_fillcell", "detailed route and fill", None),
    ("5_4_eco", "timing ECO", "5_4_eco.log"),
    ("6_final", "finish", None),
)


def dump(databases, target):
    """Runs inside OpenROAD's Python: every instance's master, and every master's area and type."""
    import odb

    result = {}
    for database in databases:
        db = odb.dbDatabase.create()
        if odb.read_db(db, database) is None or db.getChip() is None:
            raise SystemExit(f"cannot read {database}")
        block = db.getChip().getBlock()
        scale = block.getDbUnitsPerMicron()
        masters = {}
        instances = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            if name not in masters:
                masters[name] = {"area": master.getWidth() * master.getHeight() / scale ** 2,
                                 "type": master.getType(), "block": master.isBlock()}
            instances[inst.getName()] = name
        result[database] = {"block": block.getName(), "masters": masters, "instances": instances}
        odb.dbDatabase.destroy(db)
    with open(target, "w") as handle:
        json.dump(result, handle)


def read_databases(databases, work, label):
    target = os.path.join(work, f"{label}_instances.json")
    if os.path.exists(target):
        os.remove(target)
    flat.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--dump", target] + databases,
             os.path.join(work, f"{label}_instances.log"))
    if not os.path.isfile(target):
        raise flat.Unreadable(f"no instances read; see {work}/{label}_instances.log")
    with open(target) as handle:
        return json.load(handle)


def standard_cells(figures):
    """Instances of standard cells that carry logic (taps, fill and decap left out)."""
    masters = figures["masters"]
    return {name: master for name, master in figures["instances"].items()
            if not masters[master]["block"] and masters[master]["type"] not in PHYSICAL_TYPES
            and not PHYSICAL_NAMES.match(master)}


def hold_buffers(figures):
    return {name: master for name, master in figures["instances"].items() if HOLD_NAME.search(name)}


def log_figures(path):
    """What one stage's log says of hold repair: buffers reported and drops of the running count."""
    if not path or not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        text = handle.read()
    reported = sum(int(count) for count in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", text))
    drops = 0
    for table in re.findall(r"Iteration \| Resized \| Buffers \|.*?\n-+\n(.*?)\n-+\n", text, re.S):
        counts = [int(row.split("|")[2]) for row in table.splitlines() if row.count("|") >= 7]
        drops += sum(1 for before, after in zip(counts, counts[1:]) if after < before)
    return {"reported": reported, "drops": drops, "clean": "RSZ-0033" in text}


def skipped_numbers(new_holds, new_names):
    """Numbers in the range of a stage's hold<N> names that no instance of that stage carries."""
    numbers = [int(HOLD_NAME.search(name).group(2)) for name in new_holds]
    if not numbers:
        return 0
    used = set()
    for name in new_names:
        match = NUMBERED.search(name)
        if match:
            used.add(int(match.group(1)))
    return sum(1 for number in range(min(numbers), max(numbers) + 1) if number not in used)


def analyse(level, database, logs, work):
    """Hold buffers of a level's database, traced through the stage databases beside it."""
    results = os.path.dirname(os.path.abspath(database))
    final = os.path.basename(database)[:-4] if database.endswith(".odb") else None
    if not os.path.isfile(database) or final is None:
        raise flat.Unreadable(f"{level} has no database {database}")
    chain = []
    if final in [stage for stage, *_ in CHAIN]:
        for stage, step, log in CHAIN:
            path = os.path.join(results, f"{stage}.odb")
            if os.path.isfile(path):
                chain.append((stage, step, log, path))
            if stage == final:
                break
    else:
        chain.append((final, "given database", None, database))
    flat.log(TOOL, f"{level}: reading {', '.join(stage for stage, *_ in chain)} from {results}")
    figures = read_databases([path for *_, path in chain], work, level)
    for stage, _, _, path in chain:
        if figures[path]["block"] != level:
            raise flat.Unreadable(f"{path} holds {figures[path]['block']}, not {level}")

    # Keep the ECO database only if the final one descends from it
    last = figures[chain[-1][3]]
    final_holds = hold_buffers(last)
    notes = []
    kept = []
    for stage, step, log, path in chain:
        if stage == "5_4_eco" and final != stage:
            own = hold_buffers(figures[path])
            if not set(own) <= set(final_holds) or not set(figures[path]["instances"]) <= set(last["instances"]):
                notes.append(f"5_4_eco.odb is not part of the final database (the level is finished from its route), "
                             f"so its {len(own)} hold buffers are not counted")
                continue
        kept.append((stage, step, log, path))
    if "5_4_eco" not in [stage for stage, *_ in kept] and final == "6_final" \
            and os.path.isfile(os.path.join(logs, "5_4_eco.log")):
        eco = log_figures(os.path.join(logs, "5_4_eco.log"))
        notes.append(f"5_4_eco.log reports {eco['reported']} hold buffers from an ECO run whose database is not part "
                     f"of the final one, so they are not counted")

    # Trace each stage's hold buffers against the database before it
    stages = []
    previous = None
    for stage, step, log, path in kept:
        current = figures[path]
        holds = hold_buffers(current)
        if previous is None:
            first = "before the clock tree" if stage == "3_place" else "not traced by stage"
            if holds:
                notes.append(f"{stage}.odb is the first database read and holds {len(holds)} hold buffers, "
                             f"which are not traced to a stage")
            stages.append({"stage": stage, "step": first, "added": len(holds), "removed": 0,
                           "resized": 0, "log": None, "skipped": 0, "names": holds})
        else:
            before = hold_buffers(previous)
            added = {name: master for name, master in holds.items() if name not in before}
            removed = [name for name in before if name not in holds]
            resized = [name for name in holds if name in before and before[name] != holds[name]]
            new_names = [name for name in current["instances"] if name not in previous["instances"]]
            stages.append({"stage": stage, "step": step, "added": len(added), "removed": len(removed),
                           "resized": len(resized), "log": log_figures(os.path.join(logs, log)) if log else None,
                           "log_name": log, "skipped": skipped_numbers(added, new_names), "names": added})
        previous = current

    # Reconcile each stage's database with its log
    unexplained = []
    for row in stages:
        log = row["log"]
        if row.get("log_name"):
            if log is None:
                unexplained.append(f"{row['stage']}: no log {os.path.join(logs, row['log_name'])} to compare with")
                continue
            if row["added"] == log["reported"]:
                row["reconciled"] = "equal"
            elif row["added"] > log["reported"] and (row["skipped"] or log["drops"]):
                row["reconciled"] = "count reset by undone insertions"
            else:
                unexplained.append(f"{row['stage']}: {row['added']} hold buffers in the database against "
                                   f"{log['reported']} in {row['log_name']}, with no undone insertion seen")
        elif row["added"] and row["stage"] != chain[0][0]:
            unexplained.append(f"{row['stage']}: {row['added']} hold buffers appear in a stage that does no hold repair")

    # Sum areas and cell types on the final database
    masters = last["masters"]
    cells = standard_cells(last)
    cell_area = sum(masters[master]["area"] for master in cells.values())
    odd = sorted({master for master in final_holds.values() if not re.match(r"(BUF|HB)", master)})
    if odd:
        unexplained.append(f"instances named hold<N> are {', '.join(odd)}, which are no buffers")
    kinds = {}
    for master in final_holds.values():
        kinds[master] = kinds.get(master, 0) + 1
    for row in stages:
        row["area"] = sum(masters[final_holds[name]]["area"] for name in row["names"] if name in final_holds)
        row["kept"] = sum(1 for name in row["names"] if name in final_holds)
        del row["names"]
    hold_area = sum(masters[master]["area"] for master in final_holds.values())
    others = sorted({re.sub(r"\d+", "N", name) for name, master in cells.items()
                     if "hold" in name.lower() and name not in final_holds})
    return {"level": level, "results": results, "logs": logs, "final": chain[-1][3], "stages": stages,
            "kinds": {master: {"count": count, "area": masters[master]["area"]} for master, count in kinds.items()},
            "count": len(final_holds), "hold_area": hold_area, "cells": len(cells), "cell_area": cell_area,
            "share": 100 * hold_area / cell_area if cell_area else None, "limit": HOLD_SHARE[level],
            "notes": notes, "unexplained": unexplained, "other_hold_names": others}


def report(result):
    """The level's report as text."""
    lines = [f"{result['level']}: hold buffers of {result['final']}", ""]
    rows = []
    for row in result["stages"]:
        log = row["log"]
        rows.append((row["stage"], row["step"], row["added"], row["kept"], f"{row['area']:.2f}",
                     log["reported"] if log else "-", row["skipped"] if log else "-", log["drops"] if log else "-",
                     row["removed"], row["resized"], row.get("reconciled", "-")))
    rows.append(("total", "", sum(row["added"] for row in result["stages"]), result["count"],
                 f"{result['hold_area']:.2f}", sum(row["log"]["reported"] for row in result["stages"] if row["log"]),
                 "", "", "", "", ""))
    lines.append("by stage (added: new hold<N> instances in the stage's database; RSZ-0032: buffers its log reports;")
    lines.append("skipped: hold<N> numbers of the stage that no instance carries; drops: falls of the log's running count;")
    lines.append("removed, resized: earlier hold buffers that the stage took out or gave another cell)")
    lines.append(flat.table(rows, ("database", "step", "added", "in final", "area um2", "RSZ-0032", "skipped", "drops",
                                   "removed", "resized", "log against database")))
    lines.append("")
    kinds = sorted(result["kinds"].items(), key=lambda item: -item[1]["count"])
    rows = [(master, entry["count"], f"{entry['area']:.4f}", f"{entry['count'] * entry['area']:.2f}",
             f"{100 * entry['count'] * entry['area'] / result['hold_area']:.1f}") for master, entry in kinds]
    lines.append("by cell type on the final database")
    lines.append(flat.table(rows or [("-", 0, "-", "-", "-")], ("cell", "count", "um2 each", "area um2", "% of hold area")))
    lines.append("")
    share = result["share"]
    verdict = "ok" if share is not None and share < result["limit"] else "over"
    lines.append("against standard-cell area (taps, fill and decap left out)")
    lines.append(flat.table([(result["level"], result["count"], f"{result['hold_area']:.2f}", result["cells"],
                              f"{result['cell_area']:.2f}", f"{share:.2f}", f"< {result['limit']:g}", verdict)],
                            ("level", "hold buffers", "area um2", "cells", "cell area um2", "share %", "limit %",
                             "result")))
    for note in result["notes"]:
        lines.append(f"note: {note}")
    if result["other_hold_names"]:
        lines.append("note: other instances with 'hold' in their name, not counted: " + ", ".join(result["other_hold_names"]))
    for line in result["unexplained"]:
        lines.append(f"not reconciled: {line}")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "--dump":
        dump(sys.argv[3:], sys.argv[2])
        return 0

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", choices=flat.LEVELS, help="level to report (default: both)")
    for level in ("lane", "top"):
        parser.add_argument(f"--{level}-results", default=flat.results_dir(f"fhc_{level}"),
                            help=f"folder of the {level}'s stage databases")
        parser.add_argument(f"--{level}-logs",
                            default=os.path.join(flat.ROOT, "build", f"fhc_{level}", "logs", "asap7", f"fhc_{level}", "base"),
                            help=f"folder of the {level}'s flow logs")
    parser.add_argument("--work", default=os.path.join(flat.ROOT, "build", "targets", "hold_buffers"))
    parser.add_argument("--out", help="write each level's report to OUT/LEVEL/hold_buffers.txt and .json")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    failed = 0
    for level in args.level or flat.LEVELS:
        short = level[4:]
        database = os.path.join(getattr(args, f"{short}_results"), "6_final.odb")
        result = analyse(level, database, getattr(args, f"{short}_logs"), args.work)
        text = report(result)
        print()
        print(text)
        if args.out:
            folder = os.path.join(args.out, level)
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, "hold_buffers.txt"), "w") as handle:
                handle.write(text)
            with open(os.path.join(folder, "hold_buffers.json"), "w") as handle:
                json.dump(result, handle, indent=1)
            flat.log(TOOL, f"{level}: wrote {folder}/hold_buffers.txt")
        if result["unexplained"]:
            failed += 1
            flat.log(TOOL, f"{level}: {len(result['unexplained'])} figures not reconciled")
    if failed:
        flat.log(TOOL, f"FAIL: {failed} levels have hold buffers that their logs do not account for")
        return flat.UNREAD
    flat.log(TOOL, "PASS: every hold buffer traced to its stage and reconciled with the logs")
    return flat.PASS


if __name__ == "__main__":
    sys.exit(flat.guarded(main, TOOL))

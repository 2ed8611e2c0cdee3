# Flat timing sessions across the hierarchy

import concurrent.futures
import json
import os
import re
import subprocess
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM")
LEVELS = ("fhc_lane", "fhc_top")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
SRAMS = ("fakeram_256x128", "fakeram_256x64")

PASS, MISSED, UNREAD = 0, 1, 2


class Unreadable(Exception):
    """A figure that could not be measured."""


def log(tool, message):
    sys.stdout.write(f"{tool}: {message}\n")
    sys.stdout.flush()


def results_dir(level):
    return os.path.join(ROOT, "build", level, "results", "asap7", level, "base")


def stage_database(level, stage, override=None):
    path = override or os.path.join(results_dir(level), f"{stage}.odb")
    if not os.path.isfile(path):
        raise Unreadable(f"{level} has no database {path}")
    return path


def tree_built(stage):
    return stage == "final" or re.match(r"[4-6]_", stage) is not None


def threshold_flavours():
    flavours = []
    for level in LEVELS:
        with open(os.path.join(ROOT, "flow", level, "config.mk")) as handle:
            match = re.search(r"^export ASAP7_USE_VT\s*=\s*(.+)$", handle.read(), re.M)
        if not match:
            raise Unreadable(f"flow/{level}/config.mk sets no ASAP7_USE_VT")
        flavours += [flavour for flavour in match.group(1).split() if flavour not in flavours]
    return flavours


def corner_libraries(corner, work):
    """The kit's Liberty files of one corner for every threshold flavour in use, and the SRAMs."""
    files = []
    for flavour in threshold_flavours():
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(os.path.join(LIBERTY, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib.gz"))
        files.append(mended_sequentials(os.path.join(LIBERTY, f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"), work))
    files += [os.path.join(LIBERTY, f"{sram}.lib") for sram in SRAMS]
    for path in files:
        if not os.path.isfile(path):
            raise Unreadable(f"missing Liberty file {path}")
    return files


def mended_sequentials(path, work):
    # The clock gate's falling arc is conditioned on (ENA) + (!ENA * SE), and OpenSTA then drops
    # the default arc, so a gate held open by scan_en passes no rising edge and its registers go
    # untimed in shift. A run-time copy without that condition times them.
    if not os.path.isfile(path):
        raise Unreadable(f"missing Liberty file {path}")
    copy = os.path.join(work, "liberty", os.path.basename(path))
    if os.path.isfile(copy) and os.path.getmtime(copy) >= os.path.getmtime(path):
        return copy
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        raise Unreadable(f"{path} has no clock-gate arc of the expected form; the mend no longer applies")
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def run(command, log_path, env=None, timeout=3600):
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{' '.join(command[:2])} timed out after {timeout} s; see {log_path}")
        except FileNotFoundError:
            raise Unreadable(f"{command[0]} is not installed")
    with open(log_path) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        tail = "\n".join(text.strip().splitlines()[-5:])
        raise Unreadable(f"{command[0]} failed (exit {result.returncode}); see {log_path}\n{tail}")
    return text


def sta_spef(source, target):
    """A copy that sta reads against a Verilog netlist, where a slash inside a name is escaped."""
    with open(source) as handle:
        text = handle.read()
    head, mark, body = text.partition("*NAME_MAP")
    if not mark:
        head, mark, body = text.partition("*PORTS")
    if not mark or "*D_NET" not in body:
        raise Unreadable(f"{source} holds no parasitics")
    head = re.sub(r"^\*DIVIDER \S+", "*DIVIDER /", head, count=1, flags=re.M)
    body = re.sub(r"(?<!\\)/", r"\\/", body)
    with open(target, "w") as handle:
        handle.write(head + mark + body)
    return target


def export_level(level, database, work):
    """Netlist and placement-estimated parasitics of one level, written by OpenROAD."""
    folder = os.path.join(work, "levels", level)
    os.makedirs(folder, exist_ok=True)
    libs = corner_libraries("SS", work)
    env = dict(os.environ, PLATFORM_DIR=PLATFORM, TARGETS_DB=database, TARGETS_LIBS=" ".join(libs),
               TARGETS_NETLIST=os.path.join(folder, "netlist.v"), TARGETS_SPEF=os.path.join(folder, "estimated.spef"))
    run(["openroad", "-exit", "-no_splash", "-threads", "2", os.path.join(HERE, "export_level.tcl")],
        os.path.join(folder, "export.log"), env)
    spef = sta_spef(os.path.join(folder, "estimated.spef"), os.path.join(folder, "sta.spef"))
    return {"netlist": os.path.join(folder, "netlist.v"), "spef": {corner: spef for corner in ("SS", "TT", "FF")},
            "source": database}


def signed_off_level(level, work, signoff=None):
    """The final netlist and the extracted parasitics that signoff wrote for one level."""
    folder = os.path.join(signoff or os.path.join(ROOT, "build", "signoff"), level)
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise Unreadable(f"{level} has no signoff report {report}; run signoff on the final database first")
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    final = [path for path in inputs if path.endswith("/6_final.odb")]
    if not final:
        raise Unreadable(f"signoff's last run of {level} did not read 6_final.odb")
    netlist = os.path.join(folder, "layout", "final.v")
    if not os.path.isfile(netlist):
        raise Unreadable(f"{level} has no final netlist {netlist}")
    target = os.path.join(work, "levels", level)
    os.makedirs(target, exist_ok=True)
    spefs = {}
    for corner in ("SS", "TT", "FF"):
        source = os.path.join(folder, "parasitics", f"{corner}.spef")
        if not os.path.isfile(source):
            raise Unreadable(f"{level} has no extracted parasitics {source}")
        spefs[corner] = sta_spef(source, os.path.join(target, f"{corner}.spef"))
    return {"netlist": netlist, "spef": spefs, "source": final[0]}


HANDOFF_CORNERS = {"SS": "slow", "TT": "typ", "FF": "fast"}
CORNER_VARIABLE = "fhc_corner"


def handed_off_level(level, folder, work):
    """The netlist and the parasitics of each corner that make handoff wrote for one level."""
    source = os.path.join(folder, level)
    netlist = os.path.join(source, f"{level}.v")
    if not os.path.isfile(netlist):
        raise Unreadable(f"{level} has no hand-off netlist {netlist}")
    target = os.path.join(work, "levels", level)
    os.makedirs(target, exist_ok=True)
    spefs = {}
    for corner, name in HANDOFF_CORNERS.items():
        path = os.path.join(source, f"{level}_{name}.spef")
        if not os.path.isfile(path):
            raise Unreadable(f"{level} has no hand-off parasitics {path}")
        spefs[corner] = sta_spef(path, os.path.join(target, f"{corner}.spef"))
    return {"netlist": netlist, "spef": spefs, "source": source}


def prepare(stage, work, overrides, tool, handoff=None, signoff=None):
    """Netlists and parasitics of both levels for the given stage."""
    levels = {}
    if handoff:
        for level in LEVELS:
            log(tool, f"{level}: hand-off netlist and parasitics from {handoff}")
            levels[level] = handed_off_level(level, handoff, work)
        return levels
    if stage == "final":
        for level in LEVELS:
            log(tool, f"{level}: final netlist and extracted parasitics from signoff")
            levels[level] = signed_off_level(level, work, signoff)
        return levels
    databases = {level: stage_database(level, stage, overrides.get(level)) for level in LEVELS}
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        jobs = {level: pool.submit(export_level, level, databases[level], work) for level in LEVELS}
        for level in LEVELS:
            log(tool, f"{level}: exporting {databases[level]} with placement-estimated parasitics")
            levels[level] = jobs[level].result()
    return levels


def session(levels, stage, mode, corner, work, paths=20, slack=True, clocks=False, slew=False, constraints=None,
            corner_variable=None, tool="flat"):
    """One sta session of the flat design in one mode and corner. Returns its figures and folder.

    corner_variable names a Tcl variable that is set to the corner before the constraints are read.
    """
    log(tool, f"session {mode} {corner} started")
    out = os.path.join(work, "sessions", f"{mode}_{corner}")
    os.makedirs(out, exist_ok=True)
    sdc = os.path.join(constraints or os.path.join(ROOT, "constraints"), f"fhc_top.{mode}.sdc")
    if not os.path.isfile(sdc):
        raise Unreadable(f"missing constraints {sdc}")
    env = dict(os.environ,
               TARGETS_LIBS=" ".join(corner_libraries(corner, work)),
               TARGETS_LANE_NETLIST=levels["fhc_lane"]["netlist"], TARGETS_TOP_NETLIST=levels["fhc_top"]["netlist"],
               TARGETS_LANE_SPEF=levels["fhc_lane"]["spef"][corner], TARGETS_TOP_SPEF=levels["fhc_top"]["spef"][corner],
               TARGETS_LANES=" ".join(LANES), TARGETS_SDC=sdc, TARGETS_ROOT=ROOT, TARGETS_OUT=out,
               TARGETS_MODE=mode, TARGETS_CORNER=corner, TARGETS_TREE="1" if tree_built(stage) else "0",
               TARGETS_PATHS=str(paths), TARGETS_SLACK="1" if slack else "0", TARGETS_CLOCKS="1" if clocks else "0",
               TARGETS_SLEW="1" if slew else "0", TARGETS_CORNER_VARIABLE=corner_variable or "")
    text = run(["sta", "-no_splash", "-exit", os.path.join(HERE, "flat_session.tcl")],
               os.path.join(out, "sta.log"), env)
    if "Flat: done" not in text:
        raise Unreadable(f"the {mode} {corner} session stopped early; see {out}/sta.log")
    # A netlist, parasitics file or constraint that names what the other files lack means the levels
    # do not belong together, so nothing measured here would be true.
    mismatch = re.search(r"^Warning \d+: .*(does not match|not found|not connected).*$", text, re.M)
    if mismatch:
        raise Unreadable(f"the {mode} {corner} session read files that do not fit together: {mismatch.group(0)}")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    with open(os.path.join(out, "warnings.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in re.findall(r"^Warning.*$", text, re.M) if " 1212:" not in line))
    return figures, out


def sessions(levels, stage, cases, work, jobs, tool, **options):
    """Run sessions, a few at a time. A case is (mode, corner) or (mode, corner, options of its own)."""
    found = {}
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        running = {}
        for case in cases:
            mode, corner, *own = case
            running[case[:2]] = pool.submit(session, levels, stage, mode, corner, work, tool=tool,
                                            **dict(options, **(own[0] if own else {})))
        cases = list(running)
        for case in cases:
            found[case] = running[case].result()
            log(tool, f"session {case[0]} {case[1]} finished")
    return found


def untimed(folder):
    """Unclocked registers and unconstrained endpoints that check_setup lists."""
    path = os.path.join(folder, "check_setup.txt")
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    with open(path) as handle:
        return [line for line in handle.read().splitlines() if line.strip() and not line.startswith(" ")]


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines)


def guarded(main, tool):
    """Exit 2, never 1, when the script itself breaks."""
    try:
        return main()
    except Unreadable as problem:
        log(tool, f"FAIL: {problem}")
        return UNREAD
    except Exception:
        traceback.print_exc()
        log(tool, "FAIL: the script stopped on an unexpected error")
        return UNREAD

#!/usr/bin/env python3
# Reset race testbenches

import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def log(message):
    print(f"races: {message}", flush=True)


def design_files(stem):
    # Pick the lane's file list for lane benches, the top's for the rest
    level = "fhc_lane" if stem.startswith("lane_") else "fhc_top"
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as handle:
        files = json.load(handle)["files"]
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    return level, [os.path.join(ROOT, path) for path in files] + models


def run_bench(bench, work, timeout):
    stem = os.path.basename(bench)[:-len(".sv")]
    level, sources = design_files(stem)
    missing = [path for path in sources + [bench] if not os.path.isfile(path)]
    if missing:
        return f"missing {', '.join(missing)}"

    # Compile with Icarus, one bench a time
    image = os.path.join(work, f"{stem}.vvp")
    compile_log = os.path.join(work, f"{stem}.compile.log")
    log(f"{stem}: compiling with the {level} RTL")
    command = ["iverilog", "-g2012", "-s", stem, "-o", image] + sources + [bench]
    with open(compile_log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(image):
        with open(compile_log) as handle:
            errors = [line.rstrip() for line in handle if "sorry: constant selects" not in line]
        for line in errors[-20:]:
            print(f"  {line}")
        return f"compile failed (exit {result.returncode}), see {compile_log}"

    # Run it and keep its output
    run_log = os.path.join(work, f"{stem}.log")
    log(f"{stem}: running")
    try:
        result = subprocess.run(["vvp", "-n", image], cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"no end after {timeout} s"
    output = result.stdout + result.stderr
    with open(run_log, "w") as handle:
        handle.write(output)
    lines = [line.rstrip() for line in output.splitlines() if line.strip()]
    for line in lines:
        print(f"  {line}")
    if result.returncode != 0:
        return f"vvp exit {result.returncode}"
    if not lines or lines[-1] != "RACE PASS":
        return f"last line {lines[-1]!r}" if lines else "no output"
    return None


def main():
    parser = argparse.ArgumentParser(description="compile and run every tb/races/*_tb.sv")
    parser.add_argument("benches", nargs="*", help="benches to run instead of tb/races/*_tb.sv")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "races"))
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    benches = [os.path.abspath(path) for path in args.benches]
    if not benches:
        benches = sorted(glob.glob(os.path.join(ROOT, "tb", "races", "*_tb.sv")))
    if not benches:
        log("FAIL: no bench in tb/races")
        return 1
    os.makedirs(args.work, exist_ok=True)

    failures = []
    for bench in benches:
        reason = run_bench(bench, args.work, args.timeout)
        stem = os.path.basename(bench)
        if reason:
            log(f"{stem}: FAIL, {reason}")
            failures.append(stem)
        else:
            log(f"{stem}: PASS")

    if failures:
        log(f"FAIL: {len(failures)} of {len(benches)} benches ({', '.join(failures)})")
        return 1
    log(f"PASS: {len(benches)} benches")
    return 0


if __name__ == "__main__":
    sys.exit(main())

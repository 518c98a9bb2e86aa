#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

TESTS = ["registers", "resets"]
SEEDS = range(1, 17)
RUN_SECONDS = 300

# The simulator clears a flop on the edge of its reset only, and both resets are low
# from time zero, so this file gives every reset net a fall at the start.
RESET_START = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_seeds_start.sv")


def read_list(path):
    names = []
    for line in open(path):
        line = re.sub(r"(//|#).*", "", line).strip()
        if line and not line.startswith("+"):
            names.append(line)
    return names


# The row names its runs as TEST seeds N, M and K, so a listed run that passes is seen.
def read_misses(path, key):
    misses = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return misses
    for line in lines:
        fields = line.split(None, 1)
        if len(fields) < 2 or fields[0] != key:
            continue
        for test, seeds in re.findall(r"\+test=(\w+) seeds? (\d+(?:(?:, | and )\d+)*)", fields[1]):
            for seed in re.findall(r"\d+", seeds):
                misses[(test, int(seed))] = fields[1]
    return misses


def build(args, out):
    rtl = [os.path.join(args.rtl, os.path.basename(name)) for name in read_list(args.rtl_list)]
    design = json.load(open(args.design))
    bench = design["bench"]
    obj = os.path.join(out, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", obj, "--cc", "--main", "--exe",
               "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000",
               "-Itb", "-I" + args.rtl] + args.models + rtl + bench["files"] + [RESET_START]
    compile_command = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(args.jobs),
                       "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    with open(os.path.join(out, "build.log"), "w") as log:
        for step in (command, compile_command):
            log.write(" ".join(step) + "\n")
            log.flush()
            if subprocess.run(step, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                return None
    return os.path.abspath(os.path.join(obj, "bench"))


def run(binary, out, period, test, seed):
    name = f"{test}_seed{seed}"
    log_path = os.path.join(out, name + ".log")
    plusargs = [f"+test={test}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+period_ns={period}"]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run([binary] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return False, f"no end within {RUN_SECONDS} s"
    text = open(log_path, errors="replace").read()
    faults = [line for line in text.splitlines()
              if line.startswith("%Error") or "Assertion failed" in line or line.startswith("BENCH FAIL")]
    if status != 0 or faults or not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        reason = faults[0] if faults else f"exit {status}, no BENCH PASS"
        return False, reason[:160]
    return True, "BENCH PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--rtl", default="rtl", help="folder holding the RTL files of the list")
    parser.add_argument("--rtl-list", default="rtl/files.f")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM and clock gate models")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", default="reset_seeds")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    missing = [path for path in args.models + [RESET_START] if not os.path.isfile(path)]
    binary = None if missing else build(args, args.out)
    if binary is None:
        print(f"RESET SEEDS FAIL the bench could not be built ({', '.join(missing) or 'see ' + args.out + '/build.log'})")
        return 1

    design = json.load(open(args.design))
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    misses = read_misses(args.pending, args.key)
    runs = [(test, seed) for test in TESTS for seed in SEEDS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        results = list(pool.map(lambda item: run(binary, args.out, period, *item), runs))

    passed = 0
    unexpected = []
    stale = []
    for (test, seed), (ok, reason) in zip(runs, results):
        listed = (test, seed) in misses
        if ok and listed:
            verdict = "pass, but listed as a miss"
            stale.append(f"{test} {seed}")
        elif ok:
            verdict = "pass"
        elif listed:
            verdict = "fail, listed as a miss"
        else:
            verdict = "FAIL"
            unexpected.append(f"{test} {seed}")
        passed += ok
        print(f"+test={test:9} seed {seed:2}  {verdict:27} {reason}")

    summary = f"{passed} of {len(runs)} runs passed, {len(runs) - passed - len(unexpected)} listed misses"
    if unexpected or stale:
        problems = []
        if unexpected:
            problems.append("failed: " + ", ".join(unexpected))
        if stale:
            problems.append(f"passed but listed under {args.key} in {args.pending}: " + ", ".join(stale))
        print(f"RESET SEEDS FAIL {summary}; " + "; ".join(problems))
        return 1
    print(f"RESET SEEDS PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

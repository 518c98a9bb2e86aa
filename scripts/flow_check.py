#!/usr/bin/env python3

import argparse
import re
import sys


def read_figures(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = float(fields[1])
    return figures


def read_pending(path):
    keys = set()
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            keys.add(fields[0])
    return keys


def count_drc(path):
    return len(re.findall(r"^violation type", open(path).read(), re.MULTILINE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="+", help="figures of one stage, one file per mode")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--drc", help="the router's final violation report")
    parser.add_argument("--overflow", help="the overflow figures of the routing stage's global route")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failures = []
    for path in args.figures:
        figures = read_figures(path)
        slacks = {key: value for key, value in figures.items()
                  if re.fullmatch(r"(setup|hold)_slack(_slow|_fast)?_ns", key)}
        if not any(key.startswith("setup") for key in slacks) or "unconstrained_endpoints" not in figures:
            failures.append(f"{path} has no setup slack or no count of unconstrained endpoints")
            continue
        for key, slack in sorted(slacks.items()):
            check = key.split("_")[0]
            print(f"{path}: {key} {slack:.3f}")
            if slack < 0 and f"flow_{check}_slack" not in pending:
                failures.append(f"{path}: negative {key} {slack:.3f} ns")
        if "utilization_pct" not in figures:
            failures.append(f"{path} has no utilization")
        else:
            utilization = float(figures["utilization_pct"])
            print(f"{path}: utilization {utilization:.1f}%")
            if not 65.5 <= utilization <= 66.5 and "cell_area_budget" not in pending:
                failures.append(f"{path}: utilization {utilization:.1f}% is outside 65.5% to 66.5%")
        unconstrained = int(figures["unconstrained_endpoints"])
        print(f"{path}: {unconstrained} unconstrained endpoints")
        if unconstrained > 0 and "flow_unconstrained" not in pending:
            failures.append(f"{path}: {unconstrained} unconstrained endpoints")

    if args.drc:
        try:
            violations = count_drc(args.drc)
        except FileNotFoundError:
            failures.append(f"no router violation report {args.drc}")
        else:
            print(f"{args.drc}: {violations} router violations")
            if violations and "flow_router_drc" not in pending:
                failures.append(f"{violations} router violations")

    if args.overflow:
        try:
            counts = re.findall(r"Overflow: (\d+) tracks", open(args.overflow).read())
        except FileNotFoundError:
            counts = None
        if not counts:
            failures.append(f"no overflow figure in {args.overflow}")
        else:
            overflow = int(counts[-1])
            print(f"{args.overflow}: global-route overflow {overflow} tracks")
            if overflow and "flow_groute_overflow" not in pending:
                failures.append(f"global-route overflow of {overflow} tracks")

    for failure in failures:
        print(f"FAIL {failure}")
    print("flow check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

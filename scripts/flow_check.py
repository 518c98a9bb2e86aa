#!/usr/bin/env python3

import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="+", help="figures of the placed design, one file per mode")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failures = []
    for path in args.figures:
        figures = read_figures(path)
        for key in ("setup_slack_ns", "setup_tns_ns", "unconstrained_endpoints"):
            if key not in figures:
                failures.append(f"{path} has no {key}")
        if any(path in failure for failure in failures):
            continue
        slack = figures["setup_slack_ns"]
        unconstrained = int(figures["unconstrained_endpoints"])
        print(f"{path}: setup slack {slack:.3f} ns, TNS {figures['setup_tns_ns']:.3f} ns, "
              f"{unconstrained} unconstrained endpoints")
        if slack < 0 and "flow_setup_slack" not in pending:
            failures.append(f"{path}: negative setup slack {slack:.3f} ns")
        if unconstrained > 0 and "flow_unconstrained" not in pending:
            failures.append(f"{path}: {unconstrained} unconstrained endpoints")

    for failure in failures:
        print(f"FAIL {failure}")
    print("flow check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

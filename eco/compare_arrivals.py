#!/usr/bin/env python3

import argparse
import sys


def arrivals(path):
    pins = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) != 5:
                sys.exit(f"arrivals: {path}: unreadable line {line.strip()!r}")
            pin, kind, clock, early, late = words
            pins[pin] = (kind, clock, float(early), float(late))
    if not pins:
        sys.exit(f"arrivals: {path} lists no clock pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--start", required=True, help="arrivals of the revision the ECO started from")
    parser.add_argument("--final", required=True, help="arrivals after the ECO")
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--report", help="file that gets every pin over the limit")
    parser.add_argument("--new-registers", action="store_true",
                        help="a functional ECO: clock pins of added registers are counted, not compared")
    parser.add_argument("--pending", help="open items; a row under --key lists this corner's shifts as a miss")
    parser.add_argument("--key")
    arguments = parser.parse_args()

    start = arrivals(arguments.start)
    final = arrivals(arguments.final)
    missing = sorted(set(start) - set(final))
    extra = sorted(set(final) - set(start))
    kinds = {}
    shifts = []
    for pin in sorted(set(start) & set(final)):
        kind, clock, early, late = start[pin]
        kinds[kind] = kinds.get(kind, 0) + 1
        if final[pin][:2] != (kind, clock):
            shifts.append((float("inf"), pin))
        else:
            shifts.append((1000.0 * max(abs(final[pin][2] - early), abs(final[pin][3] - late)), pin))
    shifts.sort(key=lambda entry: (-entry[0], entry[1]))
    worst = shifts[0] if shifts else (0.0, None)
    over = [entry for entry in shifts if entry[0] > arguments.limit_ps]

    if arguments.report:
        with open(arguments.report, "w") as report:
            for shift, pin in over:
                report.write(f"{pin} {shift:.2f} ps\n")

    counted = ", ".join(f"{count} {kind} pins" for kind, count in sorted(kinds.items()))
    print(f"ARRIVAL {arguments.corner}: {counted} compared, worst shift {worst[0]:.2f} ps at {worst[1]}")
    failed = False
    if arguments.new_registers and extra:
        print(f"ARRIVAL {arguments.corner}: {len(extra)} clock pins of added registers, not compared")
        extra = []
    if missing or extra:
        print(f"ARRIVAL FAIL {arguments.corner}: {len(missing)} clock pins lost and {len(extra)} gained, "
              f"such as {(missing + extra)[0]}")
        failed = True
    listed = False
    if arguments.pending and arguments.key:
        try:
            rows = open(arguments.pending).read().splitlines()
        except FileNotFoundError:
            sys.exit(f"arrivals: no open items file {arguments.pending}")
        listed = any(row.split(None, 1)[:1] == [arguments.key] for row in rows)
    if over:
        verdict = "LISTED" if listed and not failed else "FAIL"
        print(f"ARRIVAL {verdict} {arguments.corner}: {len(over)} clock pins moved by over {arguments.limit_ps:g} ps "
              f"or changed clock, the worst {over[0][1]} by {over[0][0]:.2f} ps"
              + (f", listed under {arguments.key}" if verdict == "LISTED" else ""))
        failed = failed or not listed
    elif listed:
        print(f"ARRIVAL FAIL {arguments.corner}: every clock pin is within {arguments.limit_ps:g} ps, but "
              f"{arguments.key} still stands in {arguments.pending}")
        failed = True
    if failed:
        return 1
    if over:
        return 0
    print(f"ARRIVAL PASS {arguments.corner}: every clock pin within {arguments.limit_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

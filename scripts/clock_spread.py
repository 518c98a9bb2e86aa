#!/usr/bin/env python3
"""Mean clock arrival and skew over the registers of each clock, from an arrival list.

The list is the output of eco/clock_arrival.tcl: one line per register clock pin with its
kind (flop or sram), clock, and early and late arrival in ns. A pin's arrival is taken midway
between the two, so that the derates cancel, and skew is the spread of those over a clock's
flops. A line that does not parse, or a list without flops, stops the run.

    clock_spread.py ARRIVALS.txt
"""
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__.splitlines()[-1].strip())
    arrivals = defaultdict(list)
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5 or words[1] not in ("flop", "sram"):
                raise SystemExit(f"{sys.argv[1]}:{number}: line not understood")
            arrivals[(words[2], words[1])].append((float(words[3]) + float(words[4])) / 2)
    if not any(kind == "flop" for _, kind in arrivals):
        raise SystemExit(f"{sys.argv[1]}: no flop in the list")
    print(f"{'clock':8s} {'kind':5s} {'pins':>6s} {'min':>7s} {'mean':>7s} {'max':>7s} {'skew':>7s}")
    for (clock, kind), values in sorted(arrivals.items()):
        low = min(values)
        high = max(values)
        mean = sum(values) / len(values)
        print(f"{clock:8s} {kind:5s} {len(values):6d} {low:7.3f} {mean:7.3f} {high:7.3f} {high - low:7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

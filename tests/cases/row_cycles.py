#!/usr/bin/env python3
"""Header-to-header input cycles of each row of the workload case, from the cycle model.

Prints one line per row in the order sent: beam, DM trial, hits passed to the clusterer and
the cycles from the row's header to the next header at the input, as the cycle model gives
them. A row after which other traffic leaves a gap that the model cannot see prints 'n/a'. The last line gives the
workload's row_cycles figure, after the last row's cycles from its header to its
last beat. The v1.1 column of the row table in runs/throughput.rst was made with it.

    python3 tests/cases/row_cycles.py [--width-count N] [--hit-queue N]
"""
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import generate  # noqa: E402
import sps_model as sps  # noqa: E402

# The workload sends beams 2 and 3 in turn, each as DM trials 0 up; the interference row
# stands after trial 7 of beam 2 and the fully flagged row after trial 15 of beam 3, so each
# beam has 17 rows (generate.workload). The beam changes where the DM trial falls back to 0.
BEAMS = (2, 3)


def row_names(costs, rows):
    names = []
    beam = -1
    last = None
    for number in rows:
        dm = costs[number].dm
        if last is None or dm <= last:
            beam += 1
        last = dm
        if beam >= len(BEAMS):
            raise SystemExit("row_cycles.py: more beams in the model than the workload sends")
        names.append("beam %d, DM %d" % (BEAMS[beam], dm))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--width-count", type=int, default=4, choices=sorted(sps.WIDTH_TABLE))
    parser.add_argument("--hit-queue", type=int, default=None, help="hit queue depth of the model")
    args = parser.parse_args()
    case = generate.workload(args.width_count)
    costs = case.model.costs
    rows = [number for number, cost in enumerate(costs) if cost.kind == "row"]
    if len(rows) != 34:
        raise SystemExit("row_cycles.py: %d rows in the model, 34 expected" % len(rows))
    names = row_names(costs, rows)
    entries = sps.predict_cycles(costs, args.width_count, args.hit_queue)
    for name, number in zip(names, rows):
        hits = sum(passed for _, passed, _ in costs[number].beats)
        cycles = entries[number][1]
        print("%-28s hits %5d  header to header %s" % (name, hits, "n/a" if cycles is None else cycles))
    figure, span, last = sps.row_cycles(costs, args.width_count, args.hit_queue)
    print("last row %d cycles from its header to its last beat" % last)
    print("row_cycles %d, %d cycles from the first header to the last beat" % (figure, span))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys


# A macro's LEF as its lines outside the pins and a set of pin blocks, since a layout read
# from DEF lists its ports in another order.
def read_lef(path):
    with open(path) as lef:
        lines = lef.read().splitlines()
    rest = []
    pins = {}
    name = None
    block = []
    for line in lines:
        match = re.match(r"^  PIN (\S+)", line)
        if name is None and match:
            name = match.group(1)
            block = [line]
        elif name is not None:
            block.append(line)
            if line.strip() == f"END {name}":
                if name in pins:
                    sys.exit(f"lef: {path} lists pin {name} twice")
                pins[name] = block
                name = None
        else:
            rest.append(line)
    if name is not None or not pins:
        sys.exit(f"lef: {path} has no complete pin list")
    return rest, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    arguments = parser.parse_args()
    start_rest, start_pins = read_lef(arguments.start)
    final_rest, final_pins = read_lef(arguments.final)
    faults = []
    if start_rest != final_rest:
        faults.append("the lines outside the pins differ")
    for name in sorted(set(start_pins) | set(final_pins)):
        if start_pins.get(name) != final_pins.get(name):
            faults.append(f"pin {name} differs")
    for fault in faults[:10]:
        print(f"LEF FAIL {fault}")
    if faults:
        return 1
    print(f"LEF PASS the abstract equals the frozen layout's: {len(final_pins)} pins, {len(final_rest)} other lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())

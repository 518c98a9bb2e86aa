#!/usr/bin/env python3
import argparse
import re
import sys


def read_nets(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    order = []
    blocks = {}
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            order.append(name)
            blocks[name] = []
        if name is None:
            raise SystemExit(f"hold: a line before the first net: {line.strip()}")
        blocks[name].append(line)
    return start, end, order, blocks


def connections(block):
    text = "".join(block)
    return re.sub(r"\s+", " ", text.split("+")[0]).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="revision A's routed DEF")
    parser.add_argument("--routed", required=True, help="revision B's DEF after the ECO's route")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_lines = open(args.start).read().splitlines(keepends=True)
    routed_lines = open(args.routed).read().splitlines(keepends=True)
    _, _, _, start_blocks = read_nets(start_lines)
    first, last, order, blocks = read_nets(routed_lines)

    held = 0
    clock_nets = 0
    for name in order:
        if "+ USE CLOCK" not in "".join(blocks[name]):
            continue
        clock_nets += 1
        if name not in start_blocks or connections(start_blocks[name]) != connections(blocks[name]):
            print(f"HOLD FAIL clock net {name} is not revision A's")
            return 1
        if start_blocks[name] != blocks[name]:
            blocks[name] = start_blocks[name]
            held += 1
    if not clock_nets:
        print("HOLD FAIL no clock net in the routed DEF")
        return 1

    with open(args.out, "w") as out:
        out.writelines(routed_lines[:first + 1])
        for name in order:
            out.writelines(blocks[name])
        out.writelines(routed_lines[last:])
    print(f"HOLD {held} of {clock_nets} clock nets had been routed again; revision A's wires put back")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys


def read_nets(path):
    with open(path) as def_file:
        lines = def_file.read().splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        sys.exit(f"splice: {path} has no NETS section")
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
            sys.exit(f"splice: {path}: a line before the first net: {line.strip()}")
        blocks[name].append(line)
    return lines, start, end, order, blocks


def read_record(path):
    record = {}
    with open(path) as listing:
        for line in listing:
            words = line.split(maxsplit=1)
            if words:
                record[words[0]] = words[1].strip()
    return record


# A net's pins in any order, since a session that resizes a cell on the net writes them
# in another order.
def connections(block):
    return sorted(re.findall(r"\(\s*\S+\s+\S+\s*\)", "".join(block).split("+")[0]))


def wiring(block):
    text = "".join(block)
    return connections(block), text[text.index("+"):] if "+" in text else ""


def is_clock(block):
    return "+ USE CLOCK" in "".join(block)


# A branch: the net's wires as they stand, and the routing session's wires from the driver to
# the new load beside them.
def merge_branch(patched, routed):
    text = "".join(patched).rstrip()
    wiring = "".join(routed)
    start = wiring.find("+ ROUTED")
    if not text.endswith(";") or start < 0:
        return None
    extra = re.sub(r" \+ NONDEFAULTRULE \S+", "", wiring[start:]).rstrip().rstrip(";").rstrip()
    return [text[:-1].rstrip() + "\n      " + extra.replace("+ ROUTED", "NEW", 1) + " ;\n"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the routed DEF that the ECO started from")
    parser.add_argument("--patched", required=True, help="DEF after the edits of this round")
    parser.add_argument("--routes", required=True, help="DEF of the routing session")
    parser.add_argument("--record", required=True, help="the nets that the ECO routes, with their reasons")
    parser.add_argument("--routed", required=True, help="the nets that this round routed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-nets", action="store_true",
                        help="the ECO adds registers, so clock nets on the record may be routed")
    args = parser.parse_args()

    record = read_record(args.record)
    routed_now = read_record(args.routed)

    _, _, _, _, start_blocks = read_nets(args.start)
    lines, first, last, order, blocks = read_nets(args.patched)
    _, _, _, _, routed_blocks = read_nets(args.routes)

    # The nets of this round take the routing session's wires, the other nets of the record
    # keep those of an earlier round.
    failures = []
    branches = 0
    for name in routed_now:
        if name not in record:
            failures.append(f"net {name} was routed but is not on the record")
        elif name not in blocks:
            failures.append(f"net {name} of the record is not in the patched DEF")
        elif name not in routed_blocks or "+ ROUTED" not in "".join(routed_blocks[name]):
            failures.append(f"net {name} has no route in the routing session's DEF")
        elif record[name] == "clock branch":
            if name not in start_blocks or wiring(blocks[name])[1] != wiring(start_blocks[name])[1]:
                failures.append(f"branch net {name} has other wires than in the start")
            elif not set(connections(routed_blocks[name])) <= set(connections(blocks[name])):
                failures.append(f"branch net {name} has pins in the routing session that it lacks")
            else:
                merged = merge_branch(blocks[name], routed_blocks[name])
                if merged is None:
                    failures.append(f"branch net {name} cannot be merged")
                else:
                    blocks[name] = merged
                    branches += 1
        elif connections(routed_blocks[name]) != connections(blocks[name]):
            failures.append(f"net {name} has other pins in the routing session's DEF")
        else:
            blocks[name] = [re.sub(r" \+ NONDEFAULTRULE \S+", "", line) for line in routed_blocks[name]]
    for name in record:
        if name not in blocks:
            failures.append(f"net {name} of the record is not in the patched DEF")
        elif "+ ROUTED" not in "".join(blocks[name]):
            failures.append(f"net {name} of the record has no route")

    # Every net off the record must keep the start's wires exactly.
    held = 0
    clock_nets = 0
    for name in order:
        if name in record:
            continue
        if name not in start_blocks:
            failures.append(f"net {name} is not in the start and not on the record")
        elif wiring(blocks[name]) != wiring(start_blocks[name]):
            failures.append(f"net {name} is off the record but its wires or pins differ from the start")
        else:
            held += 1
            clock_nets += is_clock(blocks[name])
    removed = sorted(set(start_blocks) - set(blocks))
    routed_clocks = [name for name in record if name in blocks and is_clock(blocks[name])]
    if routed_clocks and not args.clock_nets:
        failures.append(f"clock net {routed_clocks[0]} is on the record")

    for failure in failures[:20]:
        print(f"SPLICE FAIL {failure}")
    if failures:
        print(f"SPLICE FAIL {len(failures)} faults")
        return 1

    with open(args.out, "w") as out:
        out.writelines(lines[:first + 1])
        for name in order:
            out.writelines(blocks[name])
        out.writelines(lines[last:])
    reasons = {}
    for reason in record.values():
        reasons[reason] = reasons.get(reason, 0) + 1
    counted = ", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items()))
    print(f"SPLICE {len(routed_now)} nets routed now ({branches} as branches), {len(record)} on the record ({counted}, {len(routed_clocks)} "
          f"clock nets), {held} held as in the start ({clock_nets} clock nets), {len(removed)} of its nets gone")
    return 0


if __name__ == "__main__":
    sys.exit(main())

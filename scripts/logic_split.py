#!/usr/bin/env python3
"""Split the "logic and flops" class of a flat netlist by unit into flops, hold logic and the rest.

Hold logic is the part of a flop's D cone that exists only to feed its own Q back: a cell
within LEVELS levels of logic of the D pin that drives nothing but that cone, and that has
the flop's Q among its inputs, directly, through buffers and inverters, or through another
such cell. Buffers inserted by the flow cost no level and keep their own class. A flop whose D cone holds such a
cell keeps its value through logic, so it is counted as held. Every other cell of the class
is given to the unit of the first register it reaches, going forward. The unit of a register
is the first level of its hierarchical name, and for u_dsp and u_clusterer the second too.

    logic_split.py --lef CELLS.lef --liberty CELLS.lib NETLIST.v [--banks N]

With --banks the N register groups (name without bit index) with the most held flops are
listed as well. A master without a SIZE, a cell whose pins are not in the Liberty file, or a
statement that is not understood stops the run.
"""
import argparse
import re
import sys
from collections import defaultdict, deque

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_classes import CLASSES, LEFT_OUT, SYNTH_BUFFER, lef_sizes  # noqa: E402

LEVELS = 3
FLOP = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)


def liberty_outputs(path):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                (outputs if match.group(1) == "output" else inputs)[cell].add(pin)
    return outputs, inputs


def instances(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        match = STATEMENT.match(statement + ";")
        if not match:
            raise SystemExit(f"statement not understood: {statement[:120]}")
        master, name, pins = match.groups()
        yield master, name.lstrip("\\"), {p: n.lstrip("\\") for p, n in CONNECTION.findall(pins)}


def cell_class(name, master):
    for label, pattern in CLASSES:
        if pattern is not None and pattern.match(name):
            return label
    return "synthesized buffers, inverters" if SYNTH_BUFFER.match(master) else "logic and flops"


def unit_of(register):
    parts = register.split(".")
    if len(parts) == 1:
        return "top"
    if parts[0] in ("u_dsp", "u_clusterer") and len(parts) > 2:
        return parts[0] + "." + re.sub(r"\[\d+\]", "", parts[1])
    return parts[0]


def group_of(register):
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$_.*$", "", register))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--banks", type=int, default=0)
    parser.add_argument("netlist")
    args = parser.parse_args()
    sizes = lef_sizes(args.lef)
    outputs, inputs = liberty_outputs(args.liberty)

    cells = {}
    driver = {}
    loads = defaultdict(list)
    for master, name, pins in instances(args.netlist):
        if LEFT_OUT.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"{name}: master {master} has no SIZE in the LEF files given")
        if master not in outputs and master not in inputs:
            raise SystemExit(f"{name}: master {master} has no pins in the Liberty file")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs[master]:
                driver[net] = name
            elif pin in inputs[master]:
                loads[net].append((name, pin))
            else:
                raise SystemExit(f"{name}: pin {pin} of {master} not in the Liberty file")

    logic = {n for n, (m, _) in cells.items() if cell_class(n, m) == "logic and flops"}
    flops = {n for n in logic if FLOP.match(cells[n][0])}

    def output_nets(name):
        master, pins = cells[name]
        return [pins[p] for p in outputs[master] if pins.get(p)]

    def input_nets(name):
        master, pins = cells[name]
        return [pins[p] for p in inputs[master] if pins.get(p)]

    hold = {}
    held = set()
    for flop in flops:
        pins = cells[flop][1]
        q_net = pins.get("Q")
        d_net = pins.get("D")
        if not q_net or not d_net:
            continue
        q_nets = {q_net}
        frontier = [q_net]
        while frontier:
            for load, _ in loads[frontier.pop()]:
                if load in cells and BUFFER.match(cells[load][0]):
                    for net in output_nets(load):
                        if net not in q_nets:
                            q_nets.add(net)
                            frontier.append(net)
        cone = {}
        frontier = [(d_net, 1)]
        while frontier:
            net, level = frontier.pop()
            cell = driver.get(net)
            if cell is None or cell in cone or cell in flops or level > LEVELS:
                continue
            if cells[cell][0].startswith("RM_") or net in q_nets:
                continue
            cone[cell] = level
            step = 0 if cell not in logic else 1
            for net_in in input_nets(cell):
                frontier.append((net_in, level + step))
        exclusive = set()
        changed = True
        while changed:
            changed = False
            for cell in cone:
                if cell in exclusive:
                    continue
                ok = True
                for net in output_nets(cell):
                    for load, pin in loads[net]:
                        if not ((load == flop and pin == "D") or load in exclusive):
                            ok = False
                if ok:
                    exclusive.add(cell)
                    changed = True
        feeds_back = set()
        changed = True
        while changed:
            changed = False
            for cell in exclusive - feeds_back:
                for net in input_nets(cell):
                    if net in q_nets or driver.get(net) in feeds_back:
                        feeds_back.add(cell)
                        changed = True
                        break
        feeds_back &= logic
        if feeds_back:
            held.add(flop)
            for cell in feeds_back:
                hold[cell] = flop

    unit = {}
    for flop in flops:
        unit[flop] = unit_of(flop)
    for cell, flop in hold.items():
        unit[cell] = unit[flop]
    for cell in logic:
        if cell in unit:
            continue
        seen = {cell}
        queue = deque([cell])
        found = None
        while queue and found is None:
            current = queue.popleft()
            for net in output_nets(current):
                for load, _ in loads[net]:
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in flops:
                        found = unit[load]
                        break
                    if load in cells and not FLOP.match(cells[load][0]) and not cells[load][0].startswith("RM_"):
                        queue.append(load)
                if found:
                    break
        unit[cell] = found or "top"

    table = defaultdict(lambda: [0.0, 0, 0.0, 0, 0.0, 0, 0])
    for cell in logic:
        row = table[unit[cell]]
        area = sizes[cells[cell][0]]
        if cell in flops:
            row[0] += area
            row[1] += 1
            if cell in held:
                row[6] += 1
        elif cell in hold:
            row[2] += area
            row[3] += 1
        else:
            row[4] += area
            row[5] += 1

    print(f"{'unit':26s} {'flops um2':>11s} {'flops':>7s} {'held':>7s} {'hold um2':>10s} {'hold cells':>10s} {'rest um2':>11s} {'rest cells':>10s}")
    total = [0.0, 0, 0.0, 0, 0.0, 0, 0]
    for name in sorted(table, key=lambda n: -sum(table[n][0:6:2])):
        row = table[name]
        total = [a + b for a, b in zip(total, row)]
        print(f"{name:26s} {row[0]:11,.0f} {row[1]:7,d} {row[6]:7,d} {row[2]:10,.0f} {row[3]:10,d} {row[4]:11,.0f} {row[5]:10,d}")
    print(f"{'total':26s} {total[0]:11,.0f} {total[1]:7,d} {total[6]:7,d} {total[2]:10,.0f} {total[3]:10,d} {total[4]:11,.0f} {total[5]:10,d}")
    print(f"logic and flops: {total[0] + total[2] + total[4]:,.0f} um2")

    if args.banks:
        banks = defaultdict(lambda: [0, 0, 0.0])
        for flop in flops:
            banks[group_of(flop)][0] += 1
            if flop in held:
                banks[group_of(flop)][1] += 1
        for cell, flop in hold.items():
            banks[group_of(flop)][2] += sizes[cells[cell][0]]
        print()
        print(f"{'register group':60s} {'flops':>6s} {'held':>6s} {'hold um2':>9s}")
        for name in sorted(banks, key=lambda n: -banks[n][2])[:args.banks]:
            flops_in, held_in, area = banks[name]
            print(f"{name:60s} {flops_in:6d} {held_in:6d} {area:9,.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

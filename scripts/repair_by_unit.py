#!/usr/bin/env python3
"""Standard-cell area of a placed or routed DEF by class and unit.

The classes are those of cell_classes.py and the units those of logic_split.py. A synthesized
cell with a hierarchical name (flop, clock gate, synchronizer) and an SRAM take the unit of
their name. Other synthesized cells and the logic rebuilt by repair take the unit of the first
such cell that they reach going forward through the nets, or else going back. A cell that the
flow inserts takes the unit of the synthesized cell that drives it, back through other inserted
cells, or else the unit of the synthesized cells that it drives when they all lie in one. Tree
cells (clock, scan enable, reset) look at the cells they drive first. The rest count as top.

    repair_by_unit.py --lef CELLS.lef [--lef MACRO.lef ...] [--longest N] DESIGN.def

With --longest the N longest routed nets driven by setup repair buffers are listed as well. A
master without a SIZE or without pins in the LEF files, a pin or instance that they do not
know, or a statement of the DEF that is not understood stops the run.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict, deque

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_classes import CLASSES, LEFT_OUT, lef_sizes  # noqa: E402
from logic_split import FLOP, cell_class, unit_of  # noqa: E402

SETUP_REPAIR = "setup repair buffers (rebuffer)"
SYNTHESIZED = {"logic and flops", "synthesized buffers, inverters", "logic rebuilt by repair"}
TREES = {"clock tree", "scan enable and reset trees"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(\s.*)?;$")
NET_HEAD = re.compile(r"^-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)(\s+\+.*)?;$")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def lef_pins(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = None
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].rstrip(";")
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return pins


def statements(handle, section):
    text = ""
    for line in handle:
        if line.startswith(f"END {section}"):
            if text.strip():
                raise SystemExit(f"{section}: statement not closed: {text.strip()[:120]}")
            return
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""
    raise SystemExit(f"DEF: no END {section}")


def route_length(text):
    # Wires are the steps between the points of one ROUTED or NEW path; vias and patches add none.
    length = 0
    for path in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
        last = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", re.sub(r"RECT\s*\([^)]*\)", "", path)):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return length


def read_def(path, sizes, pins, route_driver):
    units = None
    cells = {}
    nets = []
    lengths = {}
    declared = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                declared["COMPONENTS"] = int(words[1])
                for text in statements(handle, "COMPONENTS"):
                    match = COMPONENT.match(text)
                    if not match:
                        raise SystemExit(f"COMPONENTS: statement not understood: {text[:120]}")
                    cells[match.group(1).replace("\\", "")] = match.group(2)
                if len(cells) != declared["COMPONENTS"]:
                    raise SystemExit(f"COMPONENTS: {len(cells)} read, {declared['COMPONENTS']} declared")
                for inst, master in cells.items():
                    if not LEFT_OUT.match(master) and master not in sizes:
                        raise SystemExit(f"{inst}: master {master} has no SIZE in the LEF files given")
            elif words[0] == "NETS":
                declared["NETS"] = int(words[1])
                for text in statements(handle, "NETS"):
                    match = NET_HEAD.match(text)
                    if not match:
                        raise SystemExit(f"NETS: statement not understood: {text[:120]}")
                    name = match.group(1).replace("\\", "")
                    connections = []
                    for inst, pin in NET_PIN.findall(match.group(2)):
                        inst = inst.replace("\\", "")
                        if inst == "PIN":
                            connections.append((None, pin, "PORT"))
                            continue
                        if inst not in cells:
                            raise SystemExit(f"net {name}: instance {inst} is not a component")
                        master = cells[inst]
                        if master not in pins:
                            raise SystemExit(f"{inst}: master {master} has no pins in the LEF files given")
                        pin = pin.replace("\\", "")
                        if pin not in pins[master]:
                            raise SystemExit(f"{inst}: pin {pin} of {master} not in the LEF files given")
                        if pins[master][pin] is None:
                            raise SystemExit(f"{inst}: pin {pin} of {master} has no DIRECTION in the LEF files given")
                        connections.append((inst, pin, pins[master][pin]))
                    nets.append((name, connections))
                    drivers = [inst for inst, _, direction in connections if direction == "OUTPUT"]
                    if drivers and route_driver(drivers[0]):
                        lengths[name] = route_length(match.group(3) or "")
                if len(nets) != declared["NETS"]:
                    raise SystemExit(f"NETS: {len(nets)} read, {declared['NETS']} declared")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise SystemExit(f"{path}: no {section} section")
    if units is None:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS")
    return cells, nets, {name: length / units for name, length in lengths.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--longest", type=int, default=0)
    parser.add_argument("def_file")
    args = parser.parse_args()
    sizes = lef_sizes(args.lef)
    pins = lef_pins(args.lef)
    if not sizes:
        raise SystemExit("no MACRO with a SIZE in the LEF files given")

    repair = dict(CLASSES)[SETUP_REPAIR]
    cells, nets, lengths = read_def(args.def_file, sizes, pins, lambda inst: bool(args.longest) and bool(repair.match(inst)))

    # CLASSES
    label = {}
    for inst, master in cells.items():
        label[inst] = None if LEFT_OUT.match(master) else cell_class(inst, master)

    # CONNECTIVITY
    driver = {}
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    loads = defaultdict(list)
    for name, connections in nets:
        for inst, _, direction in connections:
            if inst is None:
                continue
            if direction == "OUTPUT":
                driver.setdefault(name, inst)
                outputs[inst].append(name)
            elif direction == "INPUT":
                inputs[inst].append(name)
                loads[name].append(inst)

    # NAMED CELLS
    # Clock gate and SRAM wrappers hold no flop, so they count under the unit above them.
    with_flops = {unit_of(inst) for inst, master in cells.items() if FLOP.match(master) and "." in inst}
    anchor = {}
    for inst, master in cells.items():
        if master.startswith("RM_") or (label[inst] in SYNTHESIZED and "." in inst):
            name = unit_of(inst)
            anchor[inst] = name if name in with_flops else name.split(".")[0]

    def forward(inst):
        return [load for net in outputs[inst] for load in loads[net]]

    def backward(inst):
        return [driver[net] for net in inputs[inst] if net in driver]

    def nearest(start, step):
        seen = {start}
        queue = deque([start])
        while queue:
            for neighbour in step(queue.popleft()):
                if neighbour in seen:
                    continue
                seen.add(neighbour)
                if neighbour in anchor:
                    return anchor[neighbour]
                if label.get(neighbour) is not None:
                    queue.append(neighbour)
        return None

    # SYNTHESIZED CELLS
    unit = dict(anchor)
    for inst in cells:
        if label[inst] in SYNTHESIZED and inst not in unit:
            unit[inst] = nearest(inst, forward) or nearest(inst, backward) or "top"

    # INSERTED CELLS
    def driving_unit(inst):
        seen = {inst}
        current = inst
        while True:
            sources = [cell for cell in backward(current) if cell not in seen]
            if not sources:
                return None
            current = sources[0]
            seen.add(current)
            if label[current] in SYNTHESIZED or current in anchor:
                return unit[current]

    def sink_unit(inst):
        reached = set()
        seen = {inst}
        queue = deque([inst])
        while queue and len(reached) < 2:
            for load in forward(queue.popleft()):
                if load in seen:
                    continue
                seen.add(load)
                if label[load] in SYNTHESIZED or load in anchor:
                    reached.add(unit[load])
                elif label[load] is not None:
                    queue.append(load)
        return reached.pop() if len(reached) == 1 else None

    for inst in cells:
        if label[inst] is None or label[inst] in SYNTHESIZED:
            continue
        if label[inst] in TREES:
            unit[inst] = sink_unit(inst) or driving_unit(inst) or "top"
        else:
            unit[inst] = driving_unit(inst) or sink_unit(inst) or "top"

    # TABLES
    area = defaultdict(lambda: defaultdict(float))
    count = defaultdict(Counter)
    for inst, master in cells.items():
        if label[inst] is None:
            continue
        area[label[inst]][unit[inst]] += sizes[master]
        count[label[inst]][unit[inst]] += 1
    for name, _ in CLASSES:
        if not count[name]:
            continue
        print(f"{name}: {sum(area[name].values()):,.0f} um2, {sum(count[name].values()):,d} cells")
        for unit_name in sorted(area[name], key=lambda key: -area[name][key]):
            print(f"    {unit_name:30s} {area[name][unit_name]:12,.0f} um2 {count[name][unit_name]:8,d} cells")
    total = sum(sum(row.values()) for row in area.values())
    print(f"total {total:,.0f} um2, {sum(sum(row.values()) for row in count.values()):,d} cells")

    if args.longest:
        print()
        if not any(lengths.values()):
            print("no routes in the DEF: nets of setup repair buffers have no length")
            return 0
        print(f"{'net driven by a setup repair buffer':60s} {'um':>9s} {'loads':>6s}  unit")
        fanout = {name: len(loads[name]) for name in lengths}
        for name in sorted(lengths, key=lambda key: -lengths[key])[:args.longest]:
            print(f"{name:60s} {lengths[name]:9,.1f} {fanout[name]:6d}  {unit[driver[name]]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

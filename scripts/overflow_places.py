#!/usr/bin/env python3
import argparse
import collections
import glob
import math
import os
import re
import sys
import tempfile

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
DIRECTION = {"Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H"}
ADJUSTMENT = {"Metal2": 0.35, "Metal3": 0.50, "Metal4": 0.85, "Metal5": 0.85}
SRAM_BLOCKED = ("Metal1", "Metal2", "Metal3", "Metal4")
CLEARANCE = 310  # half a 0.2 um wire plus 0.21 um spacing, DEF units

UNITS = (
    "u_clusterer.u_label_map",
    "u_clusterer.u_window",
    "u_clusterer.g_reader",
    "u_clusterer.u_cluster_table",
    "u_clusterer",
    "u_output_fifo",
    "u_dsp.u_normalizer",
    "u_dsp.u_snr_divide",
    "u_dsp.u_hit_extract",
    "u_dsp.u_boxcar",
    "u_dsp.u_prefix_sum",
    "u_dsp.u_ingress",
    "u_dsp",
    "u_register_file",
    "u_register_port",
)
BUFFER_NAME = re.compile(r"^(rebuffer|hold|fanout|tree_|load_slew|max_cap|input|output|clkbuf_|split|wire|ANTENNA_)")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|antenna)")
DRIVER_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
FANOUT_LIMIT = 64


class InputError(Exception):
    pass


def fail(path, number, line, what):
    raise InputError(f"{path}:{number}: {what}: {line.rstrip()[:160]!r}")


def unit_of(name):
    clean = name.replace("\\", "")
    for unit in UNITS:
        if clean == unit or clean.startswith(unit + ".") or clean.startswith(unit + "["):
            return unit
    return None


def bus_of(name):
    clean = name.replace("\\", "")
    clean = re.sub(r"\$.*$", "", clean)
    clean = re.sub(r"_reg(\[\d+\])?$", r"\1", clean)
    clean = re.sub(r"\[\d+\]$", "", clean)
    return clean


# CONGESTION REPORT

def read_congestion(path):
    kind_line = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
    srcs_line = re.compile(r"^\tsrcs:((?: net:\S+)*)\s*$")
    comment_line = re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
    bbox_line = re.compile(r"^\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")
    gcells = []
    entry = None
    expect = "kind"
    number = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if expect == "kind":
                match = kind_line.match(line)
                if not match:
                    fail(path, number, line, "expected a violation type")
                entry = {"direction": match.group(1)[0]}
                expect = "srcs"
            elif expect == "srcs":
                match = srcs_line.match(line)
                if not match:
                    fail(path, number, line, "expected the srcs line")
                entry["nets"] = [word[4:] for word in match.group(1).split()]
                expect = "comment"
            elif expect == "comment":
                match = comment_line.match(line)
                if not match:
                    fail(path, number, line, "expected the capacity comment")
                capacity, usage, overflow = (int(value) for value in match.groups())
                # The overflow is summed over the layers of one direction, so it can exceed usage
                # less capacity where one layer is over and another has room.
                if overflow <= 0 or overflow < usage - capacity:
                    fail(path, number, line, "overflow below usage less capacity")
                entry.update(capacity=capacity, usage=usage, overflow=overflow)
                expect = "bbox"
            else:
                match = bbox_line.match(line)
                if not match:
                    fail(path, number, line, "expected the bbox line")
                entry["box"] = tuple(round(float(value) * 1000) for value in match.groups()[:4])
                gcells.append(entry)
                expect = "kind"
    if expect != "kind":
        raise InputError(f"{path}:{number}: report ends inside an entry (truncated)")
    if not gcells:
        raise InputError(f"{path}: no overflowing gcell in the report")
    return gcells


# OVERFLOW REPORT

def read_overflow(path):
    known = (
        re.compile(r"^\[INFO GRT-0096\] Final congestion report:$"),
        re.compile(r"^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total Congestion$"),
        re.compile(r"^-+$"),
        re.compile(r"^\[INFO GRT-9011\] Tightest area .*$"),
        re.compile(r"^\[INFO GRT-0018\] Total wirelength: \d+ um$"),
        re.compile(r"^\s*$"),
    )
    row_line = re.compile(r"^(Metal\d|TopMetal\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)$")
    total_line = re.compile(r"^\[INFO GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks\.$")
    tables = []
    total = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if known[0].match(line):
                tables.append({})
                continue
            match = row_line.match(line)
            if match:
                if not tables:
                    fail(path, number, line, "layer row before the table's title")
                tables[-1][match.group(1)] = {
                    "resource": int(match.group(2)), "demand": int(match.group(3)),
                    "overflow": int(match.group(7))}
                continue
            match = total_line.match(line)
            if match:
                total = int(match.group(1))
                continue
            if not any(pattern.match(line) for pattern in known):
                fail(path, number, line, "line not understood")
    if not tables or "Total" not in tables[-1]:
        raise InputError(f"{path}: no complete congestion table")
    if total is None:
        raise InputError(f"{path}: no overflow total (GRT-9038)")
    table = tables[-1]
    if sum(row["overflow"] for name, row in table.items() if name != "Total") != table["Total"]["overflow"]:
        raise InputError(f"{path}: the layers' overflow does not add up to the table's total")
    return table, total


# ROUTE GUIDES

def read_guides(path, window):
    box_line = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    guides = collections.defaultdict(list)
    net = None
    expect = "name"
    number = 0
    nets = 0
    wx0, wy0, wx1, wy1 = window
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if expect == "name":
                if not line or " " in line or line in ("(", ")"):
                    fail(path, number, line, "expected a net name")
                net = line
                nets += 1
                expect = "open"
            elif expect == "open":
                if line != "(":
                    fail(path, number, line, "expected '('")
                expect = "box"
            elif line == ")":
                expect = "name"
            else:
                match = box_line.match(line)
                if not match:
                    fail(path, number, line, "expected a guide box")
                x0, y0, x1, y1 = (int(value) for value in match.groups()[:4])
                layer = match.group(5)
                if layer in LAYERS and x1 > wx0 and x0 < wx1 and y1 > wy0 and y0 < wy1:
                    guides[net].append((x0, y0, x1, y1, layer))
    if expect != "name":
        raise InputError(f"{path}:{number}: guide file ends inside a net (truncated)")
    if nets == 0:
        raise InputError(f"{path}: no net in the guide file")
    return guides


# ROUTED DEF

def via_shapes(line):
    # Metal extents of a generated via, per layer, from its cut array and enclosures.
    name = line.split()[1]
    cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", line)
    spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", line)
    enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", line)
    layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
    if not (cut and spacing and enclosure and layers and rowcol):
        return name, None
    cut_x, cut_y = int(cut.group(1)), int(cut.group(2))
    space_x, space_y = int(spacing.group(1)), int(spacing.group(2))
    rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
    array_x = cols * cut_x + (cols - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    values = [int(value) for value in enclosure.groups()]
    shapes = {}
    for layer, (ex, ey) in ((layers.group(1), values[0:2]), (layers.group(2), values[2:4])):
        shapes[layer] = (-(array_x // 2 + ex), -(array_y // 2 + ey), array_x // 2 + ex, array_y // 2 + ey)
    return name, shapes


def read_def(path, macro_sizes):
    sections = {"COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "PINS", "REGIONS", "GROUPS",
                "NONDEFAULTRULES", "PROPERTYDEFINITIONS"}
    header = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW|TRACKS|GCELLGRID) ")
    component_line = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    special_wire = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)(?: ;)?$")
    special_via = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) (\S+)(?: ;)?$")
    layout = {"components": {}, "macros": [], "nets": {}, "clock_nets": set(), "special": [],
              "tracks": {}, "gcell": {}, "vias": {}, "die": None}
    section = None
    net = None
    in_connections = False
    count = 0
    seen = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if section is None:
                if not stripped or stripped.startswith("#"):
                    continue
                words = stripped.split()
                if words[0] in sections and len(words) >= 2:
                    section = words[0]
                    seen.add(section)
                    continue
                if stripped == "END DESIGN":
                    seen.add("END")
                    continue
                if not header.match(stripped):
                    fail(path, number, line, "DEF statement not understood")
                if words[0] == "DIEAREA":
                    layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", stripped))
                elif words[0] == "TRACKS":
                    match = re.match(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;$", stripped)
                    if not match:
                        fail(path, number, line, "TRACKS statement not understood")
                    layout["tracks"][(match.group(5), match.group(1))] = tuple(int(value) for value in match.groups()[1:4])
                elif words[0] == "GCELLGRID":
                    match = re.match(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;$", stripped)
                    if not match:
                        fail(path, number, line, "GCELLGRID statement not understood")
                    layout["gcell"][match.group(1)] = tuple(int(value) for value in match.groups()[1:4])
                continue

            if stripped == "END " + section:
                section = None
                net = None
                continue

            if section == "COMPONENTS":
                match = component_line.match(line)
                if not match:
                    fail(path, number, line, "component not understood")
                name, master = match.group(1), match.group(2)
                layout["components"][name] = master
                if master in macro_sizes:
                    width, height = macro_sizes[master]
                    if match.group(6) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(4)), int(match.group(5))
                    layout["macros"].append((name, master, (x, y, x + width, y + height)))
                elif master.startswith("RM_IHPSG13"):
                    raise InputError(f"{path}:{number}: no LEF size for the SRAM master {master}")
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    layout["nets"][net] = []
                    count += 1
                    in_connections = True
                elif net is None:
                    fail(path, number, line, "net statement not understood")
                elif not stripped.startswith(("(", "+", "NEW")):
                    fail(path, number, line, "net statement not understood")
                if in_connections:
                    head = stripped.split("+", 1)[0] if stripped.startswith(("-", "(")) else ""
                    layout["nets"][net].extend(connection.findall(head))
                    if "+" in stripped or stripped.endswith(";") or stripped.startswith(("+", "NEW")):
                        in_connections = False
                if "+ USE CLOCK" in stripped:
                    layout["clock_nets"].add(net)
                if stripped.endswith(";"):
                    net = None
            elif section == "SPECIALNETS":
                if stripped.startswith(("- ", "(")) or stripped in (";", "+ USE POWER", "+ USE GROUND") \
                        or re.match(r"^(\( \S+ \S+ \) )*\+ USE (POWER|GROUND)( ;)?$", stripped):
                    continue
                match = special_wire.match(line)
                if match:
                    layer, width = match.group(1), int(match.group(2))
                    x0, y0 = int(match.group(4)), int(match.group(5))
                    x1 = x0 if match.group(6) == "*" else int(match.group(6))
                    y1 = y0 if match.group(7) == "*" else int(match.group(7))
                    half = width // 2
                    layout["special"].append((layer, min(x0, x1) - half, min(y0, y1) - half,
                                              max(x0, x1) + half, max(y0, y1) + half))
                    continue
                match = special_via.match(line)
                if match:
                    via = match.group(6)
                    if via not in layout["vias"]:
                        fail(path, number, line, "via not defined in the VIAS section")
                    x, y = int(match.group(4)), int(match.group(5))
                    for layer, (vx0, vy0, vx1, vy1) in layout["vias"][via].items():
                        layout["special"].append((layer, x + vx0, y + vy0, x + vx1, y + vy1))
                    continue
                fail(path, number, line, "special net statement not understood")
            elif section == "BLOCKAGES":
                if not re.match(r"^- (PLACEMENT|LAYER)\b.*;$", stripped):
                    fail(path, number, line, "blockage not understood")
            elif section == "VIAS":
                if stripped.startswith("- "):
                    name, shapes = via_shapes(stripped)
                    if shapes is None:
                        fail(path, number, line, "via definition not understood")
                    layout["vias"][name] = shapes
                else:
                    fail(path, number, line, "via definition not understood")
    for needed in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "END"):
        if needed not in seen:
            raise InputError(f"{path}: no {needed} section (truncated DEF?)")
    if section is not None:
        raise InputError(f"{path}: file ends inside {section}")
    for layer in LAYERS:
        axis = "X" if DIRECTION[layer] == "V" else "Y"
        if (layer, axis) not in layout["tracks"]:
            raise InputError(f"{path}: no TRACKS {axis} for {layer}")
    if set(layout["gcell"]) != {"X", "Y"}:
        raise InputError(f"{path}: no GCELLGRID")
    if not layout["macros"]:
        raise InputError(f"{path}: no SRAM macro among the components")
    if count == 0:
        raise InputError(f"{path}: no net")
    return layout


def read_macro_sizes(lef_dir):
    sizes = {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise InputError(f"{lef_dir}: no LEF file")
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    if not sizes:
        raise InputError(f"{lef_dir}: no SIZE in the LEF files")
    return sizes


# PLACES

def gcell_index(box, grid):
    step = grid["X"][2]
    return ((box[0] - grid["X"][0]) // step, (box[1] - grid["Y"][0]) // step)


def cluster(gcells, grid, gap):
    index = {}
    for number, cell in enumerate(gcells):
        index.setdefault(gcell_index(cell["box"], grid), []).append(number)
    parent = {key: key for key in index}

    def root(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    reach = gap + 1
    for (i, j) in index:
        for di in range(-reach, reach + 1):
            for dj in range(-reach, reach + 1):
                other = (i + di, j + dj)
                if other in index:
                    a, b = root((i, j)), root(other)
                    if a != b:
                        parent[a] = b
    groups = collections.defaultdict(list)
    for key, members in index.items():
        groups[root(key)].extend(members)
    return list(groups.values())


def summarize(name, members, gcells):
    boxes = [gcells[m]["box"] for m in members]
    place = {
        "name": name,
        "members": members,
        "box": (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)),
        "gcells": len({b for b in boxes}),
    }
    for direction in "HV":
        chosen = [gcells[m] for m in members if gcells[m]["direction"] == direction]
        place[direction] = {
            "count": len(chosen),
            "overflow": sum(c["overflow"] for c in chosen),
            "capacity": sum(c["capacity"] for c in chosen),
            "usage": sum(c["usage"] for c in chosen),
        }
    return place


# CAPACITY AND DEMAND

def track_positions(layout, layer, low, high):
    axis = "X" if DIRECTION[layer] == "V" else "Y"
    start, count, step = layout["tracks"][(layer, axis)]
    first = max(0, -(-(low - start) // step))
    last = min(count - 1, (high - 1 - start) // step)
    return [start + k * step for k in range(first, last + 1)]


def blocked_tracks(tracks, along, obstacles, vertical):
    # A track that an obstacle touches anywhere in the gcell, with clearance, is lost for the
    # whole gcell. The router's capacities in the report follow this rule more closely than a
    # count of the blocked length.
    low, high = along
    lost = 0
    for track in tracks:
        for x0, y0, x1, y1 in obstacles:
            across0, across1, run0, run1 = (x0, x1, y0, y1) if vertical else (y0, y1, x0, x1)
            if across0 - CLEARANCE < track < across1 + CLEARANCE and min(high, run1) > max(low, run0):
                lost += 1
                break
    return lost


def edge_capacity(layout, obstacles, layer, gcell_box):
    x0, y0, x1, y1 = gcell_box
    vertical = DIRECTION[layer] == "V"
    if vertical:
        tracks = track_positions(layout, layer, x0, x1)
        along = (y0, y1)
    else:
        tracks = track_positions(layout, layer, y0, y1)
        along = (x0, x1)
    near = obstacles.get((layer, gcell_box), ())
    sram = blocked_tracks(tracks, along, [o[:4] for o in near if o[4] == "sram"], vertical)
    lost = blocked_tracks(tracks, along, [o[:4] for o in near], vertical)
    return {"tracks": len(tracks), "sram": sram, "grid": lost - sram,
            "capacity": math.floor((len(tracks) - lost) * ADJUSTMENT[layer] + 1e-9),
            "full": math.floor(len(tracks) * ADJUSTMENT[layer] + 1e-9)}


def gcells_under(box, grid, wanted, margin=0):
    step = grid["X"][2]
    origin_x, origin_y = grid["X"][0], grid["Y"][0]
    i0 = (box[0] - margin - origin_x) // step
    i1 = (box[2] + margin - 1 - origin_x) // step
    j0 = (box[1] - margin - origin_y) // step
    j1 = (box[3] + margin - 1 - origin_y) // step
    if (i1 - i0 + 1) * (j1 - j0 + 1) > len(wanted):
        return [key for key in wanted if i0 <= key[0] <= i1 and j0 <= key[1] <= j1]
    return [(i, j) for i in range(i0, i1 + 1) for j in range(j0, j1 + 1) if (i, j) in wanted]


def build_obstacles(layout, wanted):
    # Obstacles bucketed by the gcell boxes in wanted (index to box).
    grid = layout["gcell"]
    obstacles = collections.defaultdict(list)
    shapes = [(layer, x0, y0, x1, y1, "sram") for name, master, (x0, y0, x1, y1) in layout["macros"]
              for layer in SRAM_BLOCKED if layer in LAYERS]
    shapes += [(layer, x0, y0, x1, y1, "grid") for layer, x0, y0, x1, y1 in layout["special"] if layer in LAYERS]
    for layer, x0, y0, x1, y1, kind in shapes:
        for key in gcells_under((x0, y0, x1, y1), grid, wanted, CLEARANCE):
            obstacles[(layer, wanted[key])].append((x0, y0, x1, y1, kind))
    return obstacles


def index_guides(guides, layout, wanted):
    grid = layout["gcell"]
    index = collections.defaultdict(list)
    for net, boxes in guides.items():
        for box in boxes:
            for key in gcells_under(box[:4], grid, wanted):
                index[wanted[key]].append((net, box))
    return index


def edge_demand(guide_index, layer, gcell_box):
    # Guide boxes on the layer that run from this gcell into the next one east (H) or north (V).
    x0, y0, x1, y1 = gcell_box
    crossing = set()
    local = set()
    for net, (bx0, by0, bx1, by1, blayer) in guide_index.get(gcell_box, ()):
        if blayer != layer:
            continue
        if DIRECTION[layer] == "H" and bx1 > x1:
            crossing.add(net)
        elif DIRECTION[layer] == "V" and by1 > y1:
            crossing.add(net)
        elif bx1 - bx0 <= x1 - x0 and by1 - by0 <= y1 - y0:
            local.add(net)
    return crossing, local


# UNITS AND BUSES

def assign_units(layout):
    components = layout["components"]
    macros = {name for name, master, box in layout["macros"]}
    cell_unit = {}
    for name in components:
        if name in macros:
            continue
        if BUFFER_NAME.match(name) or name.startswith("_") or name.startswith("remap"):
            continue
        unit = unit_of(name)
        if unit:
            cell_unit[name] = unit
    net_cells = {}
    cell_nets = collections.defaultdict(list)
    for net, pins in layout["nets"].items():
        if net in layout["clock_nets"]:
            continue
        cells = [inst for inst, pin in pins if inst != "PIN" and inst not in macros]
        if len(cells) > FANOUT_LIMIT:
            continue
        net_cells[net] = cells
        for inst in cells:
            cell_nets[inst].append(net)
    seeded = {net: unit_of(net) for net in net_cells if unit_of(net)}
    net_unit = dict(seeded)
    for _ in range(30):
        changed = False
        for net, cells in net_cells.items():
            if net in seeded:
                continue
            votes = collections.Counter(cell_unit[c] for c in cells if c in cell_unit)
            if votes:
                unit = votes.most_common(1)[0][0]
                if net_unit.get(net) != unit:
                    net_unit[net] = unit
                    changed = True
        for cell, nets in cell_nets.items():
            if cell in cell_unit and not (BUFFER_NAME.match(cell) or cell.startswith(("_", "remap"))):
                continue
            votes = collections.Counter(net_unit[n] for n in nets if n in net_unit)
            if votes:
                unit = votes.most_common(1)[0][0]
                if cell_unit.get(cell) != unit:
                    cell_unit[cell] = unit
                    changed = True
        if not changed:
            break
    return net_unit, cell_unit


def net_class(net, layout, net_unit):
    if net in layout["clock_nets"] or net.startswith("clknet_") or net == "clk":
        return "clock"
    if net.startswith("tie"):
        return "tie cells"
    pins = layout["nets"].get(net)
    if pins is None:
        return "(not in the DEF)"
    if net in net_unit:
        return net_unit[net]
    macros = {name: master for name, master, box in layout["macros"]}
    for inst, pin in pins:
        if inst in macros:
            return unit_of(inst) or "(SRAM)"
    if len([p for p in pins if p[0] != "PIN"]) > FANOUT_LIMIT:
        return "(high fanout)"
    return "(unassigned)"


def is_buffer(inst, layout):
    master = layout["components"].get(inst, "")
    return bool(BUFFER_NAME.match(inst)) or bool(BUFFER_MASTER.match(master))


def net_bus(net, layout, pin_nets, net_unit):
    # Named end points, through buffers: an SRAM pin bus first, then the registers' buses.
    macros = {name for name, master, box in layout["macros"]}
    seen = {net}
    frontier = [net]
    sram = collections.Counter()
    registers = collections.Counter()
    for _ in range(8):
        following = []
        for current in frontier:
            if unit_of(current) and not current.startswith("clknet"):
                registers[bus_of(current)] += 1
            pins = layout["nets"].get(current, ())
            if len(pins) > FANOUT_LIMIT:
                continue
            for inst, pin in pins:
                if inst == "PIN":
                    registers["port " + bus_of(pin)] += 1
                elif inst in macros:
                    owner = inst.replace("\\", "").replace(".u_macro", "")
                    sram[f"{owner} {bus_of(pin)}"] += 1
                elif is_buffer(inst, layout):
                    for other in pin_nets.get(inst, ()):
                        if other not in seen:
                            seen.add(other)
                            following.append(other)
                elif unit_of(inst) and not inst.startswith("_"):
                    registers[bus_of(inst)] += 1
        frontier = following
        if sram or registers or not frontier:
            break
    if sram:
        return sram.most_common(1)[0][0]
    if registers:
        return registers.most_common(1)[0][0]
    return f"logic of {net_class(net, layout, net_unit)}"


def crossing_direction(boxes, place_box):
    x0, y0, x1, y1 = place_box
    east_west = 0
    north_south = 0
    for bx0, by0, bx1, by1, layer in boxes:
        if not (bx0 < x1 and bx1 > x0 and by0 < y1 and by1 > y0):
            continue
        if DIRECTION[layer] == "H":
            east_west += min(bx1, x1) - max(bx0, x0)
        else:
            north_south += min(by1, y1) - max(by0, y0)
    if east_west == 0 and north_south == 0:
        return "local"
    if east_west >= 2 * north_south:
        return "E-W"
    if north_south >= 2 * east_west:
        return "N-S"
    return "turns"


# REPORT

def layer_table(place, gcells, guide_index, layout, obstacles):
    # Each layer is summed over the gcells that overflow in its own direction.
    rows = {layer: {"gcells": 0, "tracks": 0, "sram": 0, "grid": 0, "capacity": 0, "full": 0,
                    "demand": 0, "local": 0, "short": 0, "over": 0} for layer in LAYERS}
    check = {direction: {"gcells": 0, "exact": 0, "capacity": 0, "report_capacity": 0,
                         "demand": 0, "report_usage": 0} for direction in "HV"}
    for member in place["members"]:
        cell = gcells[member]
        direction = cell["direction"]
        model_capacity = 0
        model_demand = 0
        for layer in LAYERS:
            if DIRECTION[layer] != direction:
                continue
            capacity = edge_capacity(layout, obstacles, layer, cell["box"])
            crossing, local = edge_demand(guide_index, layer, cell["box"])
            row = rows[layer]
            row["gcells"] += 1
            for key in ("tracks", "sram", "grid", "capacity", "full"):
                row[key] += capacity[key]
            row["demand"] += len(crossing)
            row["local"] += len(local)
            row["short"] += max(0, len(crossing) - capacity["capacity"])
            row["over"] += len(crossing) > capacity["capacity"]
            model_capacity += capacity["capacity"]
            model_demand += len(crossing)
        entry = check[direction]
        entry["gcells"] += 1
        entry["exact"] += model_capacity == cell["capacity"]
        entry["capacity"] += model_capacity
        entry["report_capacity"] += cell["capacity"]
        entry["demand"] += model_demand
        entry["report_usage"] += cell["usage"]
    return rows, check


def print_place(place, gcells, guides, guide_index, layout, obstacles, pin_nets, net_unit, top, out):
    x0, y0, x1, y1 = (value / 1000 for value in place["box"])
    out.write(f"\nPLACE {place['name']}  box ({x0:.1f}, {y0:.1f}) - ({x1:.1f}, {y1:.1f}) um, "
              f"{place['gcells']} overflowing gcells\n")
    for direction, label in (("H", "horizontal"), ("V", "vertical")):
        part = place[direction]
        if part["count"]:
            out.write(f"  {label:10s} {part['count']:4d} gcells, overflow {part['overflow']:4d} tracks, "
                      f"capacity {part['capacity']} against usage {part['usage']}\n")
        else:
            out.write(f"  {label:10s} none\n")

    rows, check = layer_table(place, gcells, guide_index, layout, obstacles)
    out.write("  layer   dir  gcells  tracks  SRAM  grid  capacity  demand  local  short  gcells-over\n")
    for layer in LAYERS:
        row = rows[layer]
        if not row["gcells"]:
            out.write(f"  {layer}  {DIRECTION[layer]}   no overflowing gcell in this direction\n")
            continue
        out.write(f"  {layer}  {DIRECTION[layer]}   {row['gcells']:6d}  {row['tracks']:6d}  {row['sram']:4d}  {row['grid']:4d}  "
                  f"{row['capacity']:8d}  {row['demand']:6d}  {row['local']:5d}  {row['short']:5d}  {row['over']:6d}\n")
    for direction in "HV":
        entry = check[direction]
        if entry["gcells"]:
            out.write(f"  model against the report ({direction}): capacity {entry['capacity']} against {entry['report_capacity']} "
                      f"(exact in {entry['exact']} of {entry['gcells']} gcells), demand {entry['demand']} against usage "
                      f"{entry['report_usage']}\n")
    used = [layer for layer in LAYERS if rows[layer]["gcells"]]
    worst = max(used, key=lambda layer: (rows[layer]["short"], rows[layer]["demand"] - rows[layer]["capacity"]))
    row = rows[worst]
    out.write(f"  short: {worst} ({'horizontal' if DIRECTION[worst] == 'H' else 'vertical'}), demand {row['demand']} "
              f"against capacity {row['capacity']} tracks over {row['gcells']} gcells, over in {row['over']}\n")

    nets = sorted({net for m in place["members"] for net in gcells[m]["nets"]})
    by_unit = collections.Counter()
    by_bus = collections.Counter()
    unit_direction = collections.defaultdict(collections.Counter)
    bus_direction = collections.defaultdict(collections.Counter)
    for net in nets:
        unit = net_class(net, layout, net_unit)
        bus = "clock" if unit == "clock" else net_bus(net, layout, pin_nets, net_unit)
        direction = crossing_direction(guides.get(net, ()), place["box"])
        by_unit[unit] += 1
        by_bus[bus] += 1
        unit_direction[unit][direction] += 1
        bus_direction[bus][direction] += 1
    out.write(f"  nets named in the report: {len(nets)}\n")
    out.write("  by unit:\n")
    for unit, number in by_unit.most_common(top):
        directions = ", ".join(f"{d} {n}" for d, n in unit_direction[unit].most_common())
        out.write(f"    {number:5d}  {unit:32s} {directions}\n")
    out.write("  by bus:\n")
    for bus, number in by_bus.most_common(top):
        directions = ", ".join(f"{d} {n}" for d, n in bus_direction[bus].most_common())
        out.write(f"    {number:5d}  {bus:48s} {directions}\n")


def parse_place(text):
    match = re.match(r"^([A-Za-z0-9_.-]+):(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+)$", text)
    if not match:
        raise argparse.ArgumentTypeError(f"place {text!r} is not NAME:x0,y0,x1,y1")
    x0, y0, x1, y1 = (round(float(value) * 1000) for value in match.groups()[1:])
    if x1 <= x0 or y1 <= y0:
        raise argparse.ArgumentTypeError(f"place {text!r} has no area")
    return match.group(1), (x0, y0, x1, y1)


def run(arguments, out):
    build = arguments.build
    congestion_path = os.path.join(build, "reports", "6_groute_congestion.rpt")
    overflow_path = os.path.join(build, "reports", "6_groute_overflow.rpt")
    guide_path = os.path.join(build, "6_route.guide")
    def_path = os.path.join(build, "6_route.def")
    for path in (congestion_path, overflow_path, guide_path, def_path):
        if not os.path.isfile(path):
            raise InputError(f"{path}: missing")

    gcells = read_congestion(congestion_path)
    table, total = read_overflow(overflow_path)
    listed = sum(cell["overflow"] for cell in gcells)
    if listed != total or table["Total"]["overflow"] != total:
        raise InputError(f"{congestion_path}: lists {listed} tracks of overflow, the overflow report "
                         f"{total} (table {table['Total']['overflow']}); one of them is cut short or stale")
    out.write(f"overflow {total} tracks in {len(gcells)} gcell entries; by layer: "
              + ", ".join(f"{name} {row['overflow']}" for name, row in table.items() if name != "Total") + "\n")

    if arguments.place:
        places = []
        for name, (x0, y0, x1, y1) in arguments.place:
            members = [n for n, cell in enumerate(gcells)
                       if x0 <= (cell["box"][0] + cell["box"][2]) / 2 < x1 and y0 <= (cell["box"][1] + cell["box"][3]) / 2 < y1]
            if not members:
                out.write(f"\nPLACE {name}: no overflowing gcell in ({x0/1000:.1f}, {y0/1000:.1f}) - "
                          f"({x1/1000:.1f}, {y1/1000:.1f}) um\n")
                continue
            places.append(summarize(name, members, gcells))
    else:
        places = []

    macro_sizes = read_macro_sizes(arguments.lef_dir)
    layout = read_def(def_path, macro_sizes)
    grid = layout["gcell"]

    if not arguments.place:
        groups = cluster(gcells, grid, arguments.gap)
        groups = [g for g in groups if sum(gcells[m]["overflow"] for m in g) >= arguments.min_overflow]
        groups.sort(key=lambda g: -sum(gcells[m]["overflow"] for m in g))
        places = [summarize(f"P{number + 1}", members, gcells) for number, members in enumerate(groups)]

    out.write("\nplaces (overflow H + V tracks):\n")
    for place in places:
        x0, y0, x1, y1 = (value / 1000 for value in place["box"])
        out.write(f"  {place['name']:8s} ({x0:7.1f}, {y0:7.1f}) - ({x1:7.1f}, {y1:7.1f}) um  {place['gcells']:4d} gcells  "
                  f"H {place['H']['overflow']:4d}  V {place['V']['overflow']:4d}\n")
    detailed = places[:arguments.detail] if not arguments.place else places

    margin = 2 * grid["X"][2]
    window = (min(p["box"][0] for p in detailed) - margin, min(p["box"][1] for p in detailed) - margin,
              max(p["box"][2] for p in detailed) + margin, max(p["box"][3] for p in detailed) + margin) if detailed else (0, 0, 0, 0)
    guides = read_guides(guide_path, window)
    wanted = {}
    for place in detailed:
        for member in place["members"]:
            box = gcells[member]["box"]
            wanted[gcell_index(box, grid)] = box
    obstacles = build_obstacles(layout, wanted)
    guide_index = index_guides(guides, layout, wanted)
    net_unit, cell_unit = assign_units(layout)
    pin_nets = collections.defaultdict(list)
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            pin_nets[inst].append(net)

    for place in detailed:
        print_place(place, gcells, guides, guide_index, layout, obstacles, pin_nets, net_unit, arguments.top, out)
    out.write("\nCapacity is counted on the tracks that cross each gcell's east (H) or north (V) edge, less the SRAM\n"
              "footprints on Metal1 to Metal4 and the supply shapes and via stacks of the DEF's special nets, at the\n"
              "layer's adjustment. It leaves out cell pins and signal vias on Metal2, the router's own blockage rounding,\n"
              "wider clock wires and the placement of each wire on its edge.\n")


def selftest(arguments):
    # A report cut inside an entry, and one cut at an entry's end, must both be refused.
    source = os.path.join(arguments.build, "reports", "6_groute_congestion.rpt")
    if not os.path.isfile(source):
        raise InputError(f"{source}: missing")
    lines = open(source).read().splitlines(keepends=True)
    with tempfile.TemporaryDirectory() as folder:
        os.makedirs(os.path.join(folder, "reports"))
        for name in ("6_route.guide", "6_route.def"):
            os.symlink(os.path.join(os.path.abspath(arguments.build), name), os.path.join(folder, name))
        os.symlink(os.path.join(os.path.abspath(arguments.build), "reports", "6_groute_overflow.rpt"),
                   os.path.join(folder, "reports", "6_groute_overflow.rpt"))
        failures = 0
        for cut, label in ((len(lines) // 2 + 2, "inside an entry"), (len(lines) // 2, "at an entry's end")):
            with open(os.path.join(folder, "reports", "6_groute_congestion.rpt"), "w") as stream:
                stream.writelines(lines[:cut])
            case = argparse.Namespace(**vars(arguments))
            case.build = folder
            try:
                run(case, open(os.devnull, "w"))
            except InputError as error:
                print(f"selftest: report cut {label} refused: {error}")
                continue
            print(f"selftest: report cut {label} was accepted")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Places of global-routing overflow, by layer, unit and bus.")
    parser.add_argument("build", help="build folder with 6_route.def, 6_route.guide and reports/")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef"))
    parser.add_argument("--place", action="append", type=parse_place, help="NAME:x0,y0,x1,y1 in um")
    parser.add_argument("--gap", type=int, default=2, help="empty gcells allowed inside a place")
    parser.add_argument("--min-overflow", type=int, default=20, help="smallest place listed, tracks")
    parser.add_argument("--detail", type=int, default=8, help="places found that are analysed in full")
    parser.add_argument("--top", type=int, default=8, help="entries listed by unit and by bus")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            failures = selftest(arguments)
            print("selftest FAIL" if failures else "selftest PASS")
            return 1 if failures else 0
        run(arguments, sys.stdout)
    except InputError as error:
        print(f"overflow_places: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

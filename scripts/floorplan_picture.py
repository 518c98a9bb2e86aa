#!/usr/bin/env python3
import argparse
import re
import struct
import zlib
from collections import Counter, deque

PICTURE_WIDTH = 900
BORDER = 10
LEGEND_COLUMNS = 4
LEGEND_PITCH = 22
FANOUT_LIMIT = 32  # larger nets (clock, reset, scan enable) say nothing about a cell's unit

# UNITS
# Matched in order against the instance path, so each block comes before its parent.
UNITS = [
    ("INGRESS", r"u_dsp\.u_ingress\.", (188, 189, 34)),
    ("PREFIX SUM", r"u_dsp\.u_prefix_sum\.", (255, 187, 120)),
    ("BOXCAR", r"u_dsp\.u_boxcar\.", (255, 127, 14)),
    ("NORMALIZER", r"u_dsp\.u_normalizer\.", (214, 39, 40)),
    ("SNR DIVIDE", r"u_dsp\.u_snr_divide\.", (140, 86, 75)),
    ("HIT EXTRACT", r"u_dsp\.u_hit_extract\.", (240, 150, 200)),
    ("WINDOW", r"u_clusterer\.u_window\.", (31, 119, 180)),
    ("LABEL MAP", r"u_clusterer\.u_label_map\.", (120, 175, 235)),
    ("CLUSTER TABLE", r"u_clusterer\.u_cluster_table\.", (44, 160, 44)),
    ("CLUSTERER", r"u_clusterer\.", (148, 103, 189)),
    ("OUTPUT FIFO", r"u_output_fifo\.", (23, 190, 207)),
    ("REGISTERS", r"u_register_|u_\w+_reset_sync\.", (70, 70, 70)),
]

BACKGROUND = (255, 255, 255)
MARGIN_FILL = (232, 232, 228)
CORE_FILL = (250, 250, 247)
OUTLINE = (0, 0, 0)
UNASSIGNED = (200, 200, 200)
MACRO_FILL = (150, 150, 155)
MACRO_EDGE = (70, 70, 75)
SOFT_EDGE = (60, 90, 140)
HARD_EDGE = (30, 30, 30)
REGION_EDGE = (0, 0, 0)
CORE_EDGE = (110, 110, 110)
TEXT = (0, 0, 0)

# FONT
# Five by seven glyphs, one hex pair a row, bit 4 at the left.
GLYPHS = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e11111f111111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010",
    "G": "0e11101711110f", "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c",
    "K": "11121418141211", "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111",
    "O": "0e11111111110e", "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211",
    "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04",
    "W": "1111111515150a", "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
}


def read_lef_sizes(lef_paths):
    sizes = {}
    blocks = set()
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(name)
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, blocks


def rectangles(text, units):
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    numbers = [int(value) / units for point in points for value in point]
    return [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]


def read_def(path, sizes, blocks):
    design = {"macros": [], "cells": {}, "blockages": [], "regions": [], "nets": [], "rows": []}
    units = 1000.0
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = rectangles(line, units)[0]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x / units, y / units, (x + count * step) / units))
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "REGIONS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue

        if section == "COMPONENTS":
            match = component.match(line)
            if not match:
                continue
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            width, height = sizes.get(master, (0.0, 0.0))
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            if master in blocks:
                design["macros"].append((name, (x, y, x + width, y + height)))
            else:
                design["cells"][name] = (x, y, width)
            continue

        # Blockages, regions and nets can span lines, so they are read by statement.
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        if section == "BLOCKAGES" and "PLACEMENT" in statement:
            kind = "soft" if "SOFT" in statement or "PARTIAL" in statement else "hard"
            design["blockages"] += [(kind, box) for box in rectangles(statement, units)]
        elif section == "REGIONS":
            name = statement.split()[1]
            design["regions"] += [(name, box) for box in rectangles(statement, units)]
        elif section == "NETS":
            pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement)
            design["nets"].append([pin for pin in pins if pin != "PIN"])
        statement = ""
    return design


def core_of(rows):
    bottoms = sorted({row[1] for row in rows})
    height = min(upper - lower for lower, upper in zip(bottoms, bottoms[1:]))
    return (min(row[0] for row in rows), bottoms[0], max(row[2] for row in rows), bottoms[-1] + height), height


def short_name(instance):
    return re.sub(r"^u_", "", instance.split(".")[-2]).upper()


def assign_units(cells, nets):
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    unit = {}
    for name in cells:
        if name.startswith("u_"):
            unit[name] = next((index for index, pattern in enumerate(patterns) if pattern.match(name)), None)

    # Logic cells take the unit of the nearest named cell through the netlist, counted in
    # nets passed. The named cells are the flops, clock gates and synchronizers.
    nets_of = {}
    for net in nets:
        if len(net) <= FANOUT_LIMIT:
            for pin in net:
                nets_of.setdefault(pin, []).append(net)
    queue = deque(name for name, index in unit.items() if index is not None)
    while queue:
        name = queue.popleft()
        for net in nets_of.get(name, ()):
            for neighbour in net:
                if neighbour in cells and neighbour not in unit:
                    unit[neighbour] = unit[name]
                    queue.append(neighbour)
    return unit


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.palette = []
        self.pixels = bytearray(width * height)

    def index(self, rgb):
        if rgb not in self.palette:
            self.palette.append(rgb)
        return self.palette.index(rgb)

    def point(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = self.index(rgb)

    def fill(self, box, rgb):
        x0, y0, x1, y1 = max(box[0], 0), max(box[1], 0), min(box[2], self.width - 1), min(box[3], self.height - 1)
        span = bytes([self.index(rgb)]) * (x1 - x0 + 1)
        for y in range(y0, y1 + 1):
            self.pixels[y * self.width + x0:y * self.width + x1 + 1] = span

    def frame(self, box, rgb, thickness=1, dash=0):
        x0, y0, x1, y1 = box
        for step in range(thickness):
            for x in range(x0, x1 + 1):
                if not dash or (x // dash) % 2 == 0:
                    self.point(x, y0 + step, rgb)
                    self.point(x, y1 - step, rgb)
            for y in range(y0, y1 + 1):
                if not dash or (y // dash) % 2 == 0:
                    self.point(x0 + step, y, rgb)
                    self.point(x1 - step, y, rgb)

    def hatch(self, box, rgb, spacing, rising=True):
        x0, y0, x1, y1 = box
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if ((x + y) if rising else (x - y)) % spacing == 0:
                    self.point(x, y, rgb)

    def text(self, x, y, string, rgb, scale):
        for character in string:
            rows = bytes.fromhex(GLYPHS.get(character, "0" * 14))
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill((x + column * scale, y + row * scale,
                                   x + column * scale + scale - 1, y + row * scale + scale - 1), rgb)
            x += 6 * scale

    def write_png(self, path):
        raw = b"".join(b"\x00" + self.pixels[row * self.width:(row + 1) * self.width] for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)))
            out.write(chunk(b"PLTE", b"".join(bytes(rgb) for rgb in self.palette)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def text_width(string, scale):
    return (6 * len(string) - 1) * scale


def tint(rgb, share):
    return tuple(round(value + (255 - value) * share) for value in rgb)


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed DEF with the cells coloured by unit.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="a macro or cell LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_path, *read_lef_sizes(args.lef))
    if not design["macros"]:
        raise SystemExit(f"floorplan picture: no macro of the LEF files is placed in {args.def_path}")

    # LEGEND ENTRIES
    entries = [(label, "unit", rgb) for label, _, rgb in UNITS] + [("OTHER CELLS", "unit", UNASSIGNED)]
    entries += [(kind.upper() + " BLOCKAGE", kind, None) for kind in ("soft", "hard")
                if any(drawn == kind for drawn, _ in design["blockages"])]
    entries += [(name.upper().replace("_", " "), "region", None) for name in dict(design["regions"])]

    die = design["die"]
    scale = (PICTURE_WIDTH - 2 * BORDER) / (die[2] - die[0])
    die_height = round((die[3] - die[1]) * scale)
    legend_top = BORDER + die_height + 14
    legend_rows = -(-len(entries) // LEGEND_COLUMNS)
    canvas = Canvas(PICTURE_WIDTH, legend_top + legend_rows * LEGEND_PITCH + BORDER)
    canvas.index(BACKGROUND)

    def pixel_x(x):
        return BORDER + round((x - die[0]) * scale)

    def pixel_y(y):
        return BORDER + die_height - round((y - die[1]) * scale)

    def pixel_box(box):
        return (pixel_x(box[0]), pixel_y(box[3]), pixel_x(box[2]) - 1, pixel_y(box[1]) - 1)

    # DIE AND CORE
    core_box, row_height = core_of(design["rows"])
    core = pixel_box(core_box)
    canvas.fill(pixel_box(die), MARGIN_FILL)
    canvas.fill(core, CORE_FILL)

    # SOFT BLOCKAGES
    for kind, box in design["blockages"]:
        if kind == "soft":
            canvas.hatch(pixel_box(box), tint(SOFT_EDGE, 0.4), 6)

    # CELLS
    unit = assign_units(design["cells"], design["nets"])
    votes = {}
    for name, (x, y, width) in design["cells"].items():
        for row in range(pixel_y(y + row_height), pixel_y(y)):
            for column in range(pixel_x(x), max(pixel_x(x + width), pixel_x(x) + 1)):
                votes.setdefault((column, row), Counter())[unit.get(name)] += 1
    for (x, y), count in votes.items():
        index = count.most_common(1)[0][0]
        canvas.point(x, y, UNASSIGNED if index is None else UNITS[index][2])

    # BLOCKAGE AND REGION OUTLINES
    for kind, box in design["blockages"]:
        if kind == "soft":
            canvas.frame(pixel_box(box), SOFT_EDGE, dash=4)
        else:
            canvas.hatch(pixel_box(box), HARD_EDGE, 3, rising=False)
            canvas.frame(pixel_box(box), HARD_EDGE, 2)
    for _, box in design["regions"]:
        canvas.frame(pixel_box(box), REGION_EDGE, 2, dash=5)

    # MACROS
    for name, box in design["macros"]:
        x0, y0, x1, y1 = pixel_box(box)
        canvas.fill((x0, y0, x1, y1), MACRO_FILL)
        canvas.frame((x0, y0, x1, y1), MACRO_EDGE)
        label = short_name(name)
        size = 2 if text_width(label, 2) < x1 - x0 - 4 and y1 - y0 > 18 else 1
        canvas.text((x0 + x1 - text_width(label, size)) // 2, (y0 + y1 - 7 * size) // 2 + 1, label, TEXT, size)

    canvas.frame(pixel_box(die), OUTLINE)
    canvas.frame(core, CORE_EDGE)

    # LEGEND
    column_width = (PICTURE_WIDTH - 2 * BORDER) // LEGEND_COLUMNS
    for position, (label, kind, rgb) in enumerate(entries):
        x = BORDER + (position % LEGEND_COLUMNS) * column_width
        y = legend_top + (position // LEGEND_COLUMNS) * LEGEND_PITCH
        key = (x, y, x + 15, y + 13)
        if kind == "unit":
            canvas.fill(key, rgb)
        elif kind == "soft":
            canvas.hatch(key, tint(SOFT_EDGE, 0.4), 6)
            canvas.frame(key, SOFT_EDGE, dash=4)
        elif kind == "hard":
            canvas.hatch(key, HARD_EDGE, 3, rising=False)
            canvas.frame(key, HARD_EDGE, 2)
        else:
            canvas.frame(key, REGION_EDGE, 2, dash=5)
        canvas.text(x + 22, y, label, TEXT, 2)

    canvas.write_png(args.out)
    coloured = sum(1 for name in design["cells"] if unit.get(name) is not None)
    print(f"PICTURE {len(design['macros'])} macros, {len(design['cells'])} cells ({coloured} by unit), "
          f"{len(design['blockages'])} blockages and {len(design['regions'])} region boxes in {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

SCALE_UM = 2.4  # microns a pixel


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(def_path, sizes):
    units = 1000.0
    die = None
    macros = []
    component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        else:
            match = component.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                macros.append((x, y, x + width, y + height))
        if line.startswith("NETS"):
            break
    return die, macros


def read_overflow(report_path):
    cells = []
    pattern = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                         r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for match in pattern.finditer(open(report_path).read()):
        capacity, usage = int(match.group(1)), int(match.group(2))
        x0, y0, x1, y1 = (float(value) for value in match.group(4, 5, 6, 7))
        cells.append((x0, y0, x1, y1, usage / max(capacity, 1)))
    return cells


def colour(ratio):
    # Just over capacity is yellow, twice the capacity or more is red.
    share = min(max(ratio - 1.0, 0.0), 1.0)
    return (255, int(230 * (1.0 - share)), 0)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the global router's overflowing gcells over the macros.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_layout(args.def_path, read_macro_sizes(args.lef))
    width, height = int(die[0] / SCALE_UM) + 1, int(die[1] / SCALE_UM) + 1
    pixels = bytearray([24, 24, 48] * width * height)

    def fill(box, rgb):
        x0, y0, x1, y1 = (int(value / SCALE_UM) for value in box)
        for y in range(max(y0, 0), min(y1 + 1, height)):
            row = (height - 1 - y) * width
            for x in range(max(x0, 0), min(x1 + 1, width)):
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(rgb)

    for macro in macros:
        fill(macro, (90, 90, 110))
    cells = read_overflow(args.report)
    for x0, y0, x1, y1, ratio in sorted(cells, key=lambda cell: cell[4]):
        fill((x0, y0, x1, y1), colour(ratio))
    write_png(args.out, width, height, pixels)
    print(f"PICTURE {len(cells)} overflowing gcell edges drawn in {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Standard-cell area of a placed or routed DEF by class, from instance and master names.

The classes are those of the cell tables in runs/area-congestion.rst and runs/area-growth.rst:
cells that the placement, tree and repair steps insert carry the name prefix of their step,
and everything else is synthesized logic and flops, with synthesized buffers and inverters
counted apart. Fill and decap cells and the SRAMs are left out. Areas come from the SIZE
lines of the LEF files given.

    cell_classes.py --lef CELLS.lef [--lef ...] DESIGN.def

An instance whose master has no SIZE in the LEF files stops the run, so that no cell is
counted as zero.
"""
import argparse
import re
import sys

CLASSES = [
    ("logic and flops", None),
    ("setup repair buffers (rebuffer)", re.compile(r"^rebuffer\d+$")),
    ("synthesized buffers, inverters", None),
    ("logic rebuilt by repair", re.compile(r"^remap\d+$")),
    ("clock tree", re.compile(r"^clkbuf_")),
    ("design repair buffers", re.compile(r"^(fanout|load_slew|max_cap)\d+$")),
    ("scan enable and reset trees", re.compile(r"^tree_")),
    ("constant-net tie cells", re.compile(r"^tie__\d+__\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("SRAM tie cells (8 pins a cell)", re.compile(r"^tie_u_")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("antenna diodes", re.compile(r"^ANTENNA_")),
]
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap)_|^RM_IHPSG13_")
SYNTH_BUFFER = re.compile(r"^sg13g2_(buf|inv)_")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def components(def_path):
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    yield words[1].replace("\\", ""), words[2]
    raise SystemExit(f"{def_path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()
    sizes = lef_sizes(args.lef)
    area = {name: 0.0 for name, _ in CLASSES}
    count = {name: 0 for name, _ in CLASSES}
    for inst, master in components(args.def_file):
        if LEFT_OUT.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"{inst}: master {master} has no SIZE in the LEF files given")
        label = None
        for name, pattern in CLASSES:
            if pattern is not None and pattern.match(inst):
                label = name
                break
        if label is None:
            label = "synthesized buffers, inverters" if SYNTH_BUFFER.match(master) else "logic and flops"
        area[label] += sizes[master]
        count[label] += 1
    total = sum(area.values())
    for name, _ in CLASSES:
        print(f"{name:34s} {area[name]:12,.0f} um2 {count[name]:8,d} cells")
    print(f"{'total':34s} {total:12,.0f} um2 {sum(count.values()):8,d} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

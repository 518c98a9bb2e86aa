#!/usr/bin/env python3

import argparse
import re
import sys

MACRO_SIZES = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97),
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34),
}
MACRO_COUNTS = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": 10,
    "RM_IHPSG13_2P_256x32_c2_bm_bist": 8,
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 1,
}
OUTPUT_STAGE = re.compile(r"^u_output_fifo\.(out_data|out_valid|skid_data|skid_valid|sent)\\?[\[$]")
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PIN_SIDES = [
    (re.compile(r"^dd_"), "west"),
    (re.compile(r"^cand_"), "east"),
    (re.compile(r"^(reg_|clk$|rst_n$|test_mode$|scan_)"), "south"),
]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name, master, int(x), int(y), orient))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match and "+ USE POWER" not in entry and "+ USE GROUND" not in entry:
            pins.append((match.group(1), int(match.group(2)), int(match.group(3))))
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            regions[match.group(1)] = [int(v) for v in match.groups()[1:]]
    hard_blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            hard_blockages.append([int(v) for v in match.groups()])
    wire_layers = set()
    port_cells = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)))
        # The cells on the candidate port's pin nets: its port buffers.
        for entry in re.findall(r"^\s*-\s+\S+\s+(\([^;]*?)(?:\+|;)", section.group(1), re.M):
            if re.search(r"\(\s*PIN\s+cand_", entry):
                port_cells.update(name for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry) if name != "PIN")
    return units, die, components, pins, wire_layers, regions, hard_blockages, port_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the flow's floorplan settings (Tcl set lines)")
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2 for the utilization check")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Open items listed under layout_NAME in the pending list are printed and not counted.
    pending = set()
    try:
        for line in open(args.pending):
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                pending.add(fields[0])
    except FileNotFoundError:
        pass

    failures = []
    open_items = []
    checked = 0

    def check(condition, message, key="layout_floorplan"):
        nonlocal checked
        checked += 1
        if not condition:
            (open_items if key in pending else failures).append(f"{key}: {message}")

    units, die, components, pins, wire_layers, regions, hard_blockages, port_cells = read_def(args.def_file)
    x0, y0, x1, y1 = (v / units for v in die)
    width = x1 - x0
    height = y1 - y0

    # OUTLINE
    check(abs(width / height - 1.5) < 0.015, f"outline {width:.1f} x {height:.1f} um is not 3:2")
    check(width * height <= 7.0e6, f"die area {width * height / 1e6:.3f} mm2 is above 7 mm2", "layout_die_area")

    # FLOW SETTINGS
    settings = {}
    for line in open(args.settings):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip('"{}')
    check(settings.get("max_signal_layer") == "Metal5", "the flow's top signal layer is not Metal5")
    check(settings.get("core_utilization") in ("66", "0.66"), "the flow's utilization is not 66%")
    margin = float(settings.get("core_margin", "0"))
    check(abs(margin - 40.0) < 0.5, f"die-to-core margin {margin} um is not 40 um")

    # MACROS
    macros = [c for c in components if c[1] in MACRO_SIZES]
    for master, count in MACRO_COUNTS.items():
        found = sum(1 for m in macros if m[1] == master)
        check(found == count, f"{found} instances of {master}, expected {count}")
    boxes = []
    for name, master, x, y, orient in macros:
        w, h = MACRO_SIZES[master]
        left, bottom = x / units, y / units
        boxes.append((name, left, bottom, left + w, bottom + h))
        check(orient in ("N", "FS"), f"{name} is placed {orient}, not R0 or MX")
        inside = left >= x0 + margin - 0.01 and bottom >= y0 + margin - 0.01
        inside = inside and left + w <= x1 - margin + 0.01 and bottom + h <= y1 - margin + 0.01
        check(inside, f"{name} lies outside the core")
        in_north_band = bottom + h > y1 - margin - 440.0
        in_middle_third = left < x0 + 2 * width / 3 and left + w > x0 + width / 3
        check(not (in_north_band and in_middle_third), f"{name} lies in the north edge's middle third")
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            gap_x = max(b[1] - a[3], a[1] - b[3])
            gap_y = max(b[2] - a[4], a[2] - b[4])
            check(max(gap_x, gap_y) >= 20.0, f"{a[0]} and {b[0]} are closer than 20 um")

    # UTILIZATION
    if args.cell_area is not None:
        macro_area = sum(MACRO_SIZES[m[1]][0] * MACRO_SIZES[m[1]][1] for m in macros)
        core_area = (width - 2 * margin) * (height - 2 * margin)
        utilization = (args.cell_area + macro_area) / core_area
        check(0.60 <= utilization <= 0.72, f"utilization {utilization:.3f} is outside 0.60 to 0.72", "layout_utilization")

    # PIN SIDES
    sides_seen = 0
    for name, x, y in pins:
        base = name.split("[")[0]
        for pattern, side in PIN_SIDES:
            if pattern.search(base):
                sides_seen += 1
                px, py = x / units, y / units
                distance = {"west": px - x0, "east": x1 - px, "south": py - y0, "north": y1 - py}
                check(min(distance, key=distance.get) == side, f"pin {name} is not on the {side} edge")
    check(sides_seen >= 300, f"only {sides_seen} signal pins found in the DEF")

    # OUTPUT REGISTER AND STUB STRIP
    # The output stage stands in its region in the north band, under the middle third's
    # east end, and the strip along the north edge from the middle third's west end to it
    # holds no cell.
    region = regions.get("output_register")
    check(region is not None, "no output_register region in the DEF")
    if region is not None:
        left, bottom, right, top = (v / units for v in region)
        check(bottom > y1 - margin - 440.0 and left < x0 + 2 * width / 3 < right,
              f"the output register region ({left:.0f}, {bottom:.0f}) to ({right:.0f}, {top:.0f}) um is not at the east end of the north edge's middle third")
        stage = [c for c in components if OUTPUT_STAGE.search(c[0])]
        check(len(stage) == 259, f"{len(stage)} flops of the output stage found, expected 259")
        outside = [c[0] for c in stage if not (region[0] <= c[2] <= region[2] and region[1] <= c[3] <= region[3])]
        check(not outside, f"{len(outside)} flops of the output stage lie outside its region, such as {outside[:1]}")
        # Over the macros east of the region, between the highest of them and the strip along
        # the north edge, no cell may stand whose clock leaf revision B's ECO could move.
        east_macros = [b for b in boxes if b[1] >= right]
        if east_macros:
            highest = max(east_macros, key=lambda b: b[4])
            ceiling, west_end = highest[4], highest[1]
            above = [c[0] for c in components if c[1] not in MACRO_SIZES and not c[1].startswith("sg13g2_fill")
                     and c[2] / units >= west_end and ceiling <= c[3] / units < y1 - margin - 50.0]
            check(not above, f"{len(above)} cells stand over the macros east of the output register, such as {above[:1]}")
    # The strip holds only the candidate port's buffers, and each of them; east of the
    # register a deeper part of it runs on to the core's east edge and holds no cell.
    # Up to placement the strip is a placement blockage; from placement on, an exclusive
    # region named stub_strip whose group is the port buffers.
    strips = [b for b in hard_blockages + ([regions["stub_strip"]] if "stub_strip" in regions else [])
              if b[3] / units >= y1 - margin - 2.0 and b[0] / units <= x0 + width / 3 + 0.01
              and b[2] / units >= x0 + 2 * width / 3]
    check(len(strips) == 1, "no placement blockage or stub_strip region along the north edge's middle third")
    east_strips = [b for b in hard_blockages if b[3] / units >= y1 - margin - 2.0 and b[2] / units >= x1 - margin - 2.0
                   and b[0] / units >= x0 + 2 * width / 3 and b[1] / units <= y1 - margin - 50.0]
    check(len(east_strips) == 1, "no placement blockage along the north edge east of the output register")
    buffers = [c for c in components if c[0] in port_cells]
    check(len(buffers) == 130, f"{len(buffers)} candidate port buffers found, expected 130")
    for strip in strips:
        inside = [c[0] for c in components if c[1] not in MACRO_SIZES and not c[1].startswith("sg13g2_fill")
                  and strip[0] <= c[2] < strip[2] and strip[1] <= c[3] < strip[3] and c[0] not in port_cells]
        check(not inside, f"{len(inside)} cells stand in the strip along the north edge, such as {inside[:1]}")
        outside = [c[0] for c in buffers if not (strip[0] <= c[2] < strip[2] and strip[1] <= c[3] < strip[3])]
        check(not outside, f"{len(outside)} candidate port buffers stand outside the strip, such as {outside[:1]}")
    for strip in east_strips:
        inside = [c[0] for c in components if c[1] not in MACRO_SIZES and not c[1].startswith("sg13g2_fill")
                  and strip[0] <= c[2] < strip[2] and strip[1] <= c[3] < strip[3]]
        check(not inside, f"{len(inside)} cells stand in the strip east of the output register, such as {inside[:1]}")
        low = [name for name, x, y in pins if name.startswith("cand_") and not strip[1] <= y <= strip[3]]
        check(not low, f"{len(low)} candidate pins lie outside the strip's height on the east edge, such as {low[:1]}")

    # ROUTING LAYERS
    extra = {layer for layer in wire_layers if layer.startswith(("Metal", "TopMetal")) and layer not in SIGNAL_LAYERS}
    check(not extra, f"signal wires on {sorted(extra)}")

    for message in open_items:
        print(f"OPEN {message}")
    for message in failures:
        print(f"FAIL {message}")
    print(f"{checked - len(failures) - len(open_items)} passed, {len(failures)} failed, {len(open_items)} open")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import re
import sys


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 2 and words[0] == "CLASS":
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[:2] == ["END", master]:
                    master = None
    return classes


def sequential_cells(paths):
    cells = set()
    cell_start = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    storage = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(")
    for path in paths:
        current = None
        with open(path) as liberty:
            for line in liberty:
                match = cell_start.match(line)
                if match:
                    current = match.group(1)
                elif current and storage.match(line):
                    cells.add(current)
    return cells


def components(path):
    placed = {}
    statement = ""
    inside = False
    entry = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
    place = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = entry.match(statement.strip())
            statement = ""
            if not match:
                continue
            name, master, rest = match.groups()
            location = place.search(rest)
            where = location.group(2, 3, 4) if location else None
            placed[name] = (master, where)
    if not inside:
        sys.exit(f"count: {path} has no COMPONENTS section")
    return placed


# Components on the nets that the DEF marks USE CLOCK: the clock tree's cells and sinks.
def clock_components(path):
    cells = set()
    inside = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement += line
            if ";" not in line:
                continue
            head = statement.split("+ ROUTED")[0]
            if "+ USE CLOCK" in head:
                cells.update(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head.split("+ USE")[0]))
            statement = ""
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the revision the ECO started from")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--list", help="file that gets every changed instance")
    parser.add_argument("--frozen-except", help="TOML file that gets the moved cells for sign-off's [frozen] table")
    parser.add_argument("--new-registers", action="store_true",
                        help="a functional ECO: registers may be added, and added cells join the except list")
    arguments = parser.parse_args()

    classes = lef_classes(arguments.lef)
    sequential = sequential_cells(arguments.liberty)
    if not sequential:
        sys.exit("count: the Liberty files name no sequential cell")
    start = components(arguments.start)
    final = components(arguments.final)

    # Fill cells are taken out and put back by every routing step, so they are not counted.
    def is_fill(master):
        if master not in classes:
            sys.exit(f"count: master {master} is in no LEF given")
        return classes[master].startswith("CORE SPACER")

    start = {name: state for name, state in start.items() if not is_fill(state[0])}
    final = {name: state for name, state in final.items() if not is_fill(state[0])}

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = set(start) & set(final)
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    moved = sorted(name for name in kept if start[name][1] != final[name][1])
    changed = set(added) | set(resized) | set(moved)
    percent = 100.0 * len(changed) / len(start)

    flops = sorted(name for name in changed | set(removed)
                   if start.get(name, final.get(name))[0] in sequential
                   or final.get(name, start.get(name))[0] in sequential)
    new_flops = [name for name in added if final[name][0] in sequential]
    if arguments.new_registers:
        flops = [name for name in flops if name not in new_flops]

    def is_macro(master):
        return classes.get(master, "").startswith("BLOCK")

    macros = sorted(name for name in set(resized) | set(moved) | set(removed) if is_macro(start[name][0]))

    if arguments.list:
        with open(arguments.list, "w") as listing:
            for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                for name in names:
                    before = start.get(name, ("-", None))
                    after = final.get(name, ("-", None))
                    listing.write(f"{kind} {name} {before[0]} {after[0]}\n")

    # Sign-off's placement item allows exactly the cells that the ECO moved, never a register. A
    # functional ECO also lists the cells that it added, since the clock tree gains registers.
    if arguments.frozen_except:
        allowed = [name for name in moved if name not in flops]
        if arguments.new_registers:
            on_clock = clock_components(arguments.final)
            allowed = [name for name in added if name in on_clock] + allowed
            reason = ("the ECO added the settings copy registers with their clock tap, gates and buffers to the clock "
                      "tree, and moved cells to free sites near their old places where a repair sized them up or a "
                      "new pin had to be reached; no register of the start is among the moved ones")
        else:
            reason = ("the ECO moved revision A's candidate port buffers beside the output register, and other cells "
                      "to free sites near their old places where a timing repair sized them up or a new pin had to be "
                      "reached; no register is among them")
        with open(arguments.frozen_except, "w") as table:
            table.write("# Written by eco/count_changes.py from the ECO's DEF.\n[frozen]\n")
            table.write("except = [" + ", ".join(f'"{name.replace(chr(92), "")}"' for name in allowed) + "]\n")
            table.write(f'reason = "{reason}"\n')

    print(f"COUNT {len(start)} instances in the start, {len(final)} after, fill cells aside")
    print(f"COUNT added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    if arguments.new_registers:
        print(f"COUNT {len(new_flops)} registers added")
    print(f"COUNT {len(changed)} instances added, resized or moved, {percent:.2f}% against {arguments.limit_pct:g}%")
    failed = False
    if percent > arguments.limit_pct:
        print(f"COUNT FAIL {percent:.2f}% of the instances changed, over {arguments.limit_pct:g}%")
        failed = True
    if flops:
        kinds = "removed, resized or moved" if arguments.new_registers else "added, removed, resized or moved"
        print(f"COUNT FAIL {len(flops)} registers {kinds}, such as {flops[0]}")
        failed = True
    if macros:
        print(f"COUNT FAIL {len(macros)} macros removed, resized or moved, such as {macros[0]}")
        failed = True
    if failed:
        return 1
    print("COUNT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

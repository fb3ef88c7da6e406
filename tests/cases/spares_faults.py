#!/usr/bin/env python3
# DEF copy with a spare group removed, moved or used

import argparse
import re
import sys

PLACED = re.compile(r"^(\s*- (spare_\d+)_\w+ \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+)")


def fail(message):
    print(f"spares fault: FAIL {message}", flush=True)
    sys.exit(1)


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        fail(f"the DEF has no {name} section")
    return start, end


def recount(lines, name, change):
    start, _ = section(lines, name)
    count = int(lines[start].split()[1]) + change
    lines[start] = f"{name} {count} ;\n"


def statement(lines, start):
    """Index just past the statement that begins at lines[start]."""
    end = start
    while not lines[end].rstrip().endswith(";"):
        end += 1
    return end + 1


def remove(lines, group):
    first, last = section(lines, "COMPONENTS")
    kept = [line for line in lines[first:last] if not line.startswith(f"    - {group}_")]
    removed = last - first - len(kept)
    lines[first:last] = kept
    recount(lines, "COMPONENTS", -removed)

    # Drop the group's tie net and its pins on other nets
    first, last = section(lines, "NETS")
    at = next((i for i in range(first, last) if lines[i].startswith(f"    - {group}_low ")), None)
    if at is None:
        fail(f"no net {group}_low")
    del lines[at:statement(lines, at)]
    recount(lines, "NETS", -1)
    first, last = section(lines, "NETS")
    pin = re.compile(rf" \( {group}_\w+ \w+ \)")
    for i in range(first, last):
        if f"( {group}_" in lines[i]:
            lines[i] = pin.sub("", lines[i])
    return f"group {group} and its {removed} cells removed, with net {group}_low"


def corner(lines, group, dbu_width):
    first, last = section(lines, "COMPONENTS")
    found = [(i, PLACED.match(lines[i])) for i in range(first, last) if lines[i].startswith(f"    - {group}_")]
    if not found or any(match is None for _, match in found):
        fail(f"the cells of {group} are not all placed")
    west = min(int(match.group(3)) for _, match in found)
    east = max(int(match.group(3)) for _, match in found)
    span = east - west
    south = min(int(match.group(4)) for _, match in found)
    # Leave 2 um for the easternmost cell, the flop
    target_x = dbu_width - span - 2000
    for i, match in found:
        x = target_x + int(match.group(3)) - west
        lines[i] = f"{match.group(1)}{x} {int(match.group(4)) - south}{match.group(5)}" + lines[i][match.end():]
    return f"group {group} moved to the south-east corner, x {target_x / 1000:.3f} um, y 0"


def connect(lines, group):
    first, last = section(lines, "NETS")
    at = next((i for i in range(first, last) if lines[i].startswith(f"    - {group}_low ")), None)
    if at is None:
        fail(f"no net {group}_low")
    end = statement(lines, at)
    load = f" ( {group}_inv A )"
    if not any(load in line for line in lines[at:end]):
        fail(f"{group}_inv A is not on {group}_low")
    for i in range(at, end):
        lines[i] = lines[i].replace(load, "")

    # The NAND's output now drives the inverter, as an ECO would use them
    lines.insert(last, f"    - {group}_used ( {group}_nand2 Y ) ( {group}_inv A ) + USE SIGNAL ;\n")
    recount(lines, "NETS", 1)
    return f"{group}_nand2 Y drives {group}_inv A on a new net {group}_used"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--fault", required=True, choices=("removed", "corner", "connected"))
    parser.add_argument("--group", default="spare_26")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.def_file).readlines()
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    die = next((re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line) for line in lines
                if line.startswith("DIEAREA")), None)
    if die is None:
        fail("the DEF has no DIEAREA")
    before = len(lines)
    if args.fault == "removed":
        summary = remove(lines, args.group)
    elif args.fault == "corner":
        summary = corner(lines, args.group, int(die.group(3)))
    else:
        summary = connect(lines, args.group)
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"spares fault: {summary}, {len(lines) - before:+d} lines in {args.out}", flush=True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Faults planted in a copy of the hand-off abstract

import argparse
import re
import sys


def um(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def close_band(lines):
    # cover the middle of the M7 band nearest x = 181 um over the whole height
    height = next(re.match(r"\s*SIZE \S+ BY (\S+)", line).group(1) for line in lines if re.match(r"\s*SIZE ", line))
    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    layer = next(index for index in range(start, len(lines)) if lines[index].strip() == "LAYER M7 ;")
    lines.insert(layer + 1, f"      RECT 178.416 0 183.728 {um(float(height))} ;")
    return lines


def move_pin(lines, name="in_tvalid"):
    # move the pin from the west edge to the east edge, as if the abstract
    # were written from another floorplan
    size = next(re.match(r"\s*SIZE (\S+) BY", line).group(1) for line in lines if re.match(r"\s*SIZE ", line))
    inside = False
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {name}":
            inside = True
        elif line.strip() == f"END {name}":
            break
        elif inside:
            match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)", line)
            if match:
                width = float(match.group(4)) - float(match.group(2))
                left = float(size) - width
                lines[index] = (f"{match.group(1)}{um(left)} {match.group(3)} {um(float(size))} "
                                f"{match.group(5)}{match.group(6)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Plant a fault in a copy of the abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--fault", choices=["band", "edge"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.lef) as source:
        lines = source.read().split("\n")
    original = list(lines)
    lines = close_band(lines) if args.fault == "band" else move_pin(lines)
    if lines == original:
        print(f"views lef fault: {args.fault} changed nothing")
        return 1
    with open(args.out, "w") as target:
        target.write("\n".join(lines))
    print(f"views lef fault: {args.fault} planted in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

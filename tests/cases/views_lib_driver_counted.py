#!/usr/bin/env python3
# A timing model whose clock-to-output arcs count a driver on the clock port

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Add a driver delay to every clock-to-output arc of a model copy")
    parser.add_argument("--model", required=True)
    parser.add_argument("--delay", type=float, default=25.0, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    depth = 0
    timing_depth = None
    rising_edge = False
    table_depth = None
    changed = 0
    output = []
    with open(args.model) as source:
        for line in source:
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                timing_depth = depth
                rising_edge = False
            if timing_depth is not None and re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", line):
                rising_edge = True
            if rising_edge and re.match(r"\s*cell_(rise|fall)\s*\(", line):
                table_depth = depth
            if table_depth is not None and '"' in line:
                line = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
                    f"{float(value) + args.delay:.2f}" for value in match.group(1).split(",")) + '"', line)
                changed += 1
            depth += line.count("{") - line.count("}")
            if table_depth is not None and depth <= table_depth:
                table_depth = None
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
                rising_edge = False
            output.append(line)
    if not changed:
        print("views lib fault: no clock-to-output table found")
        return 1
    with open(args.out, "w") as target:
        target.writelines(output)
    print(f"views lib fault: {args.delay} ps added to {changed} table lines of clock-to-output arcs in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

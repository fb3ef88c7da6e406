#!/usr/bin/env python3
# Chain list with clocks swapped

import argparse
import re
import sys

OTHER = {"core_clk": "ring_clk", "ring_clk": "core_clk"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--swap", required=True, help="chain numbers, separated by commas")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {int(number) for number in args.swap.split(",")}
    try:
        lines = open(args.chains).read().splitlines(keepends=True)
    except OSError as error:
        sys.exit(f"scan clocks: cannot read {args.chains}: {error}")

    # Give each chosen chain the other clock
    swapped = []
    for number, line in enumerate(lines):
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+)\n?", line)
        if not header or int(header.group(1)) not in wanted:
            continue
        index, clock = int(header.group(1)), header.group(2)
        if clock not in OTHER:
            sys.exit(f"scan clocks: chain {index} is on an unknown clock {clock}")
        lines[number] = line.replace(f" {clock} ", f" {OTHER[clock]} ", 1)
        swapped.append(f"chain {index} {clock} to {OTHER[clock]}")

    # Stop unless every chosen chain was found
    if len(swapped) != len(wanted):
        sys.exit(f"scan clocks: {args.chains} lacks some of chains {sorted(wanted)}")
    open(args.out, "w").writelines(lines)
    print(f"scan clocks: {', '.join(swapped)} in {args.out}", flush=True)


if __name__ == "__main__":
    main()

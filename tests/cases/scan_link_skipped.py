#!/usr/bin/env python3
# Netlist with one scan flop skipped

import argparse
import re
import sys


def instance_span(text, name):
    start = text.find(f" \\{name} ")
    if start < 0:
        start = text.find(f" {name} (")
    if start < 0:
        sys.exit(f"scan link: {name} is not in the netlist")
    return start, text.index(";", start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find two neighbours in the middle of the chain
    flops = []
    current = -1
    for line in open(args.chains):
        header = re.match(r"chain (\d+) ", line)
        if header:
            current = int(header.group(1))
        elif current == args.chain:
            flops.append(line.strip())
    middle = len(flops) // 2
    before, after = flops[middle - 1], flops[middle]

    # Feed the later flop from the scan input of the earlier one
    text = open(args.netlist).read()
    start, end = instance_span(text, before)
    source = re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)
    start, end = instance_span(text, after)
    block = re.sub(r"\.SI\(([^)]*)\)", lambda _: f".SI({source})", text[start:end], count=1)
    open(args.out, "w").write(text[:start] + block + text[end:])
    print(f"scan link: chain {args.chain} skips {before}, so {after} takes {source.strip()}")


if __name__ == "__main__":
    main()

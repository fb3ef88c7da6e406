#!/usr/bin/env python3
# Scan chain list reader

import argparse
import re
import sys

CHAIN_COUNT = 16
CLOCKS = {"core_clk": 0, "ring_clk": 1}


def fail(message):
    print(f"scan chains: FAIL {message}", flush=True)
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line)
        if header:
            index, clock, length = int(header.group(1)), header.group(2), int(header.group(3))
            if index in chains:
                fail(f"{path}:{number}: chain {index} is listed twice")
            if clock not in CLOCKS:
                fail(f"{path}:{number}: chain {index} is on an unknown clock {clock}")
            current = chains[index] = {"clock": clock, "length": length, "flops": []}
        elif re.fullmatch(r"  \S+", line) and current is not None:
            current["flops"].append(line.strip())
        else:
            fail(f"{path}:{number}: cannot read the line {line!r}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} is given {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    with open(args.plusargs, "w") as out:
        for index in range(CHAIN_COUNT):
            chain = chains[index]
            out.write(f"+length{index}={chain['length']} +clock{index}={CLOCKS[chain['clock']]}\n")
    lengths = ", ".join(str(chains[index]["length"]) for index in range(CHAIN_COUNT))
    print(f"scan chains: {CHAIN_COUNT} chains of {lengths} flops in {args.chains}", flush=True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Scan chain list reader

import argparse
import re
import sys

CHAIN_COUNT = 16
CLOCKS = {"core_clk": 0, "ring_clk": 1}

# Spare flops of a derivative, by name, and the netlist forms around them
SPARE = re.compile(r"^(spare_\d+)_")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
NAMES_A_LINE = 8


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


def read_spares(path, chains):
    """Spare flops of the netlist, each held apart: SI and SE on its group's tie net, QN open, in no chain."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    flops = {}
    ties = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        name = name.strip().lstrip("\\")
        group = SPARE.match(name)
        if not group:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if master.startswith("SDF"):
            flops[name] = (group.group(1), pins)
        elif master.startswith("TIELO"):
            ties[group.group(1)] = pins.get("L")
    chained = {flop: index for index, chain in chains.items() for flop in chain["flops"]}
    for name, (group, pins) in sorted(flops.items()):
        if name in chained:
            fail(f"spare flop {name} is listed in chain {chained[name]}")
        if pins.get("QN"):
            fail(f"spare flop {name} drives {pins['QN']} from QN")
        for pin in ("SI", "SE"):
            if not ties.get(group) or pins.get(pin) != ties[group]:
                fail(f"spare flop {name} has {pin} on {pins.get(pin) or 'no net'}, not on its group's tie net")
    return sorted(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--netlist", help="stitched netlist, whose spare flops are listed apart")
    parser.add_argument("--expect-spares", action="store_true", help="fail unless the netlist has spare flops")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    spares = read_spares(args.netlist, chains) if args.netlist else []
    if args.expect_spares and not spares:
        fail(f"{args.netlist or 'no netlist'} holds no spare flop")
    with open(args.plusargs, "w") as out:
        for index in range(CHAIN_COUNT):
            chain = chains[index]
            out.write(f"+length{index}={chain['length']} +clock{index}={CLOCKS[chain['clock']]}\n")
        if spares:
            out.write(f"+spare_flops={len(spares)}\n")
    lengths = ", ".join(str(chains[index]["length"]) for index in range(CHAIN_COUNT))
    print(f"scan chains: {CHAIN_COUNT} chains of {lengths} flops in {args.chains}", flush=True)
    if spares:
        print(f"scan chains: {len(spares)} spare flops apart from the chains, none listed in a chain, "
              "each with SI and SE on its group's tie net and QN open:", flush=True)
        for start in range(0, len(spares), NAMES_A_LINE):
            print("scan chains:   " + " ".join(spares[start:start + NAMES_A_LINE]), flush=True)


if __name__ == "__main__":
    main()

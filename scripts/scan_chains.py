#!/usr/bin/env python3
# Scan chain list reader

import argparse
import os
import re
import sys

CHAIN_COUNT = 16
CLOCKS = {"core_clk": 0, "ring_clk": 1}

# Spare flops of a derivative, by name, and the netlist forms around them
SPARE = re.compile(r"^(spare_\d+)_")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", re.M)
NAMES_A_LINE = 8
CLOCK_PORT = "core_clk"
SCAN_ENABLE_PORT = "scan_en"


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


class Connections:
    """Drivers and loads of every net of a netlist, with pin directions from the kit's LEF files."""

    def __init__(self, text):
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import check_floorplan as floorplan
        lef = {"macros": {}, "layers": {}, "layer_order": [], "vias": {}, "sites": {}}
        floorplan.read_lef(floorplan.default_lefs(), lef)
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for kind, bus, name in PORT.findall(text):
            if kind == "input" and not bus:
                self.driver[name] = ("PIN", name)
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.strip().lstrip("\\")
            self.masters[name] = master
            self.pins[name] = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body) if net.strip()}
            directions = floorplan.macro_of(lef, master)["pins"]
            for pin, net in self.pins[name].items():
                if directions.get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def repeated(self, net):
        """The port behind a net through buffers and inverters, the cells on the way and whether it is
        inverted."""
        path = []
        inverted = False
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return (driver[1] if driver else None), path, inverted
            master = self.masters[driver[0]]
            inputs = [pin for pin in self.pins[driver[0]] if pin != driver[1]]
            if not master.startswith(("BUF", "INV", "HB")) or len(inputs) != 1:
                return None, path + [driver[0]], inverted
            path.append(driver[0])
            inverted ^= master.startswith("INV")
            net = self.pins[driver[0]][inputs[0]]
        return None, path, inverted


def judge_used(used, flops, chained_at, connections):
    """Used spare flops by their new connections, with every failure listed."""
    problems = []
    for name in sorted(used):
        if name not in flops:
            problems.append(f"used spare flop {name} of the table is not in the netlist")
            continue
        pins = flops[name][1]
        before = len(problems)
        where = chained_at.get(name, [])
        if len(where) != 1:
            problems.append(f"used spare flop {name} is listed in {len(where)} chains, not in exactly one")
        for pin in ("D", "SI", "SE", "CLK"):
            net = pins.get(pin, "").lstrip("\\")
            driver = connections.driver.get(net)
            if driver is None:
                problems.append(f"used spare flop {name} has {pin} on {net or 'no net'}, which nothing drives")
            elif driver[0] != "PIN" and connections.masters[driver[0]].startswith("TIE"):
                problems.append(f"used spare flop {name} has {pin} on the tie net {net}")
        clock = pins.get("CLK", "").lstrip("\\")
        root, path, _ = connections.repeated(clock)
        if root != CLOCK_PORT or not path:
            problems.append(f"used spare flop {name} has CLK on {clock or 'no net'}, which is no {CLOCK_PORT} leaf")
        if clock != used[name]["leaf"].lstrip("\\"):
            problems.append(f"used spare flop {name} has CLK on {clock}, where the table gives {used[name]['leaf']}")
        enable = pins.get("SE", "").lstrip("\\")
        root, _, inverted = connections.repeated(enable)
        if root != SCAN_ENABLE_PORT or inverted:
            problems.append(f"used spare flop {name} has SE on {enable or 'no net'}, which {SCAN_ENABLE_PORT} "
                            "does not drive in its own polarity through buffers and inverters")
        output = pins.get("QN", "").lstrip("\\")
        following = [f"{inst}/{pin}" for inst, pin in connections.loads.get(output, [])]
        if output.startswith("scan_out["):
            following.append(output)
        if not following:
            problems.append(f"used spare flop {name} drives nothing from QN")
        if len(problems) == before:
            print(f"scan chains: used spare flop {name} in chain {where[0]}, CLK on {clock}, SE behind "
                  f"{SCAN_ENABLE_PORT}, QN to {', '.join(following[:2]) or 'nothing'}", flush=True)
    for problem in problems:
        print(f"scan chains: FAIL {problem}", flush=True)
    if problems:
        sys.exit(1)


def read_spares(path, chains, used):
    """Spare flops of the netlist, each held apart: SI and SE on its group's tie net, QN open, in no chain.
    A used one of the table is judged by its new connections instead."""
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
    if used:
        chained_at = {}
        for index, chain in sorted(chains.items()):
            for flop in chain["flops"]:
                chained_at.setdefault(flop, []).append(index)
        try:
            connections = Connections(text)
        except Exception as error:
            fail(f"cannot trace the nets of {path}: {type(error).__name__}: {error}")
        judge_used(used, flops, chained_at, connections)
    for name, (group, pins) in sorted(flops.items()):
        if name in used:
            continue
        if name in chained:
            fail(f"spare flop {name} is listed in chain {chained[name]}")
        if pins.get("QN"):
            fail(f"spare flop {name} drives {pins['QN']} from QN")
        for pin in ("SI", "SE"):
            if not ties.get(group) or pins.get(pin) != ties[group]:
                fail(f"spare flop {name} has {pin} on {pins.get(pin) or 'no net'}, not on its group's tie net")
    return sorted(name for name in flops if name not in used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--netlist", help="stitched netlist, whose spare flops are listed apart")
    parser.add_argument("--expect-spares", action="store_true", help="fail unless the netlist has spare flops")
    parser.add_argument("--used", help="table of the spares that an ECO takes into use, whose flops stand in chains")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    used = {}
    if args.used:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import used_spares
        try:
            used = {name: row for name, row in used_spares.read_used(args.used).items() if row["kind"] == "flop"}
        except (OSError, used_spares.TableError) as error:
            fail(f"cannot read the table of used spares: {error}")
        if not args.netlist:
            fail("a table of used spares needs the netlist")
        print(f"scan chains: {len(used)} used spare flops in {args.used}", flush=True)
    spares = read_spares(args.netlist, chains, used) if args.netlist else []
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

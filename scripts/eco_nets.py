#!/usr/bin/env python3
# Released nets that the row-count ECO reads

import argparse
import glob
import gzip
import re
import sys

FIFO_ENTRIES = 8
ADDRESS_LSB = 16
RESPONSE_BITS = 16


def fail(message):
    print(f"eco nets: FAIL {message}", flush=True)
    sys.exit(1)


# Output functions of every kit cell, from Liberty
def read_functions(platform):
    functions = {}
    paths = []
    for flavor in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{flavor}_SS_nldm_2[12]*.lib*"))
    if len(paths) != 15:
        fail(f"expected 15 cell libraries under {platform}/lib/NLDM, found {len(paths)}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", cell.group(2), re.S):
                body = pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = pins
    return functions


# Evaluate a Liberty function on 0/1 inputs: ! first, then ^, *, +
def evaluate(expression, values):
    tokens = re.findall(r"\w+|[!*+^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = sum_term()
            if take() != ")":
                raise ValueError(expression)
            return value
        if token in ("0", "1"):
            return int(token)
        return values[token]

    def xor_term():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def product():
        value = xor_term()
        while peek() == "*":
            take()
            value &= xor_term()
        return value

    def sum_term():
        value = product()
        while peek() == "+":
            take()
            value |= product()
        return value

    value = sum_term()
    if position != len(tokens):
        raise ValueError(expression)
    return value


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            master = match.group(1)
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = match.group(2).lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)", match.group(3)):
                pins[pin] = net.lstrip("\\")
            self.cells[name] = (master, pins)
            outputs = functions.get(master)
            for pin, net in pins.items():
                if outputs is not None and pin in outputs or outputs is None and pin in ("QN", "Q", "GCLK"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            fail(f"no cells read from {path}")

    def is_sequential(self, name):
        master = self.cells[name][0]
        return master.startswith(("SDFH", "DFF", "ICG", "fake")) or master not in self.functions

    def fan_in_flops(self, net):
        flops = set()
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen or current not in self.driver:
                continue
            seen.add(current)
            name, _ = self.driver[current]
            if self.is_sequential(name):
                flops.add(name)
                continue
            master, pins = self.cells[name]
            outputs = self.functions[master]
            pending += [net for pin, net in pins.items() if pin not in outputs]
        return flops

    # Value of a net with the given nets fixed, through combinational cells
    def value(self, net, fixed, memo):
        if net in fixed:
            return fixed[net]
        if net in memo:
            return memo[net]
        if net not in self.driver:
            raise KeyError(net)
        name, pin = self.driver[net]
        if self.is_sequential(name):
            raise KeyError(net)
        master, pins = self.cells[name]
        inputs = {}
        for input_pin, input_net in pins.items():
            if input_pin not in self.functions[master]:
                inputs[input_pin] = self.value(input_net, fixed, memo)
        memo[net] = evaluate(self.functions[master][pin], inputs)
        return memo[net]


def unit(name):
    return name.split(".", 1)[0] if "." in name else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.platform)
    print(f"eco nets: {len(functions)} cells read from Liberty", flush=True)
    netlist = Netlist(args.netlist, functions)
    print(f"eco nets: {len(netlist.cells)} cells read from {args.netlist}", flush=True)
    found = []

    # Command address: a net into the configuration unit whose fan-in holds
    # FIFO entry bit 16 + k of every entry. Its polarity is read with every
    # entry holding 1 and then 0, and the read pointer at 0.
    for bit in range(8):
        entry_bit = ADDRESS_LSB + bit
        entry_flop = re.compile(r"^u_ring_node\.u_fifo\.entry\[\d+\]\[(\d+)\]")
        choices = []
        for net, (name, _) in netlist.driver.items():
            if unit(name) != "u_ring_node":
                continue
            if not any(unit(load) == "u_cfg" for load, _ in netlist.loads.get(net, [])):
                continue
            flops = netlist.fan_in_flops(net)
            bits = {int(m.group(1)) for m in map(entry_flop.match, flops) if m}
            entries = [flop for flop in flops if entry_flop.match(flop)]
            if bits != {entry_bit} or len(entries) != FIFO_ENTRIES:
                continue
            states = []
            for stored in (1, 0):
                fixed = {}
                for flop in flops:
                    qn = netlist.cells[flop][1].get("QN")
                    if qn is None:
                        fail(f"flop {flop} has no QN")
                    fixed[qn] = 1 - stored if entry_flop.match(flop) else 1
                states.append(netlist.value(net, fixed, {}))
            if states == [1, 0]:
                choices.append((0, net))
            elif states == [0, 1]:
                choices.append((1, net))
        if not choices:
            fail(f"no net carries command address bit {bit}")
        inverted, net = min(choices)
        found.append((f"read_address[{bit}]", net, inverted))

    # Held response: the D cone of each held bit reads one net from the
    # configuration unit for the data and one shared net for the strobe.
    strobe_votes = {}
    data = {}
    for bit in range(RESPONSE_BITS):
        flop = f"u_ring_node.response_held_data[{bit}]$_DFFE_PP_"
        if flop not in netlist.cells:
            fail(f"no flop {flop}")
        pins = netlist.cells[flop][1]
        d_net, qn = pins["D"], pins["QN"]
        driver_name, _ = netlist.driver[d_net]
        master, driver_pins = netlist.cells[driver_name]
        roots = set()
        pending = [net for pin, net in driver_pins.items() if pin not in functions[master]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net == qn:
                continue
            seen.add(net)
            name, _ = netlist.driver[net]
            if unit(name) == "u_cfg":
                roots.add(net)
                continue
            if netlist.is_sequential(name):
                fail(f"held bit {bit} reads flop {name} besides itself")
            cell_master, cell_pins = netlist.cells[name]
            pending += [n for p, n in cell_pins.items() if p not in functions[cell_master]]
        data[bit] = (d_net, qn, driver_name, roots)
        for root in roots:
            strobe_votes[root] = strobe_votes.get(root, 0) + 1
    strobes = [net for net, votes in strobe_votes.items() if votes == RESPONSE_BITS]
    if len(strobes) != 1:
        fail(f"{len(strobes)} nets reach every held bit: {strobes}")
    strobe = strobes[0]

    # The strobe is active where D follows the data and not the flop
    active = None
    for level in (0, 1):
        follows = True
        for bit, (d_net, qn, _, roots) in data.items():
            (data_net,) = roots - {strobe}
            for data_value in (0, 1):
                for qn_value in (0, 1):
                    value = netlist.value(d_net, {strobe: level, data_net: data_value, qn: qn_value}, {})
                    follows &= value == netlist.value(d_net, {strobe: level, data_net: data_value, qn: 1 - qn_value}, {})
        if follows:
            active = level
    if active is None:
        fail("the held response's strobe has no level at which D follows the data")
    found.append(("read_valid", strobe, 1 - active))

    # Each released data net and the pin where the new stage cuts in
    cuts = []
    for bit, (d_net, qn, driver_name, roots) in sorted(data.items()):
        (data_net,) = roots - {strobe}
        high = netlist.value(d_net, {strobe: active, data_net: 1, qn: 0}, {})
        inverted = 0 if high == 1 else 1
        loads = [(name, pin) for name, pin in netlist.loads.get(data_net, []) if name == driver_name]
        if len(loads) != 1:
            fail(f"released data net {data_net} enters the held bit {bit}'s cone {len(loads)} times")
        found.append((f"released_data[{bit}]", data_net, inverted))
        cuts.append((bit, driver_name, loads[0][1]))

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/eco_nets.py from {args.netlist}\n")
        for port, net, inverted in found:
            out.write(f"dict set eco_inputs {{{port}}} [list {{{net}}} {inverted}]\n")
        for bit, name, pin in cuts:
            out.write(f"dict set eco_cuts {bit} [list {{{name}}} {pin}]\n")
    for port, net, inverted in found:
        print(f"eco nets: {port:18s} {net}{' (inverted)' if inverted else ''}", flush=True)
    print(f"eco nets: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()

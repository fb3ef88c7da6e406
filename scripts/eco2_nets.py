#!/usr/bin/env python3
# Released nets that the wrap flags read

import argparse
import random
import re

from eco_nets import Netlist, fail, read_functions

FIFO_ENTRIES = 8
ADDRESS_LSB = 16
ADDRESS_BITS = 8
RESPONSE_BITS = 16
FLAG_BITS = {"issued": 4, "kept": 5}
COUNT_FLOP = "u_row_counts.{}_count[31]$_SDFFE_PP0P_"
HELD_FLOP = "u_ring_node.response_held_data[{}]$_DFFE_PP_"
CLEAR_GATE = "u_cfg.u_active_gate.u_icg"


def say(message):
    print(f"flags nets: {message}", flush=True)


# Leaves of a net's combinational cone, or None past the depth or a flop
def cone_leaves(netlist, net, stops, depth=0):
    if net in stops:
        return {net}
    if depth > 8 or net not in netlist.driver:
        return None
    name, _ = netlist.driver[net]
    if netlist.is_sequential(name):
        return None
    master, pins = netlist.cells[name]
    leaves = set()
    for pin, input_net in pins.items():
        if pin in netlist.functions[master]:
            continue
        found = cone_leaves(netlist, input_net, stops, depth + 1)
        if found is None:
            return None
        leaves |= found
    return leaves


# Nets and cells of a register's data cone, down to flops and undriven nets
def data_cone(netlist, net):
    nets = set()
    leaves = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in nets:
            continue
        nets.add(current)
        if current not in netlist.driver:
            leaves.add(current)
            continue
        name, _ = netlist.driver[current]
        if netlist.is_sequential(name):
            leaves.add(current)
            continue
        master, pins = netlist.cells[name]
        pending += [n for pin, n in pins.items() if pin not in netlist.functions[master]]
    return nets, leaves


# Command address bits: nets out of the ring node whose fan-in holds FIFO
# entry bit 16 + k of every entry, with their polarity
def address_nets(netlist):
    entry_flop = re.compile(r"^u_ring_node\.u_fifo\.entry\[\d+\]\[(\d+)\]")
    found = {}
    for net, (name, _) in netlist.driver.items():
        if not name.startswith("u_ring_node."):
            continue
        if not any(load.startswith(("u_cfg.", "u_row_counts.")) for load, _ in netlist.loads.get(net, [])):
            continue
        flops = netlist.fan_in_flops(net)
        entries = [flop for flop in flops if entry_flop.match(flop)]
        bits = {int(entry_flop.match(flop).group(1)) for flop in entries}
        if len(bits) != 1 or len(entries) != FIFO_ENTRIES:
            continue
        bit = bits.pop() - ADDRESS_LSB
        if not 0 <= bit < ADDRESS_BITS:
            continue
        states = []
        for stored in (1, 0):
            fixed = {}
            for flop in flops:
                fixed[netlist.cells[flop][1]["QN"]] = 1 - stored if entry_flop.match(flop) else 1
            states.append(netlist.value(net, fixed, {}))
        if states in ([1, 0], [0, 1]):
            found[net] = (bit, 0 if states == [1, 0] else 1)
    for bit in range(ADDRESS_BITS):
        if bit not in {found_bit for found_bit, _ in found.values()}:
            fail(f"no net carries command address bit {bit}")
    return found


# Nets whose function of the address is 1 exactly where a set of address
# bits is all zero (or the inverse), found forward from the address nets
def zero_decodes(netlist, address):
    candidates = set()
    frontier = set(address)
    for _ in range(6):
        reached = set()
        for net in frontier:
            for cell, _ in netlist.loads.get(net, []):
                if netlist.is_sequential(cell):
                    continue
                master, pins = netlist.cells[cell]
                reached |= {n for pin, n in pins.items() if pin in netlist.functions[master]}
        reached -= candidates
        candidates |= reached
        frontier = reached
    decodes = []
    for net in sorted(candidates):
        leaves = cone_leaves(netlist, net, set(address))
        if not leaves:
            continue
        bits = sorted({address[leaf][0] for leaf in leaves})
        if len(bits) < 2:
            continue
        values = []
        for value in range(1 << len(bits)):
            fixed = {}
            for leaf in leaves:
                bit, inverted = address[leaf]
                fixed[leaf] = ((value >> bits.index(bit)) & 1) ^ inverted
            values.append(netlist.value(net, fixed, {}))
        if values == [1] + [0] * (len(values) - 1):
            decodes.append((tuple(bits), net, 0))
        elif values == [0] + [1] * (len(values) - 1):
            decodes.append((tuple(bits), net, 1))
    return decodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.platform)
    netlist = Netlist(args.netlist, functions)
    say(f"{len(netlist.cells)} cells read from {args.netlist}")
    found = []

    # Bit 31 of each count: its inverted output and its next value
    for count in FLAG_BITS:
        flop = COUNT_FLOP.format(count)
        if flop not in netlist.cells:
            fail(f"no flop {flop}")
        pins = netlist.cells[flop][1]
        found.append((f"{count}_count_31_n", pins["QN"], f"QN of {flop}"))
        found.append((f"{count}_count_31_next", pins["D"], f"D of {flop}"))

    # The counts' clear is the enable of the active set's clock gate
    if CLEAR_GATE not in netlist.cells:
        fail(f"no clock gate {CLEAR_GATE}")
    found.append(("counts_clear", netlist.cells[CLEAR_GATE][1]["ENA"], f"ENA of {CLEAR_GATE}"))

    # Held response: the read strobe, which reaches every held bit's data
    # cone and decides alone between holding the bit and loading it
    cones = {}
    for bit in range(RESPONSE_BITS):
        flop = HELD_FLOP.format(bit)
        if flop not in netlist.cells:
            fail(f"no flop {flop}")
        pins = netlist.cells[flop][1]
        cones[bit] = (pins["D"], pins["QN"], *data_cone(netlist, pins["D"]))
    shared = set.intersection(*(nets for _, _, nets, _ in cones.values()))
    random.seed(1)

    # Hold at one level, follow the data without the flop at the other
    def strobe_level(net, samples):
        for level in (0, 1):
            exact = True
            for d_net, qn, _, leaves in cones.values():
                if qn not in leaves or net == d_net:
                    return None
                for _ in range(samples):
                    fixed = {leaf: random.randint(0, 1) for leaf in leaves}
                    fixed[net] = level
                    if netlist.value(d_net, fixed, {}) != 1 - fixed[qn]:
                        exact = False
                        break
                    fixed[net] = 1 - level
                    first = netlist.value(d_net, fixed, {})
                    fixed[qn] = 1 - fixed[qn]
                    if netlist.value(d_net, fixed, {}) != first:
                        exact = False
                        break
                if not exact:
                    break
            if exact:
                return level
        return None

    strobes = []
    for net in sorted(shared):
        if strobe_level(net, 2) is not None and (level := strobe_level(net, 32)) is not None:
            strobes.append((net, level))
    say(f"nets that hold every held bit at one level and load it at the other: {strobes}")

    # Take the one nearest the flops
    def depth(net):
        total = 0
        for d_net, _, _, _ in cones.values():
            frontier, seen, steps = {d_net}, set(), 0
            while net not in frontier:
                seen |= frontier
                reached = set()
                for current in frontier:
                    name, _ = netlist.driver[current]
                    if netlist.is_sequential(name):
                        continue
                    master, pins = netlist.cells[name]
                    reached |= {n for pin, n in pins.items() if pin not in netlist.functions[master]
                                and n in netlist.driver}
                frontier = reached - seen
                steps += 1
            total += steps
        return total

    strobes = sorted(strobes, key=lambda item: (depth(item[0]), item[0]))[:1]
    if len(strobes) != 1:
        fail(f"{len(strobes)} nets hold every held bit at one level: {strobes}")
    strobe, idle_level = strobes[0]
    found.append(("read_strobe" if idle_level == 0 else "read_strobe_n", strobe,
                  f"holds every held response bit at {idle_level}"))

    # The data inputs of the held status bits, which the flags join
    for count, bit in FLAG_BITS.items():
        flop = HELD_FLOP.format(bit)
        found.append((f"held_{bit}_flop", flop, "held response flop"))
        found.append((f"held_{bit}_data", netlist.cells[flop][1]["D"], f"D of {flop}"))

    # Status select: address 0x00 from the decodes that the design has, one
    # for bits 4 to 7 and one for bits 2 and 3, and bits 0 and 1 alone
    address = address_nets(netlist)
    decodes = zero_decodes(netlist, address)
    for bits, name in (((4, 5, 6, 7), "address_7_4_zero"), ((2, 3), "address_3_2_zero")):
        choices = sorted((inverted, len(netlist.loads.get(net, [])), net) for found_bits, net, inverted in decodes
                         if found_bits == bits)
        if not choices:
            fail(f"no net decodes address bits {bits} at zero")
        inverted, _, net = choices[0]
        found.append((name + ("_n" if inverted else ""), net, f"address bits {bits[-1]} to {bits[0]} all zero"))
    for bit in (0, 1):
        choices = sorted((inverted, net) for net, (found_bit, inverted) in address.items() if found_bit == bit)
        inverted, net = choices[0]
        found.append((f"address_{bit}" + ("_n" if inverted else ""), net, f"command address bit {bit}"))

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/eco2_nets.py from {args.netlist}\n")
        for name, net, note in found:
            out.write(f"dict set eco2_nets {name} {{{net}}}\n")
    for name, net, note in found:
        say(f"{name:22s} {net}  ({note})")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()

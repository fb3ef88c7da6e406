#!/usr/bin/env python3
# ECO 2 test case on B's layout

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_floorplan as floorplan  # noqa: E402
import check_spares  # noqa: E402
import used_spares  # noqa: E402

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print(f"eco2 case: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"eco2 case: {message}", flush=True)


def place(design, inst):
    component = design["components"][inst]
    return component["x"] / design["dbu"], component["y"] / design["dbu"]


def pick_gate(design, netlist, near):
    """The design's NOR2 nearest the spare whose inputs are driven off tie nets and whose output has a second
    load, which the spare can take over."""
    best = None
    for inst, component in design["components"].items():
        if not component["master"].startswith("NOR2") or inst.startswith("spare_"):
            continue
        nets = netlist.pin_net[inst]
        if not all(pin in nets for pin in ("A", "B", "Y")):
            continue
        drivers = [netlist.driver.get(nets[pin]) for pin in ("A", "B")]
        if any(d is None or (d[0] != "PIN" and netlist.master(d[0]).startswith("TIE")) for d in drivers):
            continue
        loads = [load for load in netlist.loads.get(nets["Y"], []) if load[0] != "PIN"]
        if len(loads) < 2:
            continue
        distance = math.dist(place(design, inst), near)
        if best is None or distance < best[0]:
            best = (distance, inst, loads[-1])
    if best is None:
        fail("the DEF has no NOR2 that a spare can stand in for")
    return best


def pick_flop(design, netlist, chains, claimed, near):
    """The core_clk chain flop nearest the spare flop, with SE behind scan_en and no synchronizer, ahead of which
    the spare goes."""
    best = None
    for index, flops in chains.items():
        if claimed[index]["clock"] != "core_clk":
            continue
        for place_in_chain, inst in enumerate(flops):
            nets = netlist.pin_net.get(inst, {})
            if not all(pin in nets for pin in ("D", "SI", "SE")) or floorplan.SYNC_FIRST.search(inst):
                continue
            if not check_spares.scan_enable_path(netlist, nets["SE"]):
                continue
            distance = math.dist(place(design, inst), near)
            if best is None or distance < best[0]:
                best = (distance, index, place_in_chain, inst)
    if best is None:
        fail("no core_clk chain flop has SE behind scan_en")
    return best


class DefText:
    """Pin lists of the DEF's nets, edited in place on the text."""

    def __init__(self, lines):
        self.lines = lines
        self.raw = {}
        start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
        for i in range(start + 1, len(lines)):
            if lines[i].startswith("END COMPONENTS"):
                break
            words = lines[i].split()
            if len(words) > 2 and words[0] == "-":
                self.raw[floorplan.plain(words[1])] = words[1]
        self.nets_start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
        self.nets_end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
        self.net_line = {}
        for i in range(self.nets_start + 1, self.nets_end):
            if self.lines[i].startswith("    - "):
                name = self.lines[i].split()[1]
                self.net_line[floorplan.plain(name)] = (i, name)

    def statement(self, net):
        if net not in self.net_line:
            fail(f"no net {net} in the DEF")
        start, _ = self.net_line[net]
        end = start
        while not self.lines[end].rstrip().endswith(";"):
            end += 1
        return start, end + 1

    def remove(self, net, inst, pin):
        start, end = self.statement(net)
        tuple_text = f" ( {self.raw[inst]} {pin} )"
        for i in range(start, end):
            if tuple_text in self.lines[i]:
                self.lines[i] = self.lines[i].replace(tuple_text, "", 1)
                return
        fail(f"{inst}/{pin} is not on {net}")

    def add(self, net, inst, pin):
        start, name = self.net_line[net]
        head = f"    - {name} "
        self.lines[start] = head + f"( {self.raw[inst]} {pin} ) " + self.lines[start][len(head):]

    def create(self, net, pins):
        tuples = " ".join(f"( {self.raw[inst]} {pin} )" for inst, pin in pins)
        self.lines.insert(self.nets_end, f"    - {net} {tuples} + USE SIGNAL ;\n")
        count = int(self.lines[self.nets_start].split()[1]) + 1
        self.lines[self.nets_start] = f"NETS {count} ;\n"
        self.nets_end += 1


class VerilogText:
    """Pin connections of the netlist's instances, edited in place on the text."""

    def __init__(self, text):
        self.text = text

    def span(self, inst):
        name = inst if SIMPLE.match(inst) else "\\" + inst + " "
        match = re.search(rf"^\s*\w+\s+{re.escape(name)}\s*\(", self.text, re.M)
        if not match:
            fail(f"no instance {inst} in the netlist")
        end = self.text.index(");", match.end())
        return match.start(), end + 2

    def pins(self, inst):
        start, end = self.span(inst)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", self.text[start:end]):
            # Keep the space that ends an escaped name
            pins[pin] = net.strip() + (" " if net.startswith("\\") else "")
        return pins

    def connect(self, inst, pin, net):
        start, end = self.span(inst)
        body = self.text[start:end]
        pattern = re.compile(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        if pattern.search(body):
            body = pattern.sub(lambda _: f".{pin}({net})", body, count=1)
        else:
            body = body[:-2] + f",\n    .{pin}({net}));"
        self.text = self.text[:start] + body + self.text[end:]

    def declare(self, after, nets):
        line = f" wire {after};\n"
        at = self.text.find(line)
        if at < 0:
            fail(f"the netlist declares no wire {after}")
        at += len(line)
        self.text = self.text[:at] + "".join(f" wire {net};\n" for net in nets) + self.text[at:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--group", default="spare_26")
    parser.add_argument("--out", required=True, help="folder for the DEF, netlist, table and chain list")
    args = parser.parse_args()

    # Read B's layout
    lef = {"macros": {}, "layers": {}, "layer_order": [], "vias": {}, "sites": {}}
    try:
        floorplan.read_lef(floorplan.default_lefs(), lef)
        say(f"reading {args.def_file}")
        design = floorplan.read_def(args.def_file)
        chains, claimed = floorplan.read_chains(args.chains)
        lines = open(args.def_file).readlines()
        verilog = VerilogText(open(args.netlist).read())
    except (OSError, floorplan.CheckError, ValueError) as error:
        fail(f"cannot read the inputs: {error}")
    netlist = floorplan.Netlist(design, lef)
    gate = f"{args.group}_nor2"
    flop = f"{args.group}_flop"
    low = f"{args.group}_low"
    gate_out = f"{gate}_out"
    flop_out = f"{flop}_out"
    for inst in (gate, flop):
        if inst not in design["components"]:
            fail(f"no {inst} in the DEF")

    # Pick the gate that the spare NOR2 stands in for, and the load it takes over
    distance, donor, (load, load_pin) = pick_gate(design, netlist, place(design, gate))
    donor_nets = netlist.pin_net[donor]
    say(f"{gate} takes the inputs of {donor}, {distance:.1f} um away, and drives its load {load}/{load_pin}")

    # Pick the chain link that the spare flop cuts
    distance, index, at, follower = pick_flop(design, netlist, chains, claimed, place(design, flop))
    follower_nets = netlist.pin_net[follower]
    leaf = netlist.pin_net[flop].get("CLK")
    say(f"{flop} goes ahead of {follower} in chain {index} at place {at}, {distance:.1f} um away, "
        f"clocked from {leaf}")

    # Rewire the DEF's pin lists
    edit = DefText(lines)
    for inst, pin in ((gate, "A"), (gate, "B"), (flop, "D"), (flop, "SE"), (flop, "SI")):
        edit.remove(low, inst, pin)
    edit.add(donor_nets["A"], gate, "A")
    edit.add(donor_nets["B"], gate, "B")
    edit.remove(donor_nets["Y"], load, load_pin)
    edit.create(gate_out, [(gate, "Y"), (load, load_pin)])
    edit.remove(follower_nets["SI"], follower, "SI")
    edit.add(follower_nets["SI"], flop, "SI")
    edit.add(follower_nets["D"], flop, "D")
    edit.add(follower_nets["SE"], flop, "SE")
    edit.create(flop_out, [(flop, "QN"), (follower, "SI")])

    # Rewire the netlist the same way, with the nets as the netlist names them
    donor_pins = verilog.pins(donor)
    follower_pins = verilog.pins(follower)
    verilog.connect(gate, "A", donor_pins["A"])
    verilog.connect(gate, "B", donor_pins["B"])
    verilog.connect(gate, "Y", gate_out)
    verilog.connect(load, load_pin, gate_out)
    verilog.connect(flop, "D", follower_pins["D"])
    verilog.connect(flop, "SE", follower_pins["SE"])
    verilog.connect(flop, "SI", follower_pins["SI"])
    verilog.connect(flop, "QN", flop_out)
    verilog.connect(follower, "SI", flop_out)
    verilog.declare(low, [gate_out, flop_out])

    # Put the spare flop into its chain
    chain_lines = open(args.chains).read().splitlines(keepends=True)
    header = next(i for i, line in enumerate(chain_lines) if re.match(rf"chain {index} \w+ \d+$", line.rstrip()))
    words = chain_lines[header].split()
    chain_lines[header] = f"chain {index} {words[2]} {int(words[3]) + 1}\n"
    chain_lines.insert(header + 1 + at, f"  {flop}\n")

    # Write the case
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "8_final.def"), "w") as out:
        out.writelines(edit.lines)
    with open(os.path.join(args.out, "8_final.v"), "w") as out:
        out.write(verilog.text)
    with open(os.path.join(args.out, "7_1_scan_chains.txt"), "w") as out:
        out.writelines(chain_lines)
    rows = [
        (gate, "nor2", args.group, gate_out, f"NOR of {donor} for {load}/{load_pin}", "-"),
        (flop, "flop", args.group, flop_out, f"scan stage ahead of {follower} in chain {index}", leaf),
    ]
    with open(os.path.join(args.out, "7_1_spares_used.tsv"), "w") as out:
        out.write("\t".join(used_spares.HEADER) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    say(f"wrote 8_final.def, 8_final.v, 7_1_scan_chains.txt and 7_1_spares_used.tsv with {len(rows)} used "
        f"spares to {args.out}")


if __name__ == "__main__":
    main()

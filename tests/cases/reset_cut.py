#!/usr/bin/env python3
# Netlist copy with the reset of one register cut

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", re.M)
MODULE = re.compile(r"^module\s+(\w+)(.*?)^endmodule", re.M | re.S)

# Stop the walk back from the register's D or ENA pin after this many gates
CONE_DEPTH = 6

# flops, latches, clock gates and macros of the kit
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ICG|fakeram|fakeregfile)")


def fail(message):
    print(f"reset cut: FAIL {message}", flush=True)
    sys.exit(1)


def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        for match in MODULE.finditer(open(path).read()):
            outputs[match.group(1)] = set(OUTPUT.findall(match.group(2)))
    return outputs


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master == "module":
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.strip().lstrip("\\")] = {"master": master, "pins": pins, "span": match.span(3)}
    return text, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="file list of the cell and macro models")
    parser.add_argument("--register", required=True, help="flop or clock gate whose reset is cut")
    parser.add_argument("--reset-source", default="u_core_reset.u_reset_merge")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read pin directions and the netlist
    model_files = [line.strip() for line in open(args.models) if line.strip()]
    outputs = read_outputs(model_files)
    text, cells = read_netlist(args.netlist)
    print(f"reset cut: {len(cells)} instances in {args.netlist}", flush=True)
    if args.reset_source not in cells:
        fail(f"{args.netlist} has no instance {args.reset_source}")

    # Take the register by its RTL name, with or without the suffix that
    # synthesis gives a flop
    if args.register not in cells:
        matches = [name for name in cells if name.startswith(args.register + "$")]
        if len(matches) != 1:
            fail(f"{args.netlist} has {len(matches)} instances named {args.register}, not one")
        args.register = matches[0]
    for name, cell in cells.items():
        if cell["master"] not in outputs:
            fail(f"no model gives the pins of {cell['master']} ({name})")

    drivers = {}
    loads = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in outputs[cell["master"]]:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    def is_register(name):
        return bool(SEQUENTIAL.match(cells[name]["master"]))

    def output_nets(name):
        cell = cells[name]
        return [net for pin, net in cell["pins"].items() if pin in outputs[cell["master"]]]

    # Follow the reset through buffers and inverters, 1 where it is asserted
    source = cells[args.reset_source]
    reset_nets = {source["pins"]["Y"]: 1}
    pending = list(reset_nets)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            master = cells[name]["master"]
            if pin == "A" and re.match(r"(BUF|INV)", master):
                out = cells[name]["pins"]["Y"]
                if out not in reset_nets:
                    reset_nets[out] = reset_nets[net] ^ master.startswith("INV")
                    pending.append(out)
    print(f"reset cut: the reset from {args.reset_source} reaches {len(reset_nets)} nets", flush=True)

    # Walk back from D or ENA and take every gate input on the reset tree
    register = cells[args.register]
    start_pin = "ENA" if register["master"].startswith("ICG") else "D"
    if start_pin not in register["pins"]:
        fail(f"{args.register} ({register['master']}) has no {start_pin} pin")
    cuts = []
    seen = set()
    frontier = [register["pins"][start_pin]]
    for _ in range(CONE_DEPTH):
        next_frontier = []
        for net in frontier:
            name = drivers.get(net)
            if name is None or name in seen or is_register(name) or name == args.reset_source:
                continue
            seen.add(name)
            cell = cells[name]
            for pin, input_net in cell["pins"].items():
                if pin in outputs[cell["master"]]:
                    continue
                if input_net in reset_nets:
                    cuts.append((name, pin, reset_nets[input_net]))
                else:
                    next_frontier.append(input_net)
        frontier = next_frontier
    if not cuts:
        fail(f"no gate within {CONE_DEPTH} of pin {start_pin} of {args.register} takes the reset")

    # Tie each reset input to its idle level
    bodies = {}
    for name, pin, asserted in cuts:
        start, end = cells[name]["span"]
        body = bodies.get(name, text[start:end])
        net = cells[name]["pins"][pin]
        tied = "1'b0" if asserted else "1'b1"
        body, count = re.subn(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(net)), f".{pin}({tied})", body)
        if count != 1:
            fail(f"cannot rewrite pin {pin} of {name}")
        bodies[name] = body
        print(f"reset cut: {name} ({cells[name]['master']}) pin {pin} tied to {tied}", flush=True)
        for net in output_nets(name):
            for load, load_pin in loads.get(net, []):
                print(f"reset cut:   it drives {load} ({cells[load]['master']}) pin {load_pin}", flush=True)
    for name in sorted(bodies, key=lambda name: cells[name]["span"], reverse=True):
        start, end = cells[name]["span"]
        text = text[:start] + bodies[name] + text[end:]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"reset cut: {args.out} has no reset for {args.register}", flush=True)


if __name__ == "__main__":
    main()

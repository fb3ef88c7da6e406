#!/usr/bin/env python3
# Spare cell check

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
import used_spares  # noqa: E402

# Cells of a group by kind, as kit cells without their threshold flavor
KINDS = {
    "tie": "TIELOx1", "inv": "INVx2", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1",
    "and2": "AND2x2", "or2": "OR2x2", "ao21": "AO21x1", "oa21": "OA21x2", "xor2": "XOR2x1",
    "flop": "SDFHx1",
}
SPARE = re.compile(r"^(spare_\d+)_(\w+)$")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
TIE_PIN = "L"
FLOP_TIED = ("D", "SI", "SE")
CLOCK_PORT = "core_clk"
SCAN_ENABLE_PORT = "scan_en"

# The flow aims at one spare gate or flop for every hundred cells that it
# counts at the floorplan, buffers and ties included, and never places
# fewer groups than that. Against the synthesized logic cells, which leave
# buffers and ties out, the share therefore starts a little above 1%, and
# the grid's last step adds at most a row of groups (12 of 60 on B's grid,
# 0.23 points). Below 0.95% groups were lost, above 1.5% the grid is off.
SHARE_MIN = 0.0095
SHARE_MAX = 0.015

# Spread in grid pitches. Inside the grid a point of the logic area lies
# at most half a grid diagonal (0.7 pitch) from a group, and about 1.2
# pitches next to a macro, where grid points fall away. Groups on the grid
# stand about a pitch apart, less the few um that legalization moves them.
REACH = 1.5
GAP = 0.75

# The flow keeps every group this far from a macro, and slides a blocked
# group along its row by whole sites
KEEPOUT = 3.0
SITE = 0.054
SAMPLE_STEP = 0.5

# Print at most this many failures of one check
SHOWN = 20

# Legalization and repair after the spares are put down move a cell by a
# few um. Beyond this it has left its group's place.
DRIFT = 5.0


class CheckError(Exception):
    pass


def kit_base(master):
    match = KIT_CELL.match(master)
    return (match.group(1), match.group(2)) if match else (master, None)


def read_list(path):
    groups = {}
    pitch = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "pitch" and len(words) == 2 and pitch is None and not groups:
                pitch = float(words[1])
            elif words[0] == "group" and len(words) == 4:
                current = {"x": float(words[2]), "y": float(words[3]), "cells": []}
                groups[words[1]] = current
            elif len(words) == 2 and line.startswith("  ") and current is not None:
                current["cells"].append((words[0], words[1]))
            else:
                raise CheckError(f"{path}:{number}: cannot read the line {line.rstrip()!r}")
    if not groups:
        raise CheckError(f"{path} lists no group")
    if pitch is None or pitch <= 0:
        raise CheckError(f"{path} gives no pitch line ahead of its groups")
    return groups, pitch


def read_logic_cells(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "logic_cells":
                return int(words[1])
    raise CheckError(f"{path} gives no logic_cells line")


class Context:
    def __init__(self, args):
        self.args = args
        self.lef = {"macros": {}, "layers": {}, "layer_order": [], "vias": {}, "sites": {}}
        self.design = None
        self.netlist = None
        self.groups = defaultdict(dict)
        self.listed = {}
        self.pitch = None
        self.used = {}

    def say(self, text):
        print(f"  {text}", flush=True)

    def box(self, inst):
        return floorplan.component_box(self.design, self.lef, self.design["components"][inst])

    def um(self, value):
        return value / self.design["dbu"]


def load(context):
    args = context.args
    print(f"reading {len(args.lef)} LEF files", flush=True)
    floorplan.read_lef(args.lef, context.lef)
    print(f"reading {args.def_file}", flush=True)
    context.design = floorplan.read_def(args.def_file)
    context.netlist = floorplan.Netlist(context.design, context.lef)
    for name in context.design["components"]:
        match = SPARE.match(name)
        if match:
            context.groups[match.group(1)][match.group(2)] = name
    print(f"reading {args.spares}", flush=True)
    context.listed, context.pitch = read_list(args.spares)
    if args.used:
        print(f"reading {args.used}", flush=True)
        context.used = used_spares.read_used(args.used)


def check_groups(context):
    failures = []
    design = context.design
    placed = set(context.groups)
    listed = set(context.listed)
    for prefix in sorted(listed - placed):
        failures.append(f"group {prefix} of the list is not in the DEF")
    for prefix in sorted(placed - listed):
        failures.append(f"group {prefix} of the DEF is not in the list")
    flavors = defaultdict(int)
    for prefix in sorted(placed):
        cells = context.groups[prefix]
        missing = [kind for kind in KINDS if kind not in cells]
        if missing:
            failures.append(f"group {prefix} lacks {', '.join(missing)}")
        for kind, inst in sorted(cells.items()):
            if kind not in KINDS:
                failures.append(f"{inst} is of no planned kind")
                continue
            base, flavor = kit_base(design["components"][inst]["master"])
            if base != KINDS[kind] or flavor is None:
                failures.append(f"{inst} is a {design['components'][inst]['master']}, not a {KINDS[kind]}")
            flavors[flavor] += 1
            if design["components"][inst]["status"] not in ("PLACED", "FIXED"):
                failures.append(f"{inst} is not placed")
        if prefix in context.listed:
            names = {name for name, _ in context.listed[prefix]["cells"]}
            if names != {f"{prefix}_{kind}" for kind in KINDS}:
                failures.append(f"the list gives group {prefix} the cells {', '.join(sorted(names))}")
    cells = sum(len(c) for c in context.groups.values())
    context.say(f"{len(placed)} groups, {cells} cells in the DEF, {len(listed)} groups in the list")
    context.say("threshold flavors: " + ", ".join(f"{flavor or 'none'} {count}"
                                                  for flavor, count in sorted(flavors.items(), key=str)))
    return failures


def clock_path(netlist, net):
    """The port behind a clock net and the cells on the way, or None where logic or a gate drives it."""
    path = []
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None, path + ["undriven"]
        if driver[0] == "PIN":
            return driver[1], path
        inst = driver[0]
        path.append(inst)
        if not floorplan.is_repeater(netlist, inst):
            return None, path
        inputs = netlist.signal_inputs(inst)
        net = netlist.pin_net[inst].get(inputs[0])
        if net is None:
            return None, path + ["open input"]
    return None, path + ["too deep"]


def scan_enable_path(netlist, net):
    """True where the scan enable port drives a net in its own polarity through buffers and inverters alone.
    Repair puts inverter pairs into the scan enable tree as well as buffers."""
    inverted = False
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return False
        if driver[0] == "PIN":
            return driver[1] == SCAN_ENABLE_PORT and not inverted
        inst = driver[0]
        if not floorplan.is_repeater(netlist, inst):
            return False
        inverted ^= netlist.master(inst).startswith("INV")
        net = netlist.pin_net[inst].get(netlist.signal_inputs(inst)[0])
        if net is None:
            return False
    return False


def judge_used(context, inst, kind, tree, counts):
    """A used spare by its new connections: inputs driven and off the tie nets, outputs loaded, and a flop
    clocked from a core_clk leaf with SE behind scan_en."""
    failures = []
    design = context.design
    netlist = context.netlist
    row = context.used[inst]
    pins = floorplan.macro_of(context.lef, design["components"][inst]["master"])["pins"]
    for pin, info in sorted(pins.items()):
        if info["use"] in ("POWER", "GROUND"):
            continue
        net = netlist.pin_net[inst].get(pin)
        before = len(failures)
        if net is None:
            failures.append(f"used {inst} {pin} is open")
            continue
        if info["direction"] == "OUTPUT":
            drivers = [p for p in design["nets"][net]["pins"] if p[0] != "PIN" and p != (inst, pin)
                       and floorplan.macro_of(context.lef, design["components"][p[0]]["master"])["pins"]
                       .get(p[1], {}).get("direction") == "OUTPUT"]
            loads = [p for p in netlist.loads.get(net, []) if p != (inst, pin)]
            if drivers:
                failures.append(f"used {inst} output {pin} shares net {net} with the driver {'/'.join(drivers[0])}")
            if not loads:
                failures.append(f"used {inst} output {pin} drives {net}, which has no load")
            if floorplan.plain(net) != floorplan.plain(row["signal"]):
                failures.append(f"used {inst} output {pin} drives {net}, where the table gives {row['signal']}")
            counts["outputs"] += len(failures) == before
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            failures.append(f"used {inst} input {pin} is on {net}, which nothing drives")
        elif driver[0] != "PIN" and netlist.master(driver[0]).startswith("TIE"):
            failures.append(f"used {inst} input {pin} is on the tie net {net}")
        elif kind == "flop" and pin == "CLK":
            root, path = clock_path(netlist, net)
            if root != CLOCK_PORT or (tree and not path):
                failures.append(f"used {inst} CLK is on {net}, which is no {CLOCK_PORT} leaf")
            if floorplan.plain(net) != floorplan.plain(row["leaf"]):
                failures.append(f"used {inst} CLK is on {net}, where the table gives the leaf {row['leaf']}")
            counts["clocks"] += len(failures) == before
        elif kind == "flop" and pin == "SE" and not scan_enable_path(netlist, net):
            failures.append(f"used {inst} SE is on {net}, which {SCAN_ENABLE_PORT} does not drive in its own "
                            "polarity through buffers and inverters alone")
        else:
            counts["inputs"] += 1
    return failures


def check_connections(context):
    failures = []
    design = context.design
    netlist = context.netlist
    lef = context.lef
    port = design["pins"].get(CLOCK_PORT)
    if port is None:
        raise CheckError(f"the DEF has no port {CLOCK_PORT}")
    port_net = port["net"]
    tree = any(inst != "PIN" and floorplan.is_repeater(netlist, inst) for inst, _ in netlist.loads.get(port_net, []))
    context.say(f"{CLOCK_PORT} " + ("drives a clock tree, so each spare flop takes a leaf of it" if tree
                                   else "drives the registers directly, before the clock tree"))
    depths = defaultdict(int)
    open_outputs = 0
    tied_inputs = 0
    used_counts = defaultdict(int)
    for prefix in sorted(context.groups):
        cells = context.groups[prefix]
        members = set(cells.values())
        tie = cells.get("tie")
        low = netlist.pin_net[tie].get(TIE_PIN) if tie else None
        if low is None:
            failures.append(f"group {prefix} has no tie net")
            continue
        strangers = [f"{inst}/{pin}" for inst, pin in design["nets"][low]["pins"] if inst not in members]
        if strangers:
            failures.append(f"tie net {low} of group {prefix} also reaches {', '.join(strangers[:3])}")
        for kind, inst in sorted(cells.items()):
            if kind not in KINDS or kind == "tie":
                continue
            if inst in context.used:
                failures += judge_used(context, inst, kind, tree, used_counts)
                continue
            pins = floorplan.macro_of(lef, design["components"][inst]["master"])["pins"]
            for pin, info in sorted(pins.items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = netlist.pin_net[inst].get(pin)
                if info["direction"] == "OUTPUT":
                    others = [p for p in design["nets"][net]["pins"] if p != (inst, pin)] if net else []
                    if others:
                        failures.append(f"{inst} output {pin} is connected, on net {net} with "
                                        f"{len(others)} other pin{'s' if len(others) > 1 else ''} "
                                        f"such as {'/'.join(others[0])}")
                    else:
                        open_outputs += 1
                elif kind == "flop" and pin == "CLK":
                    root, path = clock_path(netlist, net) if net else (None, ["open"])
                    if root != CLOCK_PORT:
                        failures.append(f"{inst} CLK is on {net}, which {CLOCK_PORT} does not drive through "
                                        f"buffers alone ({' '.join(path[-2:]) or 'no cell'})")
                    elif tree and not path:
                        failures.append(f"{inst} CLK is on the port net {net}, not on a leaf of the clock tree")
                    else:
                        depths[len(path)] += 1
                elif kind != "flop" or pin in FLOP_TIED:
                    if net != low:
                        failures.append(f"{inst} input {pin} is on {net or 'no net'}, not on the tie net {low}")
                    else:
                        tied_inputs += 1
                else:
                    failures.append(f"{inst} has an unplanned input {pin}")
    context.say(f"{tied_inputs} inputs on their group's tie net, {open_outputs} outputs open")
    if context.used:
        context.say(f"{len(context.used)} used spares judged by their new connections: "
                    f"inputs driven off the tie nets {used_counts['inputs']}, "
                    f"outputs loaded on their signal {used_counts['outputs']}, "
                    f"flop clocks on their leaf {used_counts['clocks']}")
    context.say("spare flop clocks: " + ", ".join(f"{count} behind {depth} buffers"
                                                  for depth, count in sorted(depths.items())))
    return failures


def check_chains(context):
    failures = []
    spares = {inst for cells in context.groups.values() for inst in cells.values()}
    used_flops = sorted(inst for inst, row in context.used.items() if row["kind"] == "flop")
    for path in context.args.chains:
        chains, _ = floorplan.read_chains(path)
        flops = sum(len(names) for names in chains.values())
        found = [(index, inst) for index, names in sorted(chains.items()) for inst in names if inst in spares]
        for index, inst in found:
            if inst not in used_flops:
                failures.append(f"{inst} is in chain {index} of {path}")
        context.say(f"{path}: {len(chains)} chains of {flops} flops, {len(found)} spare cells among them")

        # Each used flop stands in exactly one chain of the list
        for inst in used_flops:
            where = [index for index, names in sorted(chains.items()) for name in names if name == inst]
            if len(where) != 1:
                failures.append(f"used {inst} is in {len(where)} chains of {path}, not in exactly one"
                                + (f" ({', '.join(str(index) for index in where)})" if where else ""))
            else:
                place = chains[where[0]].index(inst)
                context.say(f"used {inst} in chain {where[0]} at place {place} of {len(chains[where[0]])}")
    if not context.args.chains:
        failures.append("no chain list given")
    return failures


def check_usage(context, table):
    """Spares used and left by group, with the table's rows held to the DEF."""
    failures = []
    kinds = [kind for kind in KINDS if kind != "tie"]
    for inst, row in sorted(context.used.items()):
        if context.groups.get(row["group"], {}).get(row["kind"]) != inst:
            failures.append(f"{inst} of {context.args.used} is no spare cell of the DEF")
    rows = []
    left = defaultdict(int)
    for prefix in sorted(context.groups):
        cells = context.groups[prefix]
        used = [kind for kind in kinds if cells.get(kind) in context.used]
        spare = [kind for kind in kinds if kind in cells and kind not in used]
        for kind in spare:
            left[kind] += 1
        rows.append((prefix, used, spare))
        if used:
            context.say(f"{prefix}  used {' '.join(used)}  left {' '.join(spare) or 'none'}")
    touched = sum(1 for _, used, _ in rows if used)
    context.say(f"spares used {len(context.used)}, groups touched {touched}, groups untouched {len(rows) - touched}")
    context.say("left by kind: " + ", ".join(f"{kind} {left[kind]}" for kind in kinds))
    if table:
        with open(table, "w") as out:
            out.write("group,used,left,used_count,left_count\n")
            for prefix, used, spare in rows:
                out.write(f"{prefix},{' '.join(used)},{' '.join(spare)},{len(used)},{len(spare)}\n")
        context.say(f"table of spares used and left written to {table}")
    return failures


def check_count(context):
    failures = []
    design = context.design
    logic = read_logic_cells(context.args.logic_cells)
    spares = sum(1 for cells in context.groups.values() for kind in cells if kind != "tie")
    share = spares / logic
    context.say(f"{spares} spare gates and flops, ties left out, for {logic} synthesized logic cells "
                f"({context.args.logic_cells}): {100 * share:.2f}%, planned {100 * SHARE_MIN:.2f}% "
                f"to {100 * SHARE_MAX:.2f}%")
    placed = 0
    for name, component in design["components"].items():
        master = component["master"]
        if SPARE.match(name) or floorplan.is_macro(context.lef, master) or floorplan.is_physical(context.lef, master):
            continue
        if master.startswith(("TIE", "FILLER", "DECAP")):
            continue
        placed += 1
    context.say(f"{placed} other placed standard cells without ties and fill: {100 * spares / placed:.2f}%")
    if not SHARE_MIN <= share <= SHARE_MAX:
        failures.append(f"spares are {100 * share:.2f}% of the logic cells, outside {100 * SHARE_MIN:.2f}% "
                        f"to {100 * SHARE_MAX:.2f}%")
    return failures


def group_width(context):
    width = 0.0
    for kind, base in KINDS.items():
        width += floorplan.macro_of(context.lef, f"{base}_ASAP7_75t_R")["size"][0]
    return width


def logic_area(context, width):
    """Stretches of row, as (y, x_low, x_high) in um, where a group could stand."""
    design = context.design
    keepout = KEEPOUT * design["dbu"]
    blocks = [floorplan.component_box(design, context.lef, c) for c in floorplan.macros(design, context.lef).values()]
    blocks = [(b[0] - keepout, b[1] - keepout, b[2] + keepout, b[3] + keepout) for b in blocks]
    stretches = []
    for row in floorplan.row_boxes(design, context.lef):
        pieces = [(row[0], row[2])]
        for block in blocks:
            if block[1] >= row[3] or block[3] <= row[1]:
                continue
            cut = []
            for low, high in pieces:
                if block[2] <= low or block[0] >= high:
                    cut.append((low, high))
                    continue
                if block[0] > low:
                    cut.append((low, block[0]))
                if block[2] < high:
                    cut.append((block[2], high))
            pieces = cut
        y = context.um((row[1] + row[3]) / 2)
        stretches += [(y, context.um(low), context.um(high)) for low, high in pieces
                      if context.um(high - low) >= width]
    return stretches


def far_regions(points, size=5.0):
    """Join points into regions of neighbouring bins of the given size."""
    bins = defaultdict(list)
    for point in points:
        bins[(int(point[1] // size), int(point[2] // size))].append(point)
    regions = []
    seen = set()
    for start in bins:
        if start in seen:
            continue
        seen.add(start)
        todo = [start]
        members = []
        while todo:
            key = todo.pop()
            members += bins[key]
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    near = (key[0] + dx, key[1] + dy)
                    if near in bins and near not in seen:
                        seen.add(near)
                        todo.append(near)
        regions.append(members)
    return regions


def slide(west, y, group, row_height, core, blocks, keepout, reach, site, others):
    """The flow moves a blocked group along its row, a site at a time west then east, to the nearest clear place
    a whole pitch from every other group."""
    for shift in range(site, reach + 1, site):
        for candidate in (west - shift, west + shift):
            if group_clear(candidate, y, group, row_height, core, blocks, keepout) and all(
                    math.hypot(candidate - x, y - other_y) >= 2 * reach for x, other_y in others):
                return candidate
    return None


def group_clear(x, y, group, row_height, core, blocks, keepout):
    if x < core[0] or x + group > core[2]:
        return False
    return not any(x < b[2] + keepout and x + group > b[0] - keepout and y < b[3] + keepout
                   and y + row_height > b[1] - keepout for b in blocks)


def check_grid(context, centres):
    """Every point of the grid where a group stands clear of the macros holds one, and no group stands elsewhere."""
    design = context.design
    dbu = design["dbu"]
    pitch = context.pitch
    core = floorplan.core_box(design, context.lef)
    width = core[2] - core[0]
    height = core[3] - core[1]
    columns = max(1, round(width / dbu / pitch))
    rows = max(1, round(height / dbu / pitch))
    row_height = round(max(h for _, h in context.lef["sites"].values()) * dbu)
    group = round(group_width(context) * dbu)
    keepout = round(KEEPOUT * dbu)
    blocks = [floorplan.component_box(design, context.lef, c) for c in floorplan.macros(design, context.lef).values()]
    grid = []
    for row in range(rows):
        y = core[1] + round((row + 0.5) * height / rows)
        y -= y % row_height
        for column in range(columns):
            grid.append((core[0] + round((column + 0.5) * width / columns) - group // 2, y))
    fixed = [(x, y) for x, y in grid if group_clear(x, y, group, row_height, core, blocks, keepout)]
    nodes = []
    slid = []
    for x, y in grid:
        if not group_clear(x, y, group, row_height, core, blocks, keepout):
            x = slide(x, y, group, row_height, core, blocks, keepout, round(pitch * dbu / 2), round(SITE * dbu),
                      fixed + slid)
            if x is None:
                continue
            slid.append((x, y))
        nodes.append(((x + group // 2) / dbu, (y + row_height / 2) / dbu))
    failures = []
    taken = {}
    for x, y in nodes:
        near = [name for name, centre in centres.items() if math.dist(centre, (x, y)) <= DRIFT]
        if not near:
            failures.append(f"no group stands at the grid point ({x:.3f}, {y:.3f})")
        for name in near:
            taken[name] = (x, y)
    for name in sorted(set(centres) - set(taken)):
        failures.append(f"group {name} at ({centres[name][0]:.3f}, {centres[name][1]:.3f}) is on no grid point")
    context.say(f"grid of {columns} by {rows} points at {width / dbu / columns:.3f} by {height / dbu / rows:.3f} um "
                f"from a pitch of {pitch} um, {len(nodes)} of them clear of the macros, "
                f"{len(taken)} groups on them")
    return failures


def check_spread(context):
    failures = []
    pitch = context.pitch
    centres = {}
    drift = (0.0, None)
    for prefix, cells in sorted(context.groups.items()):
        boxes = [context.box(inst) for inst in cells.values()]
        centres[prefix] = (context.um(min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                           context.um(min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        if prefix not in context.listed:
            continue
        x = context.listed[prefix]["x"]
        y = context.listed[prefix]["y"]
        for inst, master in context.listed[prefix]["cells"]:
            if inst in context.design["components"]:
                component = context.design["components"][inst]
                moved = round(math.hypot(context.um(component["x"]) - x, context.um(component["y"]) - y), 3)
                if moved > drift[0]:
                    drift = (moved, inst)
            x += floorplan.macro_of(context.lef, master)["size"][0]
    context.say(f"farthest move from the listed place: {drift[0]:.3f} um"
                + (f" ({drift[1]})" if drift[1] else "") + f", at most {DRIFT:.3f} um")
    if drift[0] > DRIFT:
        failures.append(f"{drift[1]} stands {drift[0]:.3f} um from its listed place")
    if len(centres) < 2:
        return failures + [f"{len(centres)} groups cannot spread"]
    failures += check_grid(context, centres)

    # nearest pair of groups
    names = sorted(centres)
    gap = min((math.dist(centres[a], centres[b]), a, b) for i, a in enumerate(names) for b in names[i + 1:])
    context.say(f"nearest groups {gap[1]} and {gap[2]}, {gap[0]:.3f} um apart, at least {GAP * pitch:.3f} um")
    if gap[0] < GAP * pitch:
        failures.append(f"groups {gap[1]} and {gap[2]} are {gap[0]:.3f} um apart, under {GAP * pitch:.3f} um")

    # distance from every sampled point of the logic area to its nearest group
    width = group_width(context)
    stretches = logic_area(context, width)
    points = []
    for y, low, high in stretches:
        steps = max(1, int((high - low) / SAMPLE_STEP))
        for step in range(steps + 1):
            x = low + (high - low) * step / steps
            nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
            points.append((nearest, x, y))
    if not points:
        return failures + ["the rows leave no logic area outside the macros"]
    reach = REACH * pitch
    farthest = max(points)
    far = [p for p in points if p[0] > reach]
    context.say(f"logic area: {len(stretches)} stretches of row at least {width:.3f} um long and "
                f"{KEEPOUT:.1f} um from the macros, {len(points)} points sampled")
    context.say(f"farthest point from a group: {farthest[0]:.3f} um at ({farthest[1]:.3f}, {farthest[2]:.3f}), "
                f"at most {reach:.3f} um ({REACH} grid pitches of {pitch} um)")
    context.say(f"{100 * (len(points) - len(far)) / len(points):.1f}% of the sampled points within {reach:.3f} um")
    for region in sorted(far_regions(far), key=lambda members: -max(members)[0]):
        worst = max(region)
        xs = [p[1] for p in region]
        ys = [p[2] for p in region]
        failures.append(f"the logic area at x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to "
                        f"{max(ys):.1f} um is up to {worst[0]:.1f} um from a group, over {reach:.3f} um")
    return failures


def list_groups(context, table):
    rows = []
    for prefix in sorted(context.groups):
        cells = context.groups[prefix]
        boxes = [context.box(inst) for inst in cells.values()]
        x = context.um(min(b[0] for b in boxes))
        y = context.um(min(b[1] for b in boxes))
        flop = cells.get("flop")
        clock = context.netlist.pin_net[flop].get("CLK", "open") if flop else "none"
        rows.append((prefix, x, y, len(cells), clock))
        context.say(f"{prefix}  x {x:8.3f}  y {y:8.3f}  {len(cells):2} cells  flop clock {clock}")
    if table:
        with open(table, "w") as out:
            out.write("group,x_um,y_um,cells,flop_clock_net\n")
            for prefix, x, y, count, clock in rows:
                out.write(f"{prefix},{x:.3f},{y:.3f},{count},{clock}\n")
        context.say(f"table written to {table}")
    return []


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells of a placed or routed DEF to their plan.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--spares", required=True, help="the flow's list of the grid pitch, groups and cells")
    parser.add_argument("--logic-cells", required=True, help="synthesis report with the logic_cells count")
    parser.add_argument("--chains", nargs="*", default=[], help="chain lists that must hold no spare")
    parser.add_argument("--table", help="CSV file for the groups and their places")
    parser.add_argument("--used", help="tab-separated table of the spares that an ECO takes into use")
    parser.add_argument("--usage", help="CSV file for the spares used and left by group, with --used")
    parser.add_argument("--lef", nargs="*", default=None, help="technology, cell and macro LEF files")
    args = parser.parse_args()
    args.lef = args.lef or floorplan.default_lefs()

    context = Context(args)
    errors = (OSError, CheckError, floorplan.CheckError, used_spares.TableError, ValueError, IndexError, KeyError)
    try:
        load(context)
    except errors as error:
        print(f"spares check: FAIL cannot read the inputs: {type(error).__name__}: {error}", flush=True)
        return 1

    checks = [
        ("list", lambda c: list_groups(c, args.table)),
        ("groups", check_groups),
        ("connections", check_connections),
        ("chains", check_chains),
        ("count", check_count),
        ("spread", check_spread),
    ]
    if args.used:
        checks.insert(1, ("usage", lambda c: check_usage(c, args.usage)))
    failed = []
    for name, check in checks:
        print(f"check {name}", flush=True)
        try:
            failures = check(context)
        except errors as error:
            failures = [f"cannot run: {type(error).__name__}: {error}"]
        for failure in failures[:SHOWN]:
            print(f"  FAIL {failure}", flush=True)
        if len(failures) > SHOWN:
            print(f"  FAIL {len(failures) - SHOWN} more failures of this check", flush=True)
        print(f"check {name}: {'FAIL' if failures else 'pass'}", flush=True)
        if failures:
            failed.append(name)
    print(f"spares check: {len(checks) - len(failed)} passed, {len(failed)} failed"
          + (f" ({', '.join(failed)})" if failed else ""), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

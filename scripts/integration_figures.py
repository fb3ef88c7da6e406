#!/usr/bin/env python3
# Integration figures of a routed layout

import argparse
import csv
import fnmatch
import hashlib
import io
import json
import os
import re
import shutil
import sys
import tempfile
from collections import defaultdict

GENERATOR = "scripts/integration_figures.py"
TARGET = "integration-docs"

MACROS = ("fakeram7_256x32", "fakeregfile_64x64")
REGISTER_MASTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
BAND_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
SUPPLY_NETS = ("VDD", "VSS")
CORNERS = (("SS", "slow"), ("FF", "fast"))
CLOCKS = ("core_clk", "ring_clk")

# Ring budgets in and out, from the specification
RING_BUDGET_PS = 1600

# What the layout cannot tell about each bus of the bus list: its width in
# the specification, its ends in words, its stations as a pattern of
# register names with their cycle, and the hops that run against the bus.
# A station pattern with a group counts one station for each value of the
# group.
BUSES = {
    "Row bus": {
        "width": "256",
        "from": "row register",
        "to": "stage 1 operands, lane registers, first row carry stage",
        "stations": [(r"^u_cbuf\.row_data\[", "cycle 2")],
    },
    "Row carry": {
        "width": "256",
        "from": "row carry stages",
        "to": "next row carry stage, output crossbar register",
        "stations": [(r"^u_rcarry\.g_stage\[(\d+)\]\.data\[", "cycles 3 to 18")],
    },
    "Stage to stage": {
        "width": "32 a cell, 1 a table",
        "from": "output registers of a stage",
        "to": "operands of the next stage, output crossbar",
        "stations": [],
    },
    "Tap bus": {
        "width": "256",
        "from": "tap registers",
        "to": "operands of stages 2 to 4, output crossbar",
        "stations": [],
    },
    "Lane source bus": {
        "width": "256 columns and the outputs of stages 1 to 3, muxed to 256",
        "from": "row-bus station, outputs of stages 1 to 3",
        "to": "lane registers",
        "stations": [],
    },
    "Buffer bus": {
        "width": "256",
        "from": "output crossbar register",
        "to": "output-buffer macros",
        "stations": [(r"^u_obuf\.station_data\[", "cycle 20")],
    },
    "Input stream": {
        "width": "256, valid, last and ready",
        "from": "west pins",
        "to": "input register and skid control",
        "stations": [],
        "reverse": ["ready register to pin"],
    },
    "Output stream": {
        "width": "256, valid, last, 2 user bits and ready",
        "from": "output registers",
        "to": "east pins",
        "stations": [],
        "reverse": ["ready pin to registers"],
    },
}


class GeneratorError(Exception):
    pass


def fail(message):
    raise GeneratorError(message)


def say(text):
    print(f"integration figures: {text}", flush=True)


def um(value, dbu):
    return value / dbu


def thousands(value):
    return f"{value:,.0f}"


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} at {path}")
    with open(path) as handle:
        return handle.read()


# Sign-off report

def check_of(report, name):
    checks = report.get("checks", {})
    if name not in checks:
        fail(f"the sign-off report has no {name} check, so run at least "
             f"'--only {name}' on this layout")
    check = checks[name]
    if check.get("status") not in ("pass", "fail"):
        fail(f"the sign-off's {name} check has status {check.get('status')!r}, not pass or fail")
    return check


def item_of(check_name, check, item):
    for entry in check.get("items", []):
        if entry.get("name") == item:
            return entry
    fail(f"the sign-off's {check_name} check has no item {item}")


def figure_of(report, name):
    figures = report.get("figures", {})
    if name not in figures or not isinstance(figures[name], (int, float)):
        fail(f"the sign-off report has no figure {name}")
    return float(figures[name])


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    for key in ("verdict", "checks", "figures", "inputs"):
        if key not in report:
            fail(f"{path} has no {key}")
    return report


# Digest of the routed DEF that the sign-off judged. An ECO's report also
# names the DEF of its frozen start, so the layout's own path decides.
def layout_of_report(report, def_path):
    judged = [(name, digest) for name, digest in report["inputs"].items() if name.endswith(".def")]
    for name, digest in judged:
        if os.path.normpath(name) == os.path.normpath(def_path):
            return digest

    # The report names its inputs from the folder that the sign-off ran in,
    # so a layout read from elsewhere is matched on its folder and file name.
    tail = os.path.join(*os.path.normpath(def_path).split(os.sep)[-2:])
    near = [digest for name, digest in judged
            if os.path.normpath(name) == tail or os.path.normpath(name).endswith(os.sep + tail)]
    if len(near) == 1:
        return near[0]
    if len(judged) != 1:
        fail(f"the sign-off report names {len(judged)} DEF files among its inputs, and none is {def_path}")
    return judged[0][1]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# IR drop of each rail from the sign-off, with its limit and supply
DROP_TEXT = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)")
SUPPLY_TEXT = re.compile(r"^Supply voltage\s*:\s*([\d.eE+-]+) V", re.M)


def ir_drops(report, folder):
    check = check_of(report, "ir")
    power_net = SUPPLY_NETS[0]
    log = read_text(os.path.join(folder, "ir", f"{power_net}.log"), f"IR log of {power_net}")
    supply = SUPPLY_TEXT.search(log)
    if not supply or float(supply.group(1)) <= 0:
        fail(f"the sign-off's IR log of {power_net} gives no supply voltage")
    drops = {}
    for net in SUPPLY_NETS:
        entry = item_of("ir", check, f"drop/{net}")
        match = DROP_TEXT.match(entry.get("text", ""))
        if not match:
            fail(f"cannot read the sign-off's drop/{net} item: {entry.get('text')!r}")

        # Both rails' percentages count against the supply of the power net
        if abs(float(match.group(3)) / float(supply.group(1)) / 10 - float(match.group(1))) > 0.05:
            fail(f"the sign-off's drop/{net} item does not agree with a supply of {supply.group(1)} V")
        drops[net] = {
            "status": entry.get("status"),
            "percent": float(match.group(1)),
            "limit": float(match.group(2)),
            "mv": float(match.group(3)),
            "where": match.group(4),
            "x": float(match.group(5)),
            "y": float(match.group(6)),
            "volts": float(supply.group(1)),
        }
    return drops, check.get("notes", [])


# DEF, up to the special nets

def def_statements(path):
    """Yield (section, tokens) for each statement before SPECIALNETS."""
    section = None
    current = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not current and words[0] == "END" and len(words) > 1:
                section = None
                continue
            if not current and words[0] in ("SPECIALNETS", "NETS"):
                return
            for word in words:
                if word == ";":
                    if current:
                        if section is None and current[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "VIAS",
                                                                "NONDEFAULTRULES", "REGIONS", "GROUPS"):
                            section = current[0]
                        else:
                            yield section, current
                    current = []
                else:
                    current.append(word)


def read_points(tokens, i):
    points = []
    while i < len(tokens) and tokens[i] == "(":
        at = tokens.index(")", i)
        points.append(tokens[i + 1:at])
        i = at + 1
    return points, i


# quarter turns of DEF orientations: (a, b, c, d) maps (x, y) to (a x + b y, c x + d y)
TRANSFORMS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}


def placed(rect, orient, x, y):
    a, b, c, d = TRANSFORMS[orient]
    xs = [a * px + b * py for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
    ys = [c * px + d * py for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def read_pin(tokens):
    pin = {"name": tokens[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    i = 2
    while i < len(tokens):
        word = tokens[i]
        if word == "DIRECTION":
            pin["direction"] = tokens[i + 1]
            i += 2
        elif word == "USE":
            pin["use"] = tokens[i + 1]
            i += 2
        elif word == "PORT" or (word == "LAYER" and port is None):
            port = {"shapes": [], "at": None}
            pin["ports"].append(port)
            i += 1 if word == "PORT" else 0
        elif word == "LAYER":
            layer = tokens[i + 1]
            i += 2
            while tokens[i] != "(":
                i += 2
            points, i = read_points(tokens, i)
            x1, y1, x2, y2 = (int(value) for point in points for value in point)
            port["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word in ("FIXED", "PLACED", "COVER"):
            points, i = read_points(tokens, i + 1)
            if port is None:
                fail(f"pin {pin['name']} is placed before it has a shape")
            port["at"] = (int(points[0][0]), int(points[0][1]), tokens[i])
            i += 1
        else:
            i += 1
    pin["shapes"] = []
    for entry in pin["ports"]:
        if entry["at"] is None:
            fail(f"pin {pin['name']} has a port that is not placed")
        x, y, orient = entry["at"]
        for layer, rect in entry["shapes"]:
            pin["shapes"].append((layer, placed(rect, orient, x, y)))
    return pin


def read_def(path):
    design = {"dbu": None, "die": None, "tracks": [], "pins": {}, "registers": {}, "macros": {},
              "blockages": []}
    with open(path) as handle:
        head = handle.read(1 << 16)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    if not units:
        fail(f"{path} gives no database units")
    design["dbu"] = int(units.group(1))
    for section, tokens in def_statements(path):
        if section is None:
            if tokens[0] == "DIEAREA":
                points, _ = read_points(tokens, 1)
                xs = [int(point[0]) for point in points]
                ys = [int(point[1]) for point in points]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif tokens[0] == "TRACKS":
                at = tokens.index("LAYER")
                design["tracks"].append({"axis": tokens[1], "start": int(tokens[2]), "count": int(tokens[4]),
                                         "step": int(tokens[6]), "layers": tokens[at + 1:]})
        elif section == "COMPONENTS" and tokens[0] == "-":
            name = tokens[1].replace("\\", "")
            master = tokens[2]
            if master in MACROS:
                at = next(i for i, word in enumerate(tokens) if word in ("FIXED", "PLACED"))
                design["macros"][name] = {"master": master, "x": int(tokens[at + 2]), "y": int(tokens[at + 3])}
                design["registers"][name] = master
            elif REGISTER_MASTER.match(master):
                design["registers"][name] = master
        elif section == "PINS" and tokens[0] == "-":
            pin = read_pin(tokens)
            design["pins"][pin["name"]] = pin
        elif section == "BLOCKAGES" and tokens[0] == "-":
            if len(tokens) > 2 and tokens[1] == "LAYER" and "RECT" in tokens:
                at = tokens.index("RECT")
                points, _ = read_points(tokens, at + 1)
                x1, y1, x2, y2 = (int(value) for point in points for value in point)
                design["blockages"].append((tokens[2], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    if design["die"] is None:
        fail(f"{path} has no DIEAREA")
    if not design["pins"]:
        fail(f"{path} has no pins")
    if not design["registers"]:
        fail(f"{path} has no registers")
    return design


# Pin map by edge

BIT_NAME = re.compile(r"^(.*)\[(\d+)\]$")


def edge_of(box, die):
    touches = []
    if box[0] <= die[0]:
        touches.append("west")
    if box[2] >= die[2]:
        touches.append("east")
    if box[1] <= die[1]:
        touches.append("south")
    if box[3] >= die[3]:
        touches.append("north")
    if len(touches) != 1:
        return None
    return touches[0]


def edge_label(box, die):
    edge = edge_of(box, die)
    if edge:
        return edge
    inside = die[0] < box[0] and box[2] < die[2] and die[1] < box[1] and box[3] < die[3]
    return "inside" if inside else "corner"


def signal_pins(design):
    dbu = design["dbu"]
    die = design["die"]
    rows = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes, where the pin map expects one")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        if edge is None:
            fail(f"pin {name} does not lie on exactly one edge of the die")
        rows.append({
            "name": name, "direction": pin["direction"], "edge": edge, "layer": layer,
            "x": um((box[0] + box[2]) / 2, dbu), "y": um((box[1] + box[3]) / 2, dbu),
            "box": tuple(um(value, dbu) for value in box),
        })
    return rows


def pin_groups(pins):
    """Runs of pins along one edge that are consecutive bits of one bus."""
    along = "y" if pins[0]["edge"] in ("west", "east") else "x"
    ordered = sorted(pins, key=lambda pin: pin[along])
    groups = []
    for pin in ordered:
        match = BIT_NAME.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        last = groups[-1] if groups else None
        if last and bit is not None and last["base"] == base and last["bits"][-1] is not None \
                and abs(bit - last["bits"][-1]) == 1 \
                and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2]):
            last["pins"].append(pin)
            last["bits"].append(bit)
        else:
            groups.append({"base": base, "bits": [bit], "pins": [pin]})
    return along, groups


def layer_pattern(group):
    layers = sorted({pin["layer"] for pin in group["pins"]})
    if len(layers) == 1:
        return layers[0]
    by_parity = defaultdict(set)
    for bit, pin in zip(group["bits"], group["pins"]):
        by_parity[bit % 2].add(pin["layer"])
    if len(by_parity) == 2 and all(len(found) == 1 for found in by_parity.values()):
        even = next(iter(by_parity[0]))
        odd = next(iter(by_parity[1]))
        if even != odd:
            return f"{even} even, {odd} odd bits"
    return ", ".join(layers) + " mixed"


def group_name(group):
    if group["bits"][0] is None:
        return f"``{group['base']}``"
    if len(group["bits"]) == 1:
        return f"``{group['base']}[{group['bits'][0]}]``"
    return f"``{group['base']}[{group['bits'][0]}]`` to ``[{group['bits'][-1]}]``"


def pin_tables(design, pins, run):
    dbu = design["dbu"]
    die = design["die"]
    fixed = {"west": f"x = {um(die[0], dbu):g}", "east": f"x = {um(die[2], dbu):g}",
             "south": f"y = {um(die[1], dbu):g}", "north": f"y = {um(die[3], dbu):g}"}
    by_edge = defaultdict(list)
    for pin in pins:
        by_edge[pin["edge"]].append(pin)
    text = []
    summary = []
    for edge in ("west", "east", "south", "north"):
        if edge not in by_edge:
            continue
        along, groups = pin_groups(by_edge[edge])
        summary.append([edge, str(len(by_edge[edge])), ", ".join(sorted({p["layer"] for p in by_edge[edge]}))])
        rows = []
        for group in groups:
            first = group["pins"][0][along]
            last = group["pins"][-1][along]
            count = len(group["pins"])
            pitch = f"{(last - first) / (count - 1):.3f}" if count > 1 else ""
            rows.append([group_name(group), str(count), layer_pattern(group), f"{first:.3f}", f"{last:.3f}", pitch])
        text += list_table(f"{edge.capitalize()} edge ({fixed[edge]} um), {along} of each pin centre, run {run}",
                           ["Pins", "Count", "Layer", f"First {along} (um)", f"Last {along} (um)", "Mean pitch (um)"],
                           rows, [34, 8, 18, 14, 14, 12])
    sizes = defaultdict(set)
    for pin in pins:
        box = pin["box"]
        sizes[pin["layer"]].add((round(box[2] - box[0], 3), round(box[3] - box[1], 3)))
    size_rows = [[layer, "; ".join(f"{w:.3f} x {h:.3f}" for w, h in sorted(found))]
                 for layer, found in sorted(sizes.items())]
    head = list_table(f"Signal pins by edge, run {run}", ["Edge", "Pins", "Layers"], summary, [20, 20, 60])
    head += list_table(f"Pin shapes (width x height, um), run {run}", ["Layer", "Shape"], size_rows, [20, 80])
    return head + text


def write_pin_csv(path, pins, run, commit):
    buffer = io.StringIO()
    buffer.write(f"# Generated by {GENERATOR} from run {run} (commit {commit}); do not edit\n")
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um", "x_low_um", "y_low_um", "x_high_um",
                     "y_high_um"])
    for pin in sorted(pins, key=lambda pin: (pin["edge"], pin["y"] if pin["edge"] in ("west", "east") else pin["x"])):
        writer.writerow([pin["name"], pin["direction"], pin["edge"], pin["layer"], f"{pin['x']:.3f}",
                         f"{pin['y']:.3f}"] + [f"{value:.3f}" for value in pin["box"]])
    with open(path, "w") as handle:
        handle.write(buffer.getvalue())


# M9 supply pins

def supply_tables(design, run):
    dbu = design["dbu"]
    die = design["die"]
    straps = {}
    others = {}
    for net in SUPPLY_NETS:
        pin = design["pins"].get(net)
        if pin is None:
            fail(f"the DEF has no {net} pin")
        boxes = sorted(box for layer, box in pin["shapes"] if layer == SUPPLY_PIN_LAYER)
        if not boxes:
            fail(f"the {net} pin has no {SUPPLY_PIN_LAYER} shape")
        straps[net] = boxes
        others[net] = defaultdict(lambda: defaultdict(int))
        for layer, box in pin["shapes"]:
            if layer != SUPPLY_PIN_LAYER:
                others[net][layer][edge_label(box, die)] += 1
    rows = []
    for net, boxes in straps.items():
        widths = {box[2] - box[0] for box in boxes}
        centres = [(box[0] + box[2]) / 2 for box in boxes]
        steps = {b - a for a, b in zip(centres, centres[1:])}
        low = min(box[1] for box in boxes)
        high = max(box[3] for box in boxes)
        rows.append([net, str(len(boxes)), ", ".join(f"{um(w, dbu):.3f}" for w in sorted(widths)),
                     ", ".join(f"{um(s, dbu):.3f}" for s in sorted(steps)),
                     f"{um(centres[0], dbu):.3f} to {um(centres[-1], dbu):.3f}",
                     f"{um(low, dbu):.3f} to {um(high, dbu):.3f}"])
    text = list_table(f"{SUPPLY_PIN_LAYER} supply pins, run {run}",
                      ["Net", "Straps", "Width (um)", "Pitch (um)", "Centres, x (um)", "Extent, y (um)"],
                      rows, [10, 10, 14, 14, 26, 26])
    count = max(len(boxes) for boxes in straps.values())
    strap_rows = []
    for index in range(count):
        row = [str(index + 1)]
        for net in SUPPLY_NETS:
            boxes = straps[net]
            row.append(f"{um(boxes[index][0], dbu):.3f} to {um(boxes[index][2], dbu):.3f}" if index < len(boxes) else "")
        strap_rows.append(row)
    text += list_table(f"x of every {SUPPLY_PIN_LAYER} strap (um), west to east, run {run}",
                       ["Strap"] + list(SUPPLY_NETS), strap_rows, [20, 40, 40])
    edge_rows = []
    for net in SUPPLY_NETS:
        for layer, edges in sorted(others[net].items()):
            edge_rows.append([net, layer, ", ".join(f"{edges[edge]} {edge}" for edge in
                                                    ("west", "east", "south", "north", "corner", "inside")
                                                    if edge in edges)])
    if edge_rows:
        text += ["Besides the straps, the supply pins hold small shapes where the rails and the lower straps "
                 "meet the edges of the block:", ""]
        text += list_table(f"Other shapes of the supply pins, run {run}",
                           ["Net", "Layer", "Shapes by edge"], edge_rows, [15, 15, 70])
    return text


# M7 bands

BAND_COUNT_TEXT = re.compile(r"^\s+(\d+) bands, (\d+) of (\d+) M7 tracks inside them \(([\d.]+)%\)", re.M)
CHECK_LINE = re.compile(r"^check (bands|layers): (pass|FAIL)$", re.M)
CHECK_TOTAL = re.compile(r"^floorplan check: (\d+) passed, (\d+) failed", re.M)


def band_tables(design, band_log_path, run):
    dbu = design["dbu"]
    die = design["die"]
    bands = sorted(box for layer, box in design["blockages"] if layer == BAND_LAYER)
    if not bands:
        fail(f"the DEF has no {BAND_LAYER} blockages, so it reserves no bands")
    log = read_text(band_log_path, "band and layer check log")
    total = CHECK_TOTAL.search(log)
    verdicts = dict(CHECK_LINE.findall(log))
    counted = BAND_COUNT_TEXT.search(log)
    if not total or set(verdicts) != {"bands", "layers"} or not counted:
        fail(f"{band_log_path} is not a finished band and layer check")
    if int(counted.group(1)) != len(bands):
        fail(f"the band check counted {counted.group(1)} bands and the DEF holds {len(bands)}")
    widths = {box[2] - box[0] for box in bands}
    starts = [box[0] for box in bands]
    periods = {b - a for a, b in zip(starts, starts[1:])}
    full = all(box[1] <= die[1] and box[3] >= die[3] for box in bands)
    rows = [[str(index + 1), f"{um(box[0], dbu):.3f}", f"{um(box[2], dbu):.3f}"] for index, box in enumerate(bands)]
    text = [f"In run {run} the block reserves {len(bands)} {BAND_LAYER} bands"
            f"{' over the whole height of the block' if full else ''}, each "
            f"{', '.join(f'{um(w, dbu):.3f}' for w in sorted(widths))} um wide at a pitch of "
            f"{', '.join(f'{um(p, dbu):.3f}' for p in sorted(periods))} um. They hold {counted.group(2)} of the "
            f"{counted.group(3)} {BAND_LAYER} tracks ({counted.group(4)}%).", ""]
    failures = re.findall(r"^\s+FAIL (.*)$", log, re.M)
    if verdicts["bands"] == "pass" and verdicts["layers"] == "pass":
        text += [f"The project's band and layer check passed on this layout: no wire, via or pin of the block "
                 f"lies in a band, and no signal is routed above {BAND_LAYER}.", ""]
    else:
        say(f"the band and layer check failed on this layout: {'; '.join(failures)}")
        text += ["The project's band and layer check failed on this layout:", ""]
        text += [f"- {failure}" for failure in failures] + [""]
    text += list_table(f"{BAND_LAYER} bands reserved for the chip, run {run}",
                       ["Band", "x from (um)", "x to (um)"], rows, [20, 40, 40])
    return text


# Clock insertion delay

CLOCK_ROW = re.compile(r"^(core_clk|ring_clk)\s+(slow|fast)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", re.M)
GROUP_ROW = re.compile(r"^(input stream|output stream|ring input|ring output)\s+(core_clk|ring_clk)\s+(slow|fast)"
                       r"\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([-+][\d.]+)\s+([-+][\d.]+)$", re.M)
DATABASE_LINE = re.compile(r"^Database (\S+), (.+?)(, slow corner)?\.$", re.M)


def short_parasitics(text):
    return re.sub(r"(\S*/)([^/\s]+)", r"\2", text)


def clock_tables(report, port_clocks_path, run):
    text = read_text(port_clocks_path, "port clock report")
    database = DATABASE_LINE.search(text)
    if not database or "parasitics" not in database.group(2):
        fail(f"{port_clocks_path} gives no database and parasitics line")
    if "placement estimates" in database.group(2):
        fail(f"{port_clocks_path} rests on placement estimates, not on a routed layout")
    registers = {(clock, corner): (int(n), float(low), float(mean), float(high))
                 for clock, corner, n, low, mean, high in CLOCK_ROW.findall(text)}
    groups = defaultdict(list)
    for name, clock, corner, n, low, mean, high, _, _ in GROUP_ROW.findall(text):
        groups[(clock, corner)].append((name, int(n), float(low), float(high)))
    check = check_of(report, "clocks")
    rows = []
    for clock in CLOCKS:
        for code, corner in CORNERS:
            if (clock, corner) not in registers or (clock, corner) not in groups:
                fail(f"{port_clocks_path} has no {clock} rows at the {corner} corner")
            mean = 1000.0 * figure_of(report, f"clock_arrival_{clock}_func_{code}_ns")
            count, low, _, high = registers[(clock, corner)]
            port_low = min(entry[2] for entry in groups[(clock, corner)])
            port_high = max(entry[3] for entry in groups[(clock, corner)])
            port_count = sum(entry[1] for entry in groups[(clock, corner)])
            rows.append([f"``{clock}``", code, f"{mean:.1f}", f"{low:.1f} to {high:.1f} ({thousands(count)})",
                         f"{port_low:.1f} to {port_high:.1f} ({port_count})",
                         f"{port_low - mean:+.1f} to {port_high - mean:+.1f}"])
    table = list_table(f"Clock insertion delay from the pin to the register clock pins (ps), run {run}",
                       ["Clock", "Corner", "Mean, port budgets count from it", "Every register (count)",
                        "Port registers (count)", "Port registers less the mean"],
                       rows, [12, 8, 18, 22, 22, 18])
    table += [f"The mean is the sign-off's mean clock arrival at the registers in the ``func`` mode, from which "
              f"every port budget of the constraints counts. The ranges come from the project's port-register "
              f"clock report on the same layout (``{os.path.basename(database.group(1))}``, "
              f"{short_parasitics(database.group(2))}), which takes the "
              f"mean of the early and late arrival at each clock pin. The sign-off's clocks check "
              f"{'passed' if check['status'] == 'pass' else 'failed'} on this run.", ""]
    return table


# Bus slack

BUS_ROW = re.compile(r"^(.{16}) (.{42}) +(\d+) +([-+]\d+\.\d) +(\d+)-(\d+) +(\d+)-(\d+) +(\d+)  (.+)$")
BUS_SPAN_ROW = re.compile(r"^(.{16}) (.{42}) +(\d+) +([-+]\d+\.\d) +(\d+)-(\d+) +(\d+)-(\d+) +(\d+)-(\d+) +(\d+)-(\d+)"
                          r" +(\d+) +(\d+)  (.+)$")


def tcl_words(text):
    """Split Tcl commands of braced words, enough for the bus list."""
    commands = []
    words = []
    i = 0
    text = re.sub(r"\\\n\s*", " ", text)
    while i < len(text):
        char = text[i]
        if char == "\n" or char == ";":
            if words:
                commands.append(words)
            words = []
            i += 1
        elif char in " \t":
            i += 1
        elif char == "#" and not words:
            while i < len(text) and text[i] != "\n":
                i += 1
        elif char == "{":
            depth = 0
            start = i + 1
            while True:
                if text[i] == "\\":
                    i += 2
                    continue
                if text[i] == "{":
                    depth += 1
                elif text[i] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                i += 1
            words.append(text[start:i])
            i += 1
        else:
            start = i
            while i < len(text) and text[i] not in " \t\n;":
                i += 1
            words.append(text[start:i])
    if words:
        commands.append(words)
    return commands


def read_bus_list(path):
    hops = []
    for words in tcl_words(read_text(path, "bus list")):
        if words[0] != "bus":
            fail(f"{path} holds a command other than bus: {words[0]}")
        if len(words) != 5:
            fail(f"{path}: bus {words[1:2]} does not give a name, a hop and two ends")
        ends = []
        for end in words[3:5]:
            parts = tcl_words(end)[0]
            if len(parts) != 2 or parts[0] not in ("cells", "ports"):
                fail(f"{path}: an end of {words[1]}, {words[2]} is not cells or ports")
            ends.append((parts[0], parts[1]))
        hops.append({"bus": words[1], "hop": words[2], "from": ends[0], "to": ends[1]})
    return hops


def read_bus_report(path):
    text = read_text(path, "bus slack report")
    database = DATABASE_LINE.search(text)
    if not database:
        fail(f"{path} gives no database line")
    if "placement estimates" in database.group(2) or "parasitics" not in database.group(2):
        fail(f"{path} was not timed on routed parasitics ({database.group(2)})")
    rows = []
    table = text.split("\nWorst path of each hop")[0]
    for line in table.splitlines():
        spans = BUS_SPAN_ROW.match(line)
        match = spans or BUS_ROW.match(line)
        if match:
            fields = list(match.groups())
            bus, hop, endpoints, slack, x1, x2, x3, x4 = fields[:8]
            length, layers = fields[-2:]
            shares = {}
            for part in layers.split(", "):
                layer_match = re.match(r"^(\S+) (\d+)%$", part)
                if not layer_match:
                    fail(f"{path}: cannot read the layers of {bus.strip()}, {hop.strip()}: {layers}")
                shares[layer_match.group(1)] = int(layer_match.group(2))
            row = {"bus": bus.strip(), "hop": hop.strip(), "endpoints": int(endpoints), "slack": float(slack),
                   "start": (int(x1), int(x2)), "end": (int(x3), int(x4)), "length": int(length),
                   "layers": shares}
            if spans:
                y1, y2, y3, y4, longest = (int(value) for value in fields[8:13])
                row.update({"start_y": (y1, y2), "end_y": (y3, y4), "span": longest})
            rows.append(row)
        elif line and line[0].isupper() and not line.startswith(("Bus ", "Worst", "Database", "Paths", "Start",
                                                                    "each")):
            fail(f"{path}: cannot read the line {line!r}")
    if not rows:
        fail(f"{path} lists no hop")
    if len({"span" in row for row in rows}) != 1:
        fail(f"{path} gives the y ranges of some hops only")
    return rows, database.group(1), database.group(2)


def matching_registers(design, pattern):
    expression = re.compile(pattern)
    return [name for name in design["registers"] if expression.search(name)]


def end_count(design, end):
    kind, pattern = end
    if kind == "ports":
        names = [name for name in design["pins"] if any(fnmatch.fnmatchcase(name, glob) for glob in pattern.split())]
        return len(names), "ports"
    found = matching_registers(design, pattern)
    macros = sum(1 for name in found if name in design["macros"])
    if macros and macros == len(found):
        return macros, "macros"
    return len(found), "flops"


def station_text(design, bus):
    parts = []
    for pattern, cycle in BUSES[bus]["stations"]:
        found = matching_registers(design, pattern)
        if not found:
            fail(f"the station pattern {pattern} of {bus} matches no register in the DEF")
        expression = re.compile(pattern)
        prefix = re.sub(r"\\(.)", r"\1", pattern.lstrip("^").split("(")[0]).rstrip("[")
        if expression.groups:
            stages = sorted({int(expression.search(name).group(1)) for name in found})
            parts.append(f"{len(stages)}, ``{prefix}[{stages[0]}]`` to ``[{stages[-1]}]`` "
                         f"({thousands(len(found))} flops, {cycle})")
        else:
            parts.append(f"one, ``{prefix}`` ({thousands(len(found))} flops, {cycle})")
    return "; ".join(parts) or "none"


def plural(count, noun):
    return f"{thousands(count)} {noun[:-1] if count == 1 else noun}"


def span_text(span):
    return f"{span[0]}" if span[0] == span[1] else f"{span[0]} to {span[1]}"


def combined_layers(hops):
    total = sum(hop["length"] for hop in hops)
    shares = defaultdict(float)
    for hop in hops:
        for layer, share in hop["layers"].items():
            shares[layer] += share * hop["length"] / total
    return ", ".join(f"{layer} {share:.0f}%" for layer, share in sorted(shares.items(), key=lambda kv: kv[0])
                     if share >= 0.5)


def bus_tables(design, bus_list_path, bus_report_path, run):
    listed = read_bus_list(bus_list_path)
    measured, database, parasitics = read_bus_report(bus_report_path)
    listed_keys = [(hop["bus"], hop["hop"]) for hop in listed]
    measured_keys = [(row["bus"], row["hop"]) for row in measured]
    if listed_keys != measured_keys:
        fail(f"{bus_report_path} does not time the hops of {bus_list_path}; run the bus check again")
    names = list(dict.fromkeys(hop["bus"] for hop in listed))
    unknown = [name for name in names if name not in BUSES]
    missing = [name for name in BUSES if name not in names]
    if unknown or missing:
        fail(f"the bus list and the generator's bus facts differ: "
             f"{', '.join(unknown) or 'none'} unknown, {', '.join(missing) or 'none'} missing")
    dbu = design["dbu"]
    width = um(design["die"][2] - design["die"][0], dbu)
    third = width / 3
    height = um(design["die"][3] - design["die"][1], dbu)
    third_y = height / 3
    with_y = "span" in measured[0]

    long_rows = []
    short_rows = []
    for name in names:
        hops = [row for row in measured if row["bus"] == name]
        ends = [hop for hop in listed if hop["bus"] == name]
        low = min(min(hop["start"][0], hop["end"][0]) for hop in hops)
        high = max(max(hop["start"][1], hop["end"][1]) for hop in hops)
        span = high - low
        worst = min(hops, key=lambda hop: hop["slack"])
        facts = BUSES[name]
        forward = [index for index, hop in enumerate(ends) if hop["hop"] not in facts.get("reverse", [])]
        if not forward:
            fail(f"every hop of {name} runs against it")
        first = forward[0]
        last = forward[-1]
        source = facts["from"]
        if ends[first]["from"] != ("cells", "."):
            source += ", " + plural(*end_count(design, ends[first]["from"]))
        if not with_y:
            row = [name, facts["width"],
                   f"{source} at x {span_text(hops[first]['start'])}",
                   f"{facts['to']}, {plural(hops[last]['endpoints'], 'endpoints')} at x "
                   f"{span_text(hops[last]['end'])}",
                   station_text(design, name), f"{low} to {high} ({span})", combined_layers(hops),
                   f"{worst['slack']:+.1f}"]
            (long_rows if span > third else short_rows).append(row)
            continue

        # y extent and longest span, when the report gives them
        low_y = min(min(hop["start_y"][0], hop["end_y"][0]) for hop in hops)
        high_y = max(max(hop["start_y"][1], hop["end_y"][1]) for hop in hops)
        span_y = high_y - low_y
        row = [name, facts["width"],
               f"{source} at x {span_text(hops[first]['start'])}, y {span_text(hops[first]['start_y'])}",
               f"{facts['to']}, {plural(hops[last]['endpoints'], 'endpoints')} at x {span_text(hops[last]['end'])}, "
               f"y {span_text(hops[last]['end_y'])}",
               station_text(design, name), f"{low} to {high} ({span})", f"{low_y} to {high_y} ({span_y})",
               str(max(hop["span"] for hop in hops)), combined_layers(hops), f"{worst['slack']:+.1f}"]
        (long_rows if span > third or span_y > third_y else short_rows).append(row)

    if with_y:
        header = ["Bus", "Width (bits)", "From", "To", "Stations", "Span, x (um)", "Span, y (um)",
                  "Longest start to end (um)", "Layers", "Worst slack (ps)"]
        widths = [9, 9, 15, 15, 14, 8, 8, 7, 10, 7]
        text = [f"In run {run} the block is {width:.1f} um wide and {height:.1f} um tall, so a bus spans over a "
                f"third of it when its ends lie more than {third:.1f} um apart in x or more than {third_y:.1f} um "
                f"apart in y. Of the {len(names)} buses, {len(long_rows)} do.", ""]
    else:
        header = ["Bus", "Width (bits)", "From", "To", "Stations", "Span, x (um)", "Layers", "Worst slack (ps)"]
        widths = [10, 10, 17, 17, 16, 10, 12, 8]
        text = [f"In run {run} the block is {width:.1f} um wide, so a bus spans over a third of it when its ends lie "
                f"more than {third:.1f} um apart. Of the {len(names)} buses, {len(long_rows)} do.", ""]
    text += list_table(f"Buses that span over a third of the block, run {run}", header, long_rows, widths)
    if short_rows:
        text += list_table(f"Shorter buses, run {run}", header, short_rows, widths)
    text += [f"Slack is the worst setup slack at the slow corner, with clocks propagated and the parasitics of the "
             f"routed layout (``{os.path.basename(database)}``, {short_parasitics(parasitics)}). Layers are the "
             f"share of each layer in the routed length of the nets on the worst path to every endpoint, weighted "
             f"over the hops by their length.", ""]
    if with_y:
        text[-2] += (" The longest start to end is the greatest Manhattan distance between the startpoint and the "
                     "endpoint of one path, over the worst path to every endpoint of the bus, measured between the "
                     "centres of the registers, macros and pins.")

    tightest = min(measured, key=lambda hop: hop["slack"])
    text += [f"The tightest hop of run {run} is {tightest['bus'].lower()}, {tightest['hop']}, at "
             f"{tightest['slack']:+.1f} ps."]
    long_hops = [hop for hop in measured if hop["bus"] in [row[0] for row in long_rows]]
    if long_hops:
        tightest_long = min(long_hops, key=lambda hop: hop["slack"])
    if long_hops and not (with_y and tightest_long is tightest):
        text[-1] += (f" Of the buses over a third of the block, the tightest is {tightest_long['bus'].lower()}, "
                     f"{tightest_long['hop']}, at {tightest_long['slack']:+.1f} ps.")
    text += [""]

    hop_rows = []
    for row in measured:
        cells = [row["bus"], row["hop"], thousands(row["endpoints"]), f"{row['slack']:+.1f}",
                 span_text(row["start"]), span_text(row["end"])]
        if with_y:
            cells += [span_text(row["start_y"]), span_text(row["end_y"]), str(row["span"])]
        hop_rows.append(cells + [thousands(row["length"]),
                                 ", ".join(f"{layer} {share}%" for layer, share in row["layers"].items())])
    if with_y:
        hops_text = list_table(f"Every hop of every bus, run {run}",
                               ["Bus", "Hop", "Endpoints", "Slack (ps)", "Start x (um)", "End x (um)",
                                "Start y (um)", "End y (um)", "Longest start to end (um)", "Routed length (um)",
                                "Layers"],
                               hop_rows, [10, 20, 8, 7, 8, 8, 8, 8, 8, 8, 17])
    else:
        hops_text = list_table(f"Every hop of every bus, run {run}",
                               ["Bus", "Hop", "Endpoints", "Slack (ps)", "Start x (um)", "End x (um)",
                                "Routed length (um)", "Layers"],
                               hop_rows, [12, 24, 9, 8, 9, 9, 8, 21])
    summary = {"long": [row[0] for row in long_rows], "measured": measured}
    return text, hops_text, summary


# Ring ports of chained instances

OUTPUT_HOLD_TEXT = re.compile(r"^([-\d.]+) ns \(at least [-\d.]+\), \S+ to (\S+)$")


def ring_tables(report, ring_report_path, run):
    measured, database, parasitics = read_bus_report(ring_report_path)
    hops = {row["bus"]: row for row in measured}
    if set(hops) != {"Ring input", "Ring output"}:
        fail(f"{ring_report_path} does not time the ring input and output, but {', '.join(hops)}")
    period = 1000 * figure_of(report, "period_ring_clk_ns")
    into = hops["Ring input"]
    out = hops["Ring output"]
    latest_in = RING_BUDGET_PS + into["slack"]
    latest_out = period - RING_BUDGET_PS - out["slack"]
    rows = [
        ["``ring_in_valid``, ``ring_in_data``", thousands(into["endpoints"]), f"{RING_BUDGET_PS:,} ps in",
         f"{into['slack']:+.1f}", f"a frame may reach the pins up to {latest_in:,.0f} ps after the edge"],
        ["``ring_out_valid``, ``ring_out_data``", thousands(out["endpoints"]), f"{RING_BUDGET_PS:,} ps out",
         f"{out['slack']:+.1f}", f"a frame is at the pins at most {latest_out:,.0f} ps after the edge"],
    ]
    text = list_table(f"Ring ports against the block's mean ring_clk edge, slow corner, run {run}",
                      ["Ports", "Endpoints", "Budget", "Worst setup slack (ps)", "So"], rows, [26, 10, 12, 12, 40])
    slack = check_of(report, "slack")
    holds = []
    for code in ("SS", "TT", "FF"):
        entry = item_of("slack", slack, f"output_hold/func/{code}")
        match = OUTPUT_HOLD_TEXT.match(entry.get("text", ""))
        if not match:
            fail(f"cannot read the sign-off's output_hold/func/{code} item")
        holds.append((1000 * float(match.group(1)), code, match.group(2)))
    hold, corner, port = min(holds)
    text += [f"Between two chained instances at the slow corner, {latest_in - latest_out:,.0f} ps of the "
             f"{period:,.0f} ps ring_clk period are left for the wire from one to the next and for any difference "
             f"in their ring_clk arrival. For hold, no output of the block changes earlier than {hold:.1f} ps after "
             f"its mean clock edge (the sign-off's worst output hold, at {corner} on ``{port}``), and the ring inputs "
             f"are checked for hold against a change at that edge itself. The second of two chained instances may "
             f"therefore see ring_clk later than the first by at most {hold:.1f} ps plus the least delay of the wire "
             f"between them.", "",
             f"These slacks come from the project's bus check with the ring ports as its list, on "
             f"``{os.path.basename(database)}`` with {short_parasitics(parasitics)}.", ""]
    return text


# Figures that rest on the SRAMs' typical-only views

def sram_tables(report, drops, bus_summary, run):
    slack = check_of(report, "slack")
    power = check_of(report, "power")
    rows = []
    periods = []
    for code in ("SS", "TT", "FF"):
        entry = item_of("slack", slack, f"min_period/func/{code}")
        match = re.match(r"^([-\d.]+) ns \(at least [-\d.]+\), (\S+)", entry.get("text", ""))
        if not match:
            fail(f"cannot read the sign-off's min_period/func/{code} item")
        periods.append((code, float(match.group(1)), match.group(2)))
    if all(any(macro in path for macro in ("u_sram", "u_macro")) for _, _, path in periods):
        if len({value for _, value, _ in periods}) == 1:
            values = f"{1000 * periods[0][1]:.0f} ps at SS, TT and FF"
        else:
            values = ", ".join(f"{1000 * value:.0f} ps at {code}" for code, value, _ in periods)
        rows.append(["Minimum period slack of the macro clock pins", values,
                     "the macro's own period limit, the same at every corner because one view serves them all"])
    total = figure_of(report, "power_mw")
    macro = figure_of(report, "macro_power_mw")
    rows.append(["Power on the workload (TT)", f"{total:.1f} mW, of which the macros {macro:.1f} mW "
                 f"({100 * macro / total:.0f}%)", "the macros' power is their Liberty power and the "
                 "specification's figure, not a characterized one"])
    rows.append(["Static IR drop", ", ".join(f"{net} {drop['percent']:.2f}%" for net, drop in drops.items()),
                 "it rests on that power, so the share left to the chip's grid rests on it too"])
    into = [hop for hop in bus_summary["measured"] if "macro" in hop["hop"]]
    for hop in into:
        rows.append([f"Bus slack, {hop['bus'].lower()}, {hop['hop']}", f"{hop['slack']:+.1f} ps",
                     "the macros' setup from the typical view, derated by 10%"])
    rows.append(["Setup and hold slack of the paths into and out of the macros",
                 f"timed within the run's worst setup slack ({1000 * figure_of(report, 'setup_slack_ns'):+.1f} ps) "
                 f"and hold slack ({1000 * figure_of(report, 'hold_slack_ns'):+.1f} ps)",
                 "the macros' clock-to-output, setup and hold from the typical view, derated by 10%"])
    text = list_table(f"Figures that rest on the SRAMs' typical-only views, run {run}",
                      ["Figure", "Value", "Why it is an estimate"], rows, [30, 30, 40])
    notes = [note for check in (slack, power) for note in check.get("notes", [])
             if any(name in note for name in MACROS)]
    if notes:
        text += ["The sign-off notes of this run say so in its own words:", ""]
        text += [f"- {note}" for note in notes] + [""]
    return text


# IR budget

def ir_tables(report, drops, notes, run):
    power = figure_of(report, "power_mw")
    rows = []
    for net, drop in drops.items():
        limit_mv = drop["limit"] / 100 * drop["volts"] * 1000
        left = drop["limit"] - drop["percent"]
        left_mv = limit_mv - drop["mv"]
        rows.append([net, f"{drop['limit']:g}% ({limit_mv:.1f} mV)", f"{drop['percent']:.2f}% ({drop['mv']:.1f} mV)",
                     f"{100 * drop['percent'] / drop['limit']:.0f}%", f"{left:.2f}% ({left_mv:.1f} mV)",
                     f"``{drop['where']}`` ({drop['x']:.1f}, {drop['y']:.1f})"])
    volts = {drop["volts"] for drop in drops.values()}
    if len(volts) != 1:
        fail("the sign-off's IR logs give different supply voltages")
    volts = volts.pop()
    current = power / 1000 / volts
    text = list_table(f"Static IR drop against the specification's limit, run {run}",
                      ["Rail", "Limit", "The block's drop", "Share of the limit", "Left for the chip's grid",
                       "Worst point, um"],
                      rows, [8, 14, 16, 10, 18, 34])
    worst_left = min(drop["limit"] / 100 * drop["volts"] * 1000 - drop["mv"] for drop in drops.values())
    text += [f"The supply is {volts:g} V and the block draws {power:.1f} mW on the workload at the typical corner, "
             f"which is {1000 * current:.0f} mA on each rail. The chip's grid may therefore drop at most "
             f"{worst_left:.1f} mV between the chip's supply and the {SUPPLY_PIN_LAYER} straps at that current, "
             f"an effective resistance of at most {worst_left / current:.0f} mOhm on the worse rail.", ""]
    status = "passed" if all(drop["status"] == "pass" for drop in drops.values()) else "failed"
    text += [f"The sign-off's IR check {status} on this run. Its note reads: {'; '.join(notes) or 'none'}.", ""]
    return text


# Spare cells

SPARE_GROUP = re.compile(r"^group (\S+) [-\d.]+ [-\d.]+$")
SPARE_PITCH = re.compile(r"^pitch [\d.]+$")
SPARE_CELL = re.compile(r"^\s+(\S+) (\S+)$")
COMPONENT_LINE = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
LOGIC_CELLS = re.compile(r"^logic_cells\s+(\d+)$", re.M)


def read_spares(path):
    groups = []
    for number, line in enumerate(read_text(path, "spare list").splitlines(), 1):
        group = SPARE_GROUP.match(line)
        cell = SPARE_CELL.match(line)
        if group:
            groups.append({"name": group.group(1), "cells": []})
        elif cell and groups:
            groups[-1]["cells"].append((cell.group(1), cell.group(2)))
        elif SPARE_PITCH.match(line) and not groups:
            continue
        elif line.strip():
            fail(f"{path}, line {number}: cannot read {line!r}")
    if not groups:
        fail(f"{path} lists no spare group")
    return groups


# Nets on the clock pins of the given flops, with the instance or pin that
# drives each. Only the connections ahead of the first '+' of a net count.
def clock_drivers(def_path, flops):
    drivers = {}
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        net = None
        connections = []
        collecting = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END":
                words = ["-", None]
            if words[0] == "-":
                for inst, pin in connections:
                    if pin == "CLK" and inst in flops:
                        sources = [(other, other_pin) for other, other_pin in connections if other_pin != "CLK"]
                        if len(sources) != 1:
                            fail(f"the clock net {net} of {inst} has {len(sources)} drivers in the DEF")
                        drivers[inst] = (net, sources[0])
                if words[1] is None:
                    break
                net = words[1].replace("\\", "")
                connections = []
                collecting = True
                words = words[2:]
            if not collecting:
                continue
            i = 0
            while i < len(words):
                if words[i] in ("+", ";"):
                    collecting = False
                    break
                if words[i] == "(" and i + 3 < len(words) and words[i + 3] == ")":
                    connections.append((words[i + 1].replace("\\", ""), words[i + 2]))
                    i += 4
                else:
                    i += 1
    missing = sorted(set(flops) - set(drivers))
    if missing:
        fail(f"the DEF connects no clock net to {', '.join(missing[:3])}")
    return drivers


def component_places(def_path, names):
    places = {}
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT_LINE.match(line)
            if match and match.group(1).replace("\\", "") in names:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def spare_tables(design, def_path, spares_path, logic_cells_path, run):
    dbu = design["dbu"]
    groups = read_spares(spares_path)
    logic = LOGIC_CELLS.search(read_text(logic_cells_path, "logic cell count"))
    if not logic:
        fail(f"{logic_cells_path} gives no logic_cells line")
    logic = int(logic.group(1))

    # check every group against the first, by kind of cell
    def kinds(group):
        return [(name[len(group["name"]) + 1:], master) for name, master in group["cells"]]
    makeup = kinds(groups[0])
    for group in groups:
        if any(not name.startswith(group["name"] + "_") for name, _ in group["cells"]):
            fail(f"a cell of {group['name']} in {spares_path} is not named after its group")
        if kinds(group) != makeup:
            fail(f"{group['name']} holds other cells than {groups[0]['name']}")
    ties = [kind for kind, master in makeup if master.startswith("TIE")]
    flops = [kind for kind, master in makeup if REGISTER_MASTER.match(master)]
    if len(ties) != 1 or len(flops) != 1:
        fail(f"a spare group holds {len(ties)} tie cells and {len(flops)} flops, not one of each")
    flop_kind = flops[0]

    # find every cell in the routed DEF, with its master, and the flops' clock leaves
    say(f"reading the clock nets of {len(groups)} spare flops in {def_path}")
    flop_names = {f"{group['name']}_{flop_kind}" for group in groups}
    drivers = clock_drivers(def_path, flop_names)
    wanted = {name for group in groups for name, _ in group["cells"]}
    wanted |= {source for _, (source, _) in drivers.values()}
    places = component_places(def_path, wanted)
    for group in groups:
        for name, master in group["cells"]:
            if name not in places:
                fail(f"the spare cell {name} is not in the routed DEF")
            if places[name][0] != master:
                fail(f"the spare cell {name} is a {places[name][0]} in the routed DEF, not a {master}")

    rows = []
    distances = []
    for group in groups:
        first = places[group["cells"][0][0]]
        xs = [places[name][1] for name, _ in group["cells"]]
        ys = [places[name][2] for name, _ in group["cells"]]
        flop = f"{group['name']}_{flop_kind}"
        net, (source, pin) = drivers[flop]
        if source == "PIN":
            leaf = f"pin ``{pin}``"
            distance = ""
        else:
            leaf = f"``{source}``"
            _, x, y = places[source]
            distances.append(um(abs(x - places[flop][1]) + abs(y - places[flop][2]), dbu))
            distance = f"{distances[-1]:.1f}"
        rows.append([f"``{group['name']}``", f"{um(first[1], dbu):.3f}", f"{um(first[2], dbu):.3f}",
                     str(len(group["cells"])), f"{um(min(xs), dbu):.3f} to {um(max(xs), dbu):.3f}",
                     f"{um(min(ys), dbu):.3f} to {um(max(ys), dbu):.3f}", leaf, distance])

    cells = len(groups) * len(makeup)
    used = len(groups) * (len(makeup) - 1)
    leaves = {drivers[flop][1][0] for flop in flop_names}
    text = [f"Run {run} holds {len(groups)} groups of spare cells, {cells:,} cells in all. Each group holds a tie "
            f"cell, {len(makeup) - 2} gates and a scan flop. The {used:,} gates and flops are "
            f"{100 * used / logic:.1f}% of the {logic:,} logic cells that synthesis gives the block, and with the "
            f"tie cells the spares are {100 * cells / logic:.1f}%.", ""]
    text += list_table(f"Cells of every spare group, as listed west to east, run {run}",
                       ["Cell", "Master", "In the block"],
                       [[f"``spare_NN_{kind}``", master, str(len(groups))] for kind, master in makeup],
                       [30, 40, 30])
    text += [f"The place of a group is the origin of its first cell, the tie cell, in the routed DEF "
             f"(``{os.path.basename(def_path)}``), in um. Legalization moves the cells of a group apart, so the "
             f"table also gives the range of their origins. Groups and cells come from the spare list "
             f"``{os.path.basename(spares_path)}`` and are checked against the DEF.", ""]
    if distances:
        text += [f"Every spare flop takes its clock from a leaf of the tree, {len(leaves)} leaves for "
                 f"{len(flop_names)} flops. The leaf buffer lies at most {max(distances):.1f} um from its flop "
                 f"(mean {sum(distances) / len(distances):.1f} um), measured between the cells' origins.", ""]
    text += list_table(f"Spare groups by place, run {run}",
                       ["Group", "x (um)", "y (um)", "Cells", "Cell origins, x (um)", "Cell origins, y (um)",
                        "Clock leaf of the flop", "Leaf to flop (um)"],
                       rows, [10, 9, 9, 6, 16, 16, 24, 10])
    return text


# Run

def run_text(report, run, commit):
    verdict = report["verdict"]
    kind = "a release run" if report.get("release") else "not a release run"
    text = [f".. |run| replace:: {run}", "", f".. |commit| replace:: ``{commit}``", ""]
    sentence = (f"Run {run} is the layout of commit ``{commit}``. Its sign-off judged the same DEF, as its "
                f"SHA-256 shows, and ended with ``SIGNOFF {verdict}``. It was {kind}.")
    if report.get("not_run"):
        sentence += f" It left out {', '.join(report['not_run'])}."
    text += [sentence, ""]
    return text


def commit_of(run, commit, runs_table):
    if commit:
        return commit
    if os.path.isfile(runs_table):
        for line in read_text(runs_table, "run table").splitlines():
            words = line.split()
            if len(words) > 1 and words[0] == run and re.match(r"^[0-9a-f]{7,40}$", words[1]):
                return words[1]
    fail(f"run {run} is not in {runs_table}; give its commit with --commit")


# reStructuredText

def list_table(title, header, rows, widths):
    if not rows:
        fail(f"the table '{title}' has no rows")
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        if len(row) != len(header):
            fail(f"a row of '{title}' has {len(row)} cells, not {len(header)}")
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def write_rst(folder, name, lines, run, commit):
    marker = (f".. Generated by {GENERATOR} from run {run} (commit {commit}). Do not edit; "
              f"regenerate with make {TARGET} RUN={run}.")
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join([marker, ""] + lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the integration and bus plan tables of one run.")
    parser.add_argument("--run", required=True, help="name of the run, as in the run table")
    parser.add_argument("--commit", default="", help="commit of the run (default: from the run table)")
    parser.add_argument("--layout", required=True, help="folder with the run's routed DEF")
    parser.add_argument("--final", default="6_final", help="name of the routed DEF in that folder, without .def")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder of the run")
    parser.add_argument("--bus-list", default="scripts/buses.tcl")
    parser.add_argument("--bus-report", required=True, help="bus check report on the run's database")
    parser.add_argument("--port-clocks", required=True, help="port-register clock report on the run's database")
    parser.add_argument("--band-log", required=True, help="log of the band and layer check on the run's DEF")
    parser.add_argument("--ring-report", required=True, help="bus check report of the ring ports on the run's database")
    parser.add_argument("--spares", default="", help="spare list of the layout, for the table of spare cells")
    parser.add_argument("--runs-table", default="runs/runs.rst")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    try:
        commit = commit_of(args.run, args.commit, args.runs_table)
        say(f"run {args.run}, commit {commit}")

        # check that the sign-off judged this very layout
        report = read_report(args.signoff)
        def_path = os.path.join(args.layout, f"{args.final}.def")
        judged_digest = layout_of_report(report, def_path)
        if not os.path.isfile(def_path):
            fail(f"no routed layout at {def_path}")
        say(f"comparing {def_path} with the DEF that the sign-off judged")
        if sha256(def_path) != judged_digest:
            fail(f"the sign-off in {args.signoff} judged another DEF than {def_path}")

        # read the sign-off's figures, then the layout and the reports on it
        for name in ("ir", "clocks", "slack", "power"):
            check_of(report, name)
        drops, ir_notes = ir_drops(report, args.signoff)

        say(f"reading {def_path}")
        design = read_def(def_path)
        pins = signal_pins(design)
        say(f"{len(pins)} signal pins, {len(design['registers'])} registers and macros, "
            f"{len(design['blockages'])} routing blockages")

        outputs = {}
        outputs["run.rst"] = run_text(report, args.run, commit)
        outputs["pins.rst"] = pin_tables(design, pins, args.run)
        outputs["supply.rst"] = supply_tables(design, args.run)
        outputs["bands.rst"] = band_tables(design, args.band_log, args.run)
        outputs["clocks.rst"] = clock_tables(report, args.port_clocks, args.run)
        outputs["ir_drop.rst"] = ir_tables(report, drops, ir_notes, args.run)
        outputs["ring.rst"] = ring_tables(report, args.ring_report, args.run)
        buses, hops, bus_summary = bus_tables(design, args.bus_list, args.bus_report, args.run)
        outputs["buses.rst"] = buses
        outputs["bus_hops.rst"] = hops
        outputs["sram_views.rst"] = sram_tables(report, drops, bus_summary, args.run)
        say(f"buses over a third of the block: {', '.join(bus_summary['long'])}")
        if args.spares:
            outputs["spares.rst"] = spare_tables(design, def_path, args.spares,
                                                 os.path.join(args.layout, "1_logic_cells.txt"), args.run)

        # write every file, or none
        os.makedirs(args.out, exist_ok=True)
        staging = tempfile.mkdtemp(prefix=".generated-", dir=args.out)
        try:
            for name, lines in outputs.items():
                write_rst(staging, name, lines, args.run, commit)
            write_pin_csv(os.path.join(staging, "pins.csv"), pins, args.run, commit)
            for name in sorted(os.listdir(staging)):
                os.replace(os.path.join(staging, name), os.path.join(args.out, name))
                say(f"wrote {os.path.join(args.out, name)}")
        finally:
            shutil.rmtree(staging, ignore_errors=True)
    except GeneratorError as error:
        print(f"integration figures: FAIL {error}", flush=True)
        return 1
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"integration figures: FAIL cannot run: {type(error).__name__}: {error}", flush=True)
        return 1
    say(f"done, {len(outputs) + 1} files for run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

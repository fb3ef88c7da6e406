#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# plan targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.5
ASPECT_TOLERANCE = 0.01
MIN_CORE_HEIGHT = 100.0
MACRO_COUNTS = {"fakeram7_256x32": 16, "fakeregfile_64x64": 8}
UNTURNED = {"N", "S", "FN", "FS"}
MIN_KEEPOUT = 0.27
SIGNAL_TOP_LAYER = "M7"
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
BAND_LAYER = "M7"
CHAIN_COUNT = 16
RING_CHAIN = 15
CHAIN_LIMIT = 1050
MACRO_GRID = 0.048

# Spare cells of a derivative, by name, kept out of the chains
SPARE_NAME = re.compile(r"^spare_\d+_")

# Pin edges by port name, with the layers allowed where the plan fixes them
PIN_RULES = [
    (re.compile(r"in_"), "west", {"M4", "M6"}),
    (re.compile(r"out_"), "east", None),
    (re.compile(r"ring_(in|out)_"), "south", None),
    (re.compile(r"scan_"), "south", None),
    (re.compile(r"(core|ring)_(clk|rst_n)$"), "south", None),
]

# Cells that a timing repair or a clock tree adds
REPAIR_NAME = re.compile(
    r"^(rebuffer|split|hold|wire|max_length|max_cap|input|output|clkload)\d+$|^(clkbuf|delaybuf)_")

# First stage of a synchronizer, which must not end a chain
SYNC_FIRST = re.compile(r"(^|[./])first(\[\d+\])?(\$|$)")

# quarter turns of DEF orientations: (a, b, c, d) maps (x, y) to (a x + b y, c x + d y)
TRANSFORMS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def transform(rect, orient, x, y):
    a, b, c, d = TRANSFORMS[orient]
    xs = [a * px + b * py for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
    ys = [c * px + d * py for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


# LEF

def lef_tokens(text):
    text = re.sub(r'"[^"]*"', '""', text, flags=re.S)
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def skip_to_end(tokens, i, name):
    n = len(tokens)
    while i < n - 1 and not (tokens[i] == "END" and tokens[i + 1] == name):
        i += 1
    return i + 2


def read_lef(paths, lef):
    for path in paths:
        with open(path) as handle:
            tokens = lef_tokens(handle.read())
        i = 0
        n = len(tokens)
        while i < n:
            word = tokens[i]
            if word == "MACRO":
                name = tokens[i + 1]
                i = read_lef_macro(tokens, i + 2, name, lef)
            elif word == "LAYER":
                name = tokens[i + 1]
                i = read_lef_layer(tokens, i + 2, name, lef)
            elif word == "VIA":
                name = tokens[i + 1]
                i = read_lef_via(tokens, i + 2, name, lef)
            elif word == "SITE":
                name = tokens[i + 1]
                end = skip_to_end(tokens, i + 2, name)
                body = tokens[i + 2:end]
                if "SIZE" in body:
                    at = body.index("SIZE")
                    lef["sites"][name] = (float(body[at + 1]), float(body[at + 3]))
                i = end
            elif word in ("VIARULE", "NONDEFAULTRULE"):
                i = skip_to_end(tokens, i + 2, tokens[i + 1])
            elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                i = skip_to_end(tokens, i + 1, word)
            else:
                i += 1


def read_lef_macro(tokens, i, name, lef):
    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
    n = len(tokens)
    while i < n - 1 and not (tokens[i] == "END" and tokens[i + 1] == name):
        word = tokens[i]
        if word == "CLASS":
            at = tokens.index(";", i)
            macro["class"] = " ".join(tokens[i + 1:at])
            i = at
        elif word == "SIZE":
            macro["size"] = (float(tokens[i + 1]), float(tokens[i + 3]))
            i += 4
        elif word == "PIN":
            pin_name = tokens[i + 1]
            end = skip_to_end(tokens, i + 2, pin_name)
            body = tokens[i + 2:end]
            pin = {"direction": "INPUT", "use": "SIGNAL"}
            for key in ("DIRECTION", "USE"):
                if key in body:
                    pin[key.lower()] = body[body.index(key) + 1]
            macro["pins"][pin_name] = pin
            i = end
        elif word == "OBS":
            while tokens[i] != "END":
                i += 1
            i += 1
        else:
            i += 1
    lef["macros"][name] = macro
    return i + 2


def read_lef_layer(tokens, i, name, lef):
    end = skip_to_end(tokens, i, name)
    body = tokens[i:end]
    layer = {"type": "", "width": 0.0, "direction": ""}
    for key in ("TYPE", "DIRECTION"):
        if key in body:
            layer[key.lower()] = body[body.index(key) + 1]
    if "WIDTH" in body:
        layer["width"] = float(body[body.index("WIDTH") + 1])
    lef["layers"][name] = layer
    lef["layer_order"].append(name)
    return end


def read_lef_via(tokens, i, name, lef):
    end = skip_to_end(tokens, i, name)
    body = tokens[i:end]
    shapes = defaultdict(list)
    layer = None
    j = 0
    while j < len(body):
        if body[j] == "LAYER":
            layer = body[j + 1]
            j += 2
        elif body[j] == "RECT" and layer:
            shapes[layer].append(tuple(float(v) for v in body[j + 1:j + 5]))
            j += 5
        else:
            j += 1
    lef["vias"][name] = dict(shapes)
    return end


# DEF

SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
            "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "PINPROPERTIES",
            "SLOTS"}


def def_statements(text):
    """Yield (section, tokens) for each statement, with section None outside the sections."""
    section = None
    current = []
    tokens = re.findall(r'"[^"]*"|[^\s;]+|;', text)
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if not current and word == "END" and i + 1 < len(tokens):
            if tokens[i + 1] == "DESIGN":
                return
            section = None
            i += 2
            continue
        if word != ";":
            current.append(word)
        elif current:
            if section is None and current[0] in SECTIONS:
                section = current[0]
            else:
                yield section, current
            current = []
        i += 1


def read_points(tokens, i):
    """Read the '( ... )' groups that start at tokens[i]."""
    points = []
    while i < len(tokens) and tokens[i] == "(":
        values = []
        i += 1
        while tokens[i] != ")":
            values.append(tokens[i])
            i += 1
        i += 1
        points.append(values)
    return points, i


def def_via_shapes(tokens):
    shapes = defaultdict(list)
    params = {}
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "+" and i + 1 < len(tokens):
            key = tokens[i + 1]
            if key == "RECT":
                layer = tokens[i + 2]
                points, i = read_points(tokens, i + 3)
                x1, y1, x2, y2 = [int(v) for p in points for v in p]
                shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                continue
            if key == "LAYERS":
                params["layers"] = tokens[i + 2:i + 5]
                i += 5
                continue
            if key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                params[key] = [int(v) for v in tokens[i + 2:i + 4]]
                i += 4
                continue
            if key in ("ENCLOSURE", "OFFSET"):
                params[key] = [int(v) for v in tokens[i + 2:i + 6]]
                i += 6
                continue
        i += 1
    if "layers" in params:
        bottom, cut_layer, top = params["layers"]
        cut_w, cut_h = params.get("CUTSIZE", [0, 0])
        space_x, space_y = params.get("CUTSPACING", [0, 0])
        rows, cols = params.get("ROWCOL", [1, 1])
        origin_x, origin_y = params.get("ORIGIN", [0, 0])
        bx, by, tx, ty = params.get("ENCLOSURE", [0, 0, 0, 0])
        obx, oby, otx, oty = params.get("OFFSET", [0, 0, 0, 0])
        width = cols * cut_w + (cols - 1) * space_x
        height = rows * cut_h + (rows - 1) * space_y
        cut = (-width // 2, -height // 2, width - width // 2, height - height // 2)
        shapes[cut_layer].append(tuple(v + o for v, o in zip(cut, (origin_x, origin_y) * 2)))
        for layer, ex, ey, ox, oy in ((bottom, bx, by, obx, oby), (top, tx, ty, otx, oty)):
            shapes[layer].append((cut[0] - ex + origin_x + ox, cut[1] - ey + origin_y + oy,
                                  cut[2] + ex + origin_x + ox, cut[3] + ey + origin_y + oy))
    return dict(shapes)


def read_routing(tokens, i, special, wires):
    """Read wiring from tokens[i], just after ROUTED, FIXED or COVER, up to the next option.
    Append (layer, x1, y1, x2, y2, kind) to wires, where kind is the width of a special wire,
    None for a regular one, and the via's name for a via."""
    n = len(tokens)
    while i < n:
        layer = tokens[i]
        i += 1
        width = None
        if special:
            width = int(tokens[i])
            i += 1
        last = None
        while i < n:
            word = tokens[i]
            if word == "+" and tokens[i + 1] in ("SHAPE", "STYLE"):
                i += 3
                continue
            if word in ("TAPER", "VIRTUAL"):
                i += 1
                continue
            if word in ("TAPERRULE", "STYLE", "MASK"):
                i += 2
                continue
            if word == "RECT":
                points, i = read_points(tokens, i + 1)
                x1, y1, x2, y2 = [int(v) for p in points for v in p]
                wires.append((layer, x1 + last[0], y1 + last[1], x2 + last[0], y2 + last[1], width))
                continue
            if word == "(":
                end = tokens.index(")", i)
                point = tokens[i + 1:end]
                i = end + 1
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                if last is not None and (x, y) != last:
                    wires.append((layer, min(last[0], x), min(last[1], y), max(last[0], x),
                                  max(last[1], y), width))
                last = (x, y)
                continue
            if word in ("NEW", "+", ";"):
                break
            # a via at the last point, possibly an array
            name = word
            i += 1
            placements = [last]
            if i < n and tokens[i] in TRANSFORMS:
                i += 1
            if i < n and tokens[i] == "DO":
                count_x, count_y, step_x, step_y = (int(tokens[i + 1]), int(tokens[i + 3]),
                                                    int(tokens[i + 5]), int(tokens[i + 6]))
                placements = [(last[0] + a * step_x, last[1] + b * step_y)
                              for a in range(count_x) for b in range(count_y)]
                i += 7
            for x, y in placements:
                wires.append((None, x, y, x, y, name))
        if i < n and tokens[i] == "NEW":
            i += 1
            continue
        break
    return i


def read_def(path):
    design = {
        "dbu": 1000, "die": None, "rows": [], "tracks": [], "vias": {}, "components": {},
        "pins": {}, "blockages": [], "specialnets": {}, "nets": {},
    }
    with open(path) as handle:
        text = re.sub(r"(?m)^\s*#.*$", "", handle.read())
    for section, tokens in def_statements(text):
        head = tokens[0]
        if section is None:
            if head == "UNITS":
                design["dbu"] = int(tokens[3])
            elif head == "DIEAREA":
                points, _ = read_points(tokens, 1)
                xs = [int(p[0]) for p in points]
                ys = [int(p[1]) for p in points]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                row = {"site": tokens[2], "x": int(tokens[3]), "y": int(tokens[4]),
                       "orient": tokens[5], "count_x": 1, "count_y": 1, "step_x": 0, "step_y": 0}
                if "DO" in tokens:
                    at = tokens.index("DO")
                    row["count_x"] = int(tokens[at + 1])
                    row["count_y"] = int(tokens[at + 3])
                    if "STEP" in tokens:
                        at = tokens.index("STEP")
                        row["step_x"] = int(tokens[at + 1])
                        row["step_y"] = int(tokens[at + 2])
                design["rows"].append(row)
            elif head == "TRACKS":
                at = tokens.index("LAYER")
                design["tracks"].append({
                    "axis": tokens[1], "start": int(tokens[2]), "count": int(tokens[4]),
                    "step": int(tokens[6]), "layers": tokens[at + 1:]})
            continue
        if head != "-":
            continue
        name = tokens[1]
        if section == "VIAS":
            design["vias"][name] = def_via_shapes(tokens[2:])
        elif section == "COMPONENTS":
            component = {"master": tokens[2], "status": "UNPLACED", "x": 0, "y": 0, "orient": "N",
                         "halo": None}
            i = 3
            while i < len(tokens):
                if tokens[i] == "+":
                    key = tokens[i + 1]
                    if key in ("PLACED", "FIXED", "COVER"):
                        component["status"] = key
                        component["x"] = int(tokens[i + 3])
                        component["y"] = int(tokens[i + 4])
                        component["orient"] = tokens[i + 6]
                        i += 7
                        continue
                    if key == "HALO":
                        at = i + 2
                        if tokens[at] == "SOFT":
                            at += 1
                        component["halo"] = tuple(int(v) for v in tokens[at:at + 4])
                        i = at + 4
                        continue
                i += 1
            design["components"][plain(name)] = component
        elif section == "PINS":
            pin = {"net": plain(name), "direction": "", "use": "SIGNAL", "ports": []}
            port = None
            i = 2
            while i < len(tokens):
                if tokens[i] != "+":
                    i += 1
                    continue
                key = tokens[i + 1]
                if key == "NET":
                    pin["net"] = plain(tokens[i + 2])
                elif key == "DIRECTION":
                    pin["direction"] = tokens[i + 2]
                elif key == "USE":
                    pin["use"] = tokens[i + 2]
                elif key == "PORT" or (key == "LAYER" and port is None):
                    port = {"shapes": [], "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
                    pin["ports"].append(port)
                if key == "LAYER":
                    layer = tokens[i + 2]
                    at = i + 3
                    while tokens[at] != "(":
                        at += 1
                    points, at = read_points(tokens, at)
                    x1, y1, x2, y2 = [int(v) for p in points for v in p]
                    port["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                    i = at
                    continue
                if key in ("PLACED", "FIXED", "COVER"):
                    if port is None:
                        port = {"shapes": [], "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
                        pin["ports"].append(port)
                    port["status"] = key
                    port["x"] = int(tokens[i + 3])
                    port["y"] = int(tokens[i + 4])
                    port["orient"] = tokens[i + 6]
                    i += 7
                    continue
                i += 2
            design["pins"][plain(name)] = pin
        elif section == "BLOCKAGES":
            kind = tokens[1]
            layer = tokens[2] if kind == "LAYER" else None
            i = 2
            while i < len(tokens):
                if tokens[i] == "RECT":
                    points, i = read_points(tokens, i + 1)
                    x1, y1, x2, y2 = [int(v) for p in points for v in p]
                    design["blockages"].append({"kind": kind, "layer": layer,
                                                "rect": (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))})
                    continue
                i += 1
        elif section in ("SPECIALNETS", "NETS"):
            special = section == "SPECIALNETS"
            net = {"use": "SIGNAL", "pins": [], "wires": []}
            i = 2
            while i < len(tokens) and tokens[i] == "(":
                net["pins"].append((plain(tokens[i + 1]), tokens[i + 2]))
                at = i + 3
                while tokens[at] != ")":
                    at += 1
                i = at + 1
            while i < len(tokens):
                if tokens[i] == "+":
                    key = tokens[i + 1]
                    if key == "USE":
                        net["use"] = tokens[i + 2]
                        i += 3
                        continue
                    if key in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
                        start = i + 3 if key == "SHIELD" else i + 2
                        i = read_routing(tokens, start, special, net["wires"])
                        continue
                    if key in ("RECT", "POLYGON") and special:
                        layer = tokens[i + 2]
                        points, i = read_points(tokens, i + 3)
                        xs = [int(p[0]) for p in points]
                        ys = [int(p[1]) for p in points]
                        net["wires"].append((layer, min(xs), min(ys), max(xs), max(ys), None))
                        continue
                i += 1
            design["specialnets" if special else "nets"][plain(name)] = net
    if design["die"] is None:
        raise CheckError(f"{path} has no DIEAREA")
    return design


# geometry of the design

def macro_of(lef, master):
    if master not in lef["macros"]:
        raise CheckError(f"no LEF for master {master}")
    return lef["macros"][master]


def component_box(design, lef, component):
    width, height = macro_of(lef, component["master"])["size"]
    dbu = design["dbu"]
    width = round(width * dbu)
    height = round(height * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def row_boxes(design, lef):
    boxes = []
    for row in design["rows"]:
        if row["site"] not in lef["sites"]:
            raise CheckError(f"no LEF for site {row['site']}")
        site_w, site_h = [round(v * design["dbu"]) for v in lef["sites"][row["site"]]]
        if row["count_y"] == 1:
            width = row["step_x"] * (row["count_x"] - 1) + site_w if row["count_x"] > 1 else site_w
            boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + site_h))
        else:
            height = row["step_y"] * (row["count_y"] - 1) + site_h
            boxes.append((row["x"], row["y"], row["x"] + site_w, row["y"] + height))
    return boxes


def core_box(design, lef):
    boxes = row_boxes(design, lef)
    if not boxes:
        raise CheckError("the DEF has no rows, so the core is unknown")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def is_macro(lef, master):
    return macro_of(lef, master)["class"].startswith("BLOCK")


def is_physical(lef, master):
    kind = macro_of(lef, master)["class"]
    return kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") or kind.startswith("ENDCAP")


def macros(design, lef):
    return {name: c for name, c in design["components"].items() if is_macro(lef, c["master"])}


def um(value, design):
    return value / design["dbu"]


# checks

def check_utilization(context):
    design = context.floorplan()
    lef = context.lef
    flops = [c["master"] for c in design["components"].values()
             if re.match(r"(DFF|DHL|DLL)", c["master"])]
    repair = [name for name in design["components"] if REPAIR_NAME.match(name)]
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if is_physical(lef, master):
            continue
        width, height = macro_of(lef, master)["size"]
        if is_macro(lef, master):
            macro_area += width * height
        else:
            cell_area += width * height
    core = core_box(design, lef)
    core_area = um(core[2] - core[0], design) * um(core[3] - core[1], design)
    utilization = (cell_area + macro_area) / core_area
    context.say(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2")
    context.say(f"utilization {100 * utilization:.2f}% against {100 * UTILIZATION:.0f}% "
                f"within {100 * UTILIZATION_TOLERANCE:.1f} points")
    failures = []
    if flops:
        failures.append(f"{len(flops)} flops are not scan flops, so this is not the scan netlist")
    if repair:
        failures.append(f"{len(repair)} cells of timing repair or clock tree, such as {repair[0]}, "
                        "so this is not the netlist before repair")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {100 * utilization:.2f}% is off target")
    if context.args.spares:
        failures += spare_utilization(context, design, cell_area + macro_area, core_area)
    return failures


def spare_utilization(context, floorplan, area, core_area):
    """State the utilization with the spares of the placed DEF, which the floorplan lacks."""
    early = [name for name in floorplan["components"] if SPARE_NAME.match(name)]
    if early:
        return [f"the floorplan DEF already holds {len(early)} spare cells, such as {early[0]}"]
    design = context.design()
    spares = [c["master"] for name, c in design["components"].items() if SPARE_NAME.match(name)]
    if not spares:
        return [f"{context.args.def_file} holds no spare cells"]
    spare_area = sum(macro_of(context.lef, master)["size"][0] * macro_of(context.lef, master)["size"][1]
                     for master in spares)
    context.say(f"spares {len(spares)} cells, {spare_area:.1f} um2 in {context.args.def_file}")
    context.say(f"utilization with the spares {100 * (area + spare_area) / core_area:.2f}%")
    return []


def check_outline(context):
    design = context.design()
    core = core_box(design, context.lef)
    width = um(core[2] - core[0], design)
    height = um(core[3] - core[1], design)
    aspect = width / height
    context.say(f"core {width:.3f} by {height:.3f} um, aspect {aspect:.3f}")
    failures = []
    target = context.args.aspect
    if abs(aspect / target - 1) > ASPECT_TOLERANCE:
        failures.append(f"aspect {aspect:.3f} is not {target} within {100 * ASPECT_TOLERANCE:.0f}%")
    if height < MIN_CORE_HEIGHT:
        failures.append(f"core height {height:.3f} um is under {MIN_CORE_HEIGHT:.0f} um")
    die = design["die"]
    die_width = um(die[2] - die[0], design)
    die_height = um(die[3] - die[1], design)
    if context.args.outline:
        planned_width, planned_height = context.args.outline
        context.say(f"die {die_width:.3f} by {die_height:.3f} um, outline planned at "
                    f"{planned_width:.3f} by {planned_height:.3f} um")
        for part, box in (("core", core), ("die", die)):
            size = (box[2] - box[0], box[3] - box[1])
            if size != (round(planned_width * design["dbu"]), round(planned_height * design["dbu"])):
                failures.append(f"{part} {um(size[0], design):.3f} by {um(size[1], design):.3f} um is not the "
                                f"planned {planned_width:.3f} by {planned_height:.3f} um")
    if context.args.max_width is not None:
        context.say(f"die width {die_width:.3f} um, at most {context.args.max_width:.3f} um")
        if die_width > context.args.max_width:
            failures.append(f"die width {die_width:.3f} um is over {context.args.max_width:.3f} um")
    return failures


def check_macro_count(context):
    design = context.design()
    counts = defaultdict(int)
    for component in macros(design, context.lef).values():
        counts[component["master"]] += 1
    failures = []
    for master in sorted(set(counts) | set(MACRO_COUNTS)):
        context.say(f"{master}: {counts[master]} placed, {MACRO_COUNTS.get(master, 0)} planned")
        if counts[master] != MACRO_COUNTS.get(master, 0):
            failures.append(f"{counts[master]} of {master} against {MACRO_COUNTS.get(master, 0)}")
    return failures


def check_macros(context):
    design = context.design()
    lef = context.lef
    core = core_box(design, lef)
    row_height = round(max(h for _, h in lef["sites"].values()) * design["dbu"])
    grid = round(MACRO_GRID * design["dbu"])
    found = macros(design, lef)
    boxes = {}
    failures = []
    for name in sorted(found):
        component = found[name]
        if component["status"] not in ("FIXED", "PLACED", "COVER"):
            failures.append(f"{name} is not placed")
            continue
        box = component_box(design, lef, component)
        boxes[name] = box
        if component["orient"] not in UNTURNED:
            failures.append(f"{name} is turned to {component['orient']}")
        if component["y"] % grid:
            failures.append(f"{name} stands at y = {um(component['y'], design):.3f} um, off the "
                            f"{MACRO_GRID:.3f} um grid of the M4 tracks")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.append(f"{name} lies outside the core")
            continue
        north = core[3] - box[3]
        south = box[1] - core[1]
        if min(north, south) >= row_height:
            failures.append(f"{name} is {um(min(north, south), design):.3f} um from the north or "
                            "south core edge, which leaves room for a row")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(boxes[name], boxes[other]):
                failures.append(f"{name} overlaps {other}")
    context.say(f"{len(found)} macros: orientation, inside the core, flush with an edge, apart")
    if context.args.outline:
        context.say(f"macro origins on the {MACRO_GRID:.3f} um grid of the M4 tracks")
    return failures


def check_keepouts(context):
    design = context.design()
    lef = context.lef
    core = core_box(design, lef)
    rows = row_boxes(design, lef)
    placement_blocks = [b["rect"] for b in design["blockages"] if b["kind"] == "PLACEMENT"]
    keepout = round(MIN_KEEPOUT * design["dbu"])
    failures = []
    smallest = None
    for name, component in sorted(macros(design, lef).items()):
        box = component_box(design, lef, component)
        halo = component["halo"] or (0, 0, 0, 0)
        strips = {
            "west": ((box[0] - keepout, box[1], box[0], box[3]), halo[0], box[0] <= core[0]),
            "south": ((box[0], box[1] - keepout, box[2], box[1]), halo[1], box[1] - core[1] < keepout),
            "east": ((box[2], box[1], box[2] + keepout, box[3]), halo[2], box[2] >= core[2]),
            "north": ((box[0], box[3], box[2], box[3] + keepout), halo[3], core[3] - box[3] < keepout),
        }
        if any(overlaps(row, box) for row in rows):
            failures.append(f"{name}: rows run under the macro")
            continue
        for side, (strip, halo_side, at_edge) in strips.items():
            if at_edge or halo_side >= keepout:
                continue
            if any(b[0] <= strip[0] and b[1] <= strip[1] and b[2] >= strip[2] and b[3] >= strip[3]
                   for b in placement_blocks):
                continue
            if any(overlaps(row, strip) for row in rows):
                failures.append(f"{name}: no keep-out of {MIN_KEEPOUT} um on its {side} side")
                continue
            gap = measure_row_gap(rows, box, side)
            smallest = gap if smallest is None else min(smallest, gap)
    if smallest is not None:
        context.say(f"smallest keep-out between a macro and a row: {um(smallest, design):.3f} um")
    context.say(f"keep-outs of at least {MIN_KEEPOUT} um checked on every side that faces the core")
    return failures


def measure_row_gap(rows, box, side):
    gaps = []
    for row in rows:
        if side in ("west", "east") and row[1] < box[3] and box[1] < row[3]:
            gaps.append(box[0] - row[2] if side == "west" and row[2] <= box[0] else None)
            gaps.append(row[0] - box[2] if side == "east" and row[0] >= box[2] else None)
        if side in ("south", "north") and row[0] < box[2] and box[0] < row[2]:
            gaps.append(box[1] - row[3] if side == "south" and row[3] <= box[1] else None)
            gaps.append(row[1] - box[3] if side == "north" and row[1] >= box[3] else None)
    gaps = [g for g in gaps if g is not None]
    return min(gaps) if gaps else 10 ** 9


def pin_boxes(pin):
    for port in pin["ports"]:
        for layer, rect in port["shapes"]:
            yield port, layer, transform(rect, port["orient"], port["x"], port["y"])


def check_pins(context):
    design = context.design()
    die = design["die"]
    failures = []
    counts = defaultdict(int)
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((r for r in PIN_RULES if r[0].match(name)), None)
        if rule is None:
            failures.append(f"{name} has no edge in the plan")
            continue
        _, edge, layers = rule
        if not pin["ports"] or any(p["status"] == "UNPLACED" or not p["shapes"] for p in pin["ports"]):
            failures.append(f"{name} is not placed")
            continue
        for port, layer, box in pin_boxes(pin):
            edges = {side for side, touches in (
                ("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if touches}
            if edge not in edges:
                where = ", ".join(sorted(edges)) or "no edge"
                failures.append(f"{name} is on {where}, not on the {edge} edge")
            if layers and layer not in layers:
                failures.append(f"{name} is on {layer}, not on {' or '.join(sorted(layers))}")
            if layer in SUPPLY_ONLY_LAYERS:
                failures.append(f"{name} is on {layer}, which carries only power")
        counts[edge] += 1
    context.say("signal pins by planned edge: " + ", ".join(f"{e} {counts[e]}" for e in sorted(counts)))
    return failures


def check_layers(context):
    design = context.design()
    failures = []
    order = context.lef["layer_order"]
    routing = [name for name in order if context.lef["layers"][name]["type"] == "ROUTING"]
    top = routing.index(SIGNAL_TOP_LAYER)
    found = 0
    patterns = [
        (re.compile(r"-(signal|clock)\s+(M\d+)-(M\d+)"), lambda m: (m.group(1), m.group(2), m.group(3))),
        (re.compile(r"-top_routing_layer\s+(M\d+)"), lambda m: ("router", None, m.group(1))),
        (re.compile(r"MAX_ROUTING_LAYER\)?\s*[:?+]?=?\s*(M\d+)"), lambda m: ("signal", None, m.group(1))),
    ]
    for path in context.settings:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#")[0]
                for pattern, parts in patterns:
                    for match in pattern.finditer(line):
                        kind, low, high = parts(match)
                        found += 1
                        context.say(f"{path}:{number}: {kind} routing up to {high}")
                        if high not in routing or routing.index(high) > top:
                            failures.append(f"{path}:{number} routes {kind} nets up to {high}")
                        if low is not None and low not in routing:
                            failures.append(f"{path}:{number} names an unknown layer {low}")
    if not found:
        failures.append("the flow's settings name no routing layers: "
                        + (", ".join(context.settings) or "no settings files"))
    supply = defaultdict(int)
    for name, net in design["specialnets"].items():
        for layer in wire_layers(design, context.lef, net["wires"]):
            if layer in SUPPLY_ONLY_LAYERS:
                if net["use"] in ("POWER", "GROUND"):
                    supply[layer] += 1
                else:
                    failures.append(f"special net {name} ({net['use']}) uses {layer}")
    signal = defaultdict(int)
    for name, net in design["nets"].items():
        for layer in wire_layers(design, context.lef, net["wires"]):
            if layer in SUPPLY_ONLY_LAYERS or (layer in routing and routing.index(layer) > top):
                signal[layer] += 1
    for layer, count in sorted(signal.items()):
        failures.append(f"{count} signal wires or vias on {layer}")
    context.say("supply shapes on " + ", ".join(f"{layer} {supply[layer]}" for layer in sorted(SUPPLY_ONLY_LAYERS)))
    routed = sum(1 for net in design["nets"].values() if net["wires"])
    context.say(f"{routed} of {len(design['nets'])} signal nets carry wires")
    return failures


def via_shapes(design, lef, name):
    if name in design["vias"]:
        return design["vias"][name], 1
    if name in lef["vias"]:
        return lef["vias"][name], design["dbu"]
    raise CheckError(f"via {name} is defined neither in the DEF nor in the LEF")


def wire_layers(design, lef, wires):
    for layer, x1, y1, x2, y2, kind in wires:
        if layer is not None and not isinstance(kind, str):
            yield layer
        else:
            shapes, _ = via_shapes(design, lef, kind)
            yield from shapes


def wire_rects(design, lef, wires, wanted):
    """Yield rectangles on layer wanted, of wires and vias."""
    for layer, x1, y1, x2, y2, kind in wires:
        if isinstance(kind, str):
            shapes, scale = via_shapes(design, lef, kind)
            for rect in shapes.get(wanted, []):
                yield (x1 + round(rect[0] * scale), y1 + round(rect[1] * scale),
                       x1 + round(rect[2] * scale), y1 + round(rect[3] * scale))
        elif layer == wanted:
            # Special wires end at their points and regular ones run half a width beyond.
            if kind is None:
                half = round(lef["layers"][layer]["width"] * design["dbu"]) // 2
                end = half
            else:
                half = kind // 2
                end = 0
            if x1 == x2 and y1 != y2:
                yield (x1 - half, y1 - end, x2 + half, y2 + end)
            elif y1 == y2 and x1 != x2:
                yield (x1 - end, y1 - half, x2 + end, y2 + half)
            elif x1 == x2:
                yield (x1 - half, y1 - half, x2 + half, y2 + half)
            else:
                yield (x1, y1, x2, y2)


def check_bands(context):
    design = context.design()
    lef = context.lef
    die = design["die"]
    failures = []
    rects = sorted(b["rect"] for b in design["blockages"] if b["layer"] == BAND_LAYER)
    if not rects:
        return [f"the DEF has no {BAND_LAYER} routing blockages, so no bands are reserved"]
    bands = []
    for rect in rects:
        if rect[1] > die[1] or rect[3] < die[3]:
            failures.append(f"the band at x = {um(rect[0], design):.3f} um does not span the die height")
        if bands and rect[0] <= bands[-1][2]:
            last = bands[-1]
            bands[-1] = (last[0], min(last[1], rect[1]), max(last[2], rect[2]), max(last[3], rect[3]))
        else:
            bands.append(rect)
    layer = lef["layers"].get(BAND_LAYER)
    grids = [t for t in design["tracks"] if t["axis"] == "X" and BAND_LAYER in t["layers"]]
    if not grids or layer is None:
        return failures + [f"no {BAND_LAYER} track grid in the DEF, so the bands cannot be counted"]
    pitch = min(t["step"] for t in grids)
    tracks = sorted({t["start"] + k * t["step"] for t in grids for k in range(t["count"])
                     if die[0] <= t["start"] + k * t["step"] <= die[2]})
    half = round(layer["width"] * design["dbu"]) // 2
    blocked = sum(1 for x in tracks if any(b[0] <= x - half and x + half <= b[2] for b in bands))
    context.say(f"{len(bands)} bands, {blocked} of {len(tracks)} {BAND_LAYER} tracks inside them "
                f"({100.0 * blocked / len(tracks):.1f}%)")
    if len(bands) < 2:
        failures.append(f"{len(bands)} band, where evenly spaced bands are planned")
    else:
        widths = [b[2] - b[0] for b in bands]
        starts = [b[0] for b in bands]
        spacings = [b - a for a, b in zip(starts, starts[1:])]
        period = sum(spacings) / len(spacings)
        context.say(f"band width {um(min(widths), design):.3f} to {um(max(widths), design):.3f} um, "
                    f"period {um(period, design):.3f} um")
        if max(widths) - min(widths) > pitch:
            failures.append("the bands differ in width by more than a track")
        if max(spacings) - min(spacings) > pitch:
            failures.append("the bands are not evenly spaced")
        if bands[0][0] - die[0] > period or die[2] - bands[-1][2] > period:
            failures.append("the bands leave more than one period free at an end of the block")
    if 3 * blocked < len(tracks):
        failures.append(f"{blocked} tracks are less than a third of {len(tracks)}")
    if blocked > -(-len(tracks) // 3) + len(bands):
        failures.append(f"{blocked} tracks are more than a third of {len(tracks)} "
                        "by over a track a band")
    inside = defaultdict(int)
    for kind in ("specialnets", "nets"):
        for name, net in design[kind].items():
            for rect in wire_rects(design, lef, net["wires"], BAND_LAYER):
                if any(overlaps(rect, band) for band in bands):
                    inside[name] += 1
    for name, pin in design["pins"].items():
        for _, layer, box in pin_boxes(pin):
            if layer == BAND_LAYER and any(overlaps(box, band) for band in bands):
                inside[name] += 1
    for name, count in sorted(inside.items()):
        failures.append(f"{count} shapes of {name} lie in a band")
    context.say(f"{BAND_LAYER} shapes checked against the bands: wires, vias and pins")
    return failures


def read_chains(path):
    chains = {}
    claimed = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) < 2 or not words[1].isdigit():
                    raise CheckError(f"{path}:{number}: a chain line needs an index")
                current = int(words[1])
                chains.setdefault(current, [])
                claimed[current] = {"clock": None, "count": None}
                for word in words[2:]:
                    if word.isdigit():
                        claimed[current]["count"] = int(word)
                    else:
                        claimed[current]["clock"] = word
                continue
            if current is None:
                raise CheckError(f"{path}:{number}: a flop before the first chain line")
            chains[current].extend(plain(word) for word in words)
    return chains, claimed


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.pin_net = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.domains = {}
        for name, net in design["nets"].items():
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    port = design["pins"].get(plain(pin))
                    if port and port["direction"] == "INPUT":
                        self.driver[name] = ("PIN", plain(pin))
                    else:
                        self.loads[name].append(("PIN", plain(pin)))
                    continue
                self.pin_net[inst][pin] = name
                master = design["components"][inst]["master"]
                direction = macro_of(lef, master)["pins"].get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    self.driver[name] = (inst, pin)
                else:
                    self.loads[name].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def signal_inputs(self, inst):
        pins = macro_of(self.lef, self.master(inst))["pins"]
        return [p for p, info in pins.items()
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]

    def domain(self, net, depth=0):
        """The clock port behind a net, through buffers, inverters and clock gates."""
        if net in self.domains:
            return self.domains[net]
        driver = self.driver.get(net)
        result = "undriven"
        if depth > 64:
            result = "too deep"
        elif driver is not None and driver[0] == "PIN":
            result = driver[1]
        elif driver is not None:
            inst = driver[0]
            master = self.master(inst)
            inputs = self.signal_inputs(inst)
            if master.startswith("ICG"):
                inputs = ["CLK"]
            if len(inputs) == 1 and inputs[0] in self.pin_net[inst]:
                result = self.domain(self.pin_net[inst][inputs[0]], depth + 1)
            else:
                result = f"logic {master}"
        self.domains[net] = result
        return result

    def flop_domain(self, inst):
        net = self.pin_net[inst].get("CLK")
        return self.domain(net) if net else "unclocked"


def is_repeater(netlist, inst):
    """A buffer, inverter or delay cell that repair may put into a chain."""
    master = netlist.design["components"][inst]["master"]
    return master.startswith(("BUF", "INV", "HB")) and len(netlist.signal_inputs(inst)) == 1


def next_in_chain(netlist, net, index):
    """The SI pins and scan_out[index] reached from a net through repeaters."""
    targets = []
    frontier = [net]
    seen_nets = set()
    for _ in range(12):
        following = []
        for current in frontier:
            if current in seen_nets:
                continue
            seen_nets.add(current)
            for inst, pin in netlist.loads.get(current, []):
                if inst == "PIN":
                    if pin == f"scan_out[{index}]":
                        targets.append(("PIN", pin))
                elif pin == "SI":
                    targets.append((inst, pin))
                elif is_repeater(netlist, inst):
                    for out_pin, out in netlist.pin_net[inst].items():
                        if netlist.driver.get(out) == (inst, out_pin):
                            following.append(out)
        frontier = following
        if not frontier:
            break
    return targets


def walk_chain(netlist, index):
    """The scan flops in order from scan_in[index] to scan_out[index], following SI pins."""
    start = netlist.design["pins"].get(f"scan_in[{index}]")
    if start is None:
        raise CheckError(f"no port scan_in[{index}]")
    net = start["net"]
    order = []
    seen = set()
    while True:
        targets = next_in_chain(netlist, net, index)
        if ("PIN", f"scan_out[{index}]") in targets:
            return order, True
        if len(targets) > 1:
            raise CheckError(f"chain {index} forks at net {net} into {len(targets)} SI pins")
        if not targets:
            return order, False
        inst = targets[0][0]
        if inst in seen:
            raise CheckError(f"chain {index} loops at {inst}")
        seen.add(inst)
        order.append(inst)
        net = netlist.pin_net[inst].get("QN") or netlist.pin_net[inst].get("Q")
        if net is None:
            return order, False


def check_scan(context):
    design = context.design()
    netlist = Netlist(design, context.lef)
    chains, claimed = read_chains(context.chains)
    failures = []
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    used = []
    if context.args.used:
        import used_spares
        used = sorted(name for name, row in used_spares.read_used(context.args.used).items() if row["kind"] == "flop")
        for name in used:
            if name not in scan_flops or not SPARE_NAME.match(name):
                failures.append(f"used {name} of {context.args.used} is no spare flop of the DEF")

    # Used spare flops stand in the chains as any scan flop does
    spare_flops = sorted(name for name in scan_flops if SPARE_NAME.match(name) and name not in used)
    scan_flops -= set(spare_flops)
    plain_flops = [name for name, c in design["components"].items()
                   if re.match(r"(DFF|DHL|DLL)", c["master"])]
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops or latches are not scanned, such as {plain_flops[0]}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        failures.append(f"chains {sorted(chains)} are listed, where 0 to {CHAIN_COUNT - 1} are planned")
    placed = defaultdict(list)
    for index in sorted(chains):
        flops = chains[index]
        for inst in flops:
            placed[inst].append(index)
        spares = [inst for inst in flops if inst in spare_flops]
        if spares:
            failures.append(f"chain {index} lists {len(spares)} spare flops, such as {spares[0]}")
        unknown = [inst for inst in flops if inst not in scan_flops and inst not in spares]
        if unknown:
            failures.append(f"chain {index}: {len(unknown)} entries are no scan flop, such as {unknown[0]}")
            continue
        domains = defaultdict(int)
        for inst in flops:
            domains[netlist.flop_domain(inst)] += 1
        wanted = "ring_clk" if index == RING_CHAIN else "core_clk"
        summary = ", ".join(f"{d} {n}" for d, n in sorted(domains.items()))
        context.say(f"chain {index}: {len(flops)} flops, {summary}")
        if set(domains) != {wanted}:
            failures.append(f"chain {index} is clocked by {summary}, not by {wanted} alone")
        if claimed[index]["clock"] not in (None, wanted):
            failures.append(f"chain {index} is listed on {claimed[index]['clock']}, not on {wanted}")
        if claimed[index]["count"] not in (None, len(flops)):
            failures.append(f"chain {index} is listed with {claimed[index]['count']} flops "
                            f"and holds {len(flops)}")
        if len(flops) > CHAIN_LIMIT:
            failures.append(f"chain {index} holds {len(flops)} flops, over {CHAIN_LIMIT}")
        if not flops:
            failures.append(f"chain {index} is empty")
            continue
        if SYNC_FIRST.search(flops[-1]):
            failures.append(f"chain {index} ends on the synchronizer stage {flops[-1]}")
        order, complete = walk_chain(netlist, index)
        if not complete:
            failures.append(f"chain {index} is not stitched from scan_in[{index}] to scan_out[{index}] "
                            f"in the DEF ({len(order)} flops reached)")
        elif order != flops:
            at = next((k for k, (a, b) in enumerate(zip(order, flops)) if a != b), min(len(order), len(flops)))
            failures.append(f"chain {index} in the DEF differs from the list at flop {at}")
    twice = [inst for inst, where in placed.items() if len(where) > 1]
    if twice:
        failures.append(f"{len(twice)} flops are in more than one chain, such as {twice[0]}")
    missing = sorted(scan_flops - set(placed))
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    context.say(f"{len(scan_flops)} scan flops, {sum(len(f) for f in chains.values())} in chains")
    for name in used:
        context.say(f"used spare flop {name} in chain {', '.join(str(i) for i in placed.get(name, [])) or 'none'}")
    if spare_flops or context.args.spares:
        chained = sorted(set(spare_flops) & set(placed))
        context.say(f"{len(spare_flops)} spare flops apart from the chains, {len(chained)} of them in a chain"
                    + (f": {spare_flops[0]} to {spare_flops[-1]}" if spare_flops else ""))
        if context.args.spares and not spare_flops:
            failures.append("the design holds no spare flop")
    return failures


CHECKS = [
    ("utilization", check_utilization),
    ("outline", check_outline),
    ("macro_count", check_macro_count),
    ("macros", check_macros),
    ("keepouts", check_keepouts),
    ("pins", check_pins),
    ("layers", check_layers),
    ("bands", check_bands),
    ("scan", check_scan),
]


class Context:
    def __init__(self, args):
        self.args = args
        self.lef = {"macros": {}, "layers": {}, "layer_order": [], "vias": {}, "sites": {}}
        self.settings = args.settings
        self.chains = args.chains
        self.cache = {}

    def say(self, text):
        print(f"  {text}", flush=True)

    def read(self, path):
        if path not in self.cache:
            print(f"reading {path}", flush=True)
            self.cache[path] = read_def(path)
        return self.cache[path]

    def design(self):
        return self.read(self.args.def_file)

    def floorplan(self):
        return self.read(self.args.floorplan_def)


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lef = os.path.join(platform, "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    names += [f"{master}.lef" for master in MACRO_COUNTS]
    return [os.path.join(lef, name) for name in names]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default="build/qep/3_1_gpl.def",
                        help="placed DEF with stitched chains")
    parser.add_argument("--floorplan-def", help="DEF of the scan netlist before placement, for "
                        "utilization (default: 2_floorplan.def beside --def)")
    parser.add_argument("--chains", help="chain list of the flow (default: scan_chains.txt beside --def)")
    parser.add_argument("--settings", nargs="*", default=None,
                        help="flow scripts and make files that set the routing layers")
    parser.add_argument("--lef", nargs="*", default=None, help="technology, cell and macro LEF files")
    parser.add_argument("--only", default="", help="comma-separated checks to run")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="planned core and die size in um (default: none, the aspect alone)")
    parser.add_argument("--aspect", type=float, default=ASPECT, help=f"planned aspect (default {ASPECT})")
    parser.add_argument("--max-width", type=float, help="widest die in um (default: no limit)")
    parser.add_argument("--spares", action="store_true",
                        help="the placed DEF holds spare cells: state the utilization with them and "
                        "require spare flops outside the chains")
    parser.add_argument("--used", help="table of the spares that an ECO takes into use, whose flops stand in "
                        "the chains")
    args = parser.parse_args()
    folder = os.path.dirname(args.def_file)
    args.floorplan_def = args.floorplan_def or os.path.join(folder, "2_floorplan.def")
    args.chains = args.chains or os.path.join(folder, "scan_chains.txt")
    if args.settings is None:
        args.settings = sorted(glob.glob("flow/*.tcl") + glob.glob("flow/*.mk") + glob.glob("Makefile"))
    lefs = args.lef or default_lefs()

    names = [name for name, _ in CHECKS]
    wanted = [w for w in args.only.split(",") if w] or names
    unknown = [w for w in wanted if w not in names]
    if unknown:
        parser.error(f"unknown checks {', '.join(unknown)}; known: {', '.join(names)}")

    context = Context(args)
    failed = []
    try:
        print(f"reading {len(lefs)} LEF files", flush=True)
        read_lef(lefs, context.lef)
    except (OSError, CheckError, ValueError, IndexError) as error:
        print(f"cannot read the LEF files: {error}")
        failed = wanted
        lefs = None

    for name, check in CHECKS:
        if name not in wanted or lefs is None:
            continue
        print(f"check {name}", flush=True)
        try:
            failures = check(context)
        except (OSError, CheckError, ValueError, IndexError, KeyError) as error:
            failures = [f"cannot run: {type(error).__name__}: {error}"]
        for failure in failures:
            print(f"  FAIL {failure}", flush=True)
        print(f"check {name}: {'FAIL' if failures else 'pass'}", flush=True)
        if failures:
            failed.append(name)

    passed = len(wanted) - len(failed)
    print(f"floorplan check: {passed} passed, {len(failed)} failed"
          + (f" ({', '.join(failed)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Hand-off abstract check

import argparse
import bisect
import re
import sys

import numpy

# Pin edges of the specification, by port name
PIN_EDGES = [
    (re.compile(r"in_"), "west"),
    (re.compile(r"out_"), "east"),
    (re.compile(r"(ring|scan)_|(core|ring)_(clk|rst_n)$"), "south"),
]
COVERED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
BAND_LAYER = "M7"
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# quarter turns of DEF orientations: (a, b, c, d) maps (x, y) to (a x + b y, c x + d y)
TRANSFORMS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}


class CheckError(Exception):
    pass


def nm(value):
    return int(round(float(value) * 1000))


# technology: spacing to wide metal, which a router keeps from an obstruction

def wide_spacings(path):
    spacings = {}
    layer = None
    with open(path) as source:
        for line in source:
            text = line.split("#", 1)[0]
            match = re.match(r"^LAYER\s+(\S+)", text)
            if match:
                layer = match.group(1)
                continue
            if layer and re.match(rf"^END\s+{re.escape(layer)}\b", text):
                layer = None
                continue
            if not layer:
                continue
            match = re.match(r"^\s*SPACING\s+([\d.]+)\s*;", text)
            if match and layer not in spacings:
                spacings[layer] = nm(match.group(1))
            match = re.match(r"^\s*WIDTH\s+[\d.]+\s+([\d.]+)", text)
            if match:
                spacings[layer] = max(spacings.get(layer, 0), nm(match.group(1)))
    return spacings


# DEF: die, pins and blockages, which come before the wiring

def read_def(path):
    design = {"pins": {}, "bands": []}
    units = None
    section = None
    pin = None
    shapes = []
    with open(path) as source:
        for line in source:
            text = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    design["die"] = tuple(int(value) for value in match.groups())
                if re.match(r"PINS \d+", text):
                    section = "pins"
                elif re.match(r"BLOCKAGES \d+", text):
                    section = "blockages"
                elif re.match(r"(SPECIALNETS|NETS) \d+", text):
                    break
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "pins":
                match = re.match(r"- (\S+) \+ NET \S+(.*)", text)
                if match:
                    pin = {"name": match.group(1), "special": "+ SPECIAL" in match.group(2), "shapes": []}
                    direction = re.search(r"\+ DIRECTION (\S+)", match.group(2))
                    use = re.search(r"\+ USE (\S+)", match.group(2))
                    pin["direction"] = direction.group(1) if direction else None
                    pin["use"] = use.group(1) if use else "SIGNAL"
                    design["pins"][pin["name"]] = pin
                    shapes = []
                    continue
                match = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    shapes.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
                    continue
                match = re.match(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    x, y, orient = int(match.group(2)), int(match.group(3)), match.group(4)
                    a, b, c, d = TRANSFORMS[orient]
                    for layer, rect in shapes:
                        xs = [a * px + b * py for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
                        ys = [c * px + d * py for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
                        pin["shapes"].append((layer, (x + min(xs), y + min(ys), x + max(xs), y + max(ys))))
                    shapes = []
                    continue
                if text.startswith("+ PORT") or text.startswith("+ "):
                    continue
                raise CheckError(f"DEF: cannot read the pin line '{text}'")
            if section == "blockages":
                match = re.match(r"- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match and match.group(1) == BAND_LAYER:
                    design["bands"].append(tuple(int(value) for value in match.groups()[1:]))
    if units is None or "die" not in design:
        raise CheckError(f"DEF: {path} has no units or die area")
    if not design["pins"]:
        raise CheckError(f"DEF: {path} has no pins")
    scale = 1000 / units
    x0, y0 = design["die"][0], design["die"][1]

    def to_nm(rect):
        return (round((rect[0] - x0) * scale), round((rect[1] - y0) * scale),
                round((rect[2] - x0) * scale), round((rect[3] - y0) * scale))

    design["die"] = to_nm(design["die"])
    for pin in design["pins"].values():
        pin["shapes"] = [(layer, to_nm(rect)) for layer, rect in pin["shapes"]]
    design["bands"] = sorted(to_nm(rect) for rect in design["bands"])
    return design


# the abstract as the reader holds it

def read_back(path):
    abstract = {"pins": {}, "obs": [], "messages": []}
    reading = False
    done = False
    with open(path) as log:
        for line in log:
            text = line.rstrip("\n")
            if text == "readback: reading the abstract":
                reading = True
                continue
            if reading and re.search(r"\[(ERROR|WARNING)|^(Error|Warning)", text):
                abstract["messages"].append(text)
            match = re.match(r"readback: macro (\S+) class (\S+) size (\S+) (\S+)$", text)
            if match:
                abstract["class"] = match.group(2)
                abstract["size"] = (nm(match.group(3)), nm(match.group(4)))
                continue
            match = re.match(r"readback: pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text)
            if match:
                name, direction, use, layer = match.groups()[:4]
                pin = abstract["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
                pin["shapes"].append((layer, tuple(nm(value) for value in match.groups()[4:])))
                continue
            match = re.match(r"readback: obs (\S+) (\S+) (\S+) (\S+) (\S+)$", text)
            if match:
                abstract["obs"].append((match.group(1), tuple(nm(value) for value in match.groups()[1:])))
                continue
            if text == "readback: done":
                done = True
    if not done or "size" not in abstract:
        raise CheckError(f"read-back: {path} does not end with the listing of the abstract")
    return abstract


# the block's own metal, without growth: only the layers that the chip may use

def block_metal(path, layers):
    shapes = {layer: [] for layer in layers}
    layer = None
    in_obstructions = False
    with open(path) as source:
        for line in source:
            if not in_obstructions:
                in_obstructions = line.strip() == "OBS"
                continue
            match = re.match(r"^\s*LAYER (\S+)", line)
            if match:
                layer = match.group(1)
                continue
            if layer in shapes:
                match = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if match:
                    shapes[layer].append(tuple(nm(value) for value in match.groups()))
    if not in_obstructions:
        raise CheckError(f"metal: {path} has no OBS section")
    return shapes


# area on a grid of the rectangles' own edges

class Grid:
    def __init__(self, die, rect_lists):
        xs = {die[0], die[2]}
        ys = {die[1], die[3]}
        for rects in rect_lists:
            for rect in rects:
                xs.update((min(max(rect[0], die[0]), die[2]), min(max(rect[2], die[0]), die[2])))
                ys.update((min(max(rect[1], die[1]), die[3]), min(max(rect[3], die[1]), die[3])))
        self.xs = sorted(xs)
        self.ys = sorted(ys)
        widths = numpy.diff(numpy.array(self.xs, dtype=float))
        heights = numpy.diff(numpy.array(self.ys, dtype=float))
        self.areas = numpy.outer(widths, heights)

    def paint(self, rects):
        grid = numpy.zeros((len(self.xs) - 1, len(self.ys) - 1), dtype=bool)
        for rect in rects:
            x0 = bisect.bisect_left(self.xs, rect[0])
            x1 = bisect.bisect_left(self.xs, rect[2])
            y0 = bisect.bisect_left(self.ys, rect[1])
            y1 = bisect.bisect_left(self.ys, rect[3])
            grid[x0:x1, y0:y1] = True
        return grid

    def area(self, cells):
        return float((self.areas * cells).sum()) / 1e6

    def where(self, cells):
        i, j = numpy.argwhere(cells)[0]
        return f"({self.xs[i] / 1000:.3f}, {self.ys[j] / 1000:.3f})"


def clip(rect, die):
    return (max(rect[0], die[0]), max(rect[1], die[1]), min(rect[2], die[2]), min(rect[3], die[3]))


def grow(rect, gap):
    return (rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap)


def edge_of(rect, die):
    edges = [name for name, touches in (("west", rect[0] <= die[0]), ("east", rect[2] >= die[2]),
                                        ("south", rect[1] <= die[1]), ("north", rect[3] >= die[3])) if touches]
    return edges[0] if len(edges) == 1 else "/".join(edges) or "inside"


# checks

def check_pins(abstract, design, failures, say):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    lef_signal = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal) - set(lef_signal)):
        failures.append(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(set(lef_signal) - set(signal)):
        failures.append(f"pin {name} of the abstract is not in the DEF")
    edges = {}
    for name in sorted(set(signal) & set(lef_signal)):
        lef_pin, def_pin = lef_signal[name], signal[name]
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            failures.append(f"{name} differs from the DEF: {sorted(lef_pin['shapes'])} against "
                            f"{sorted(def_pin['shapes'])}")
        if def_pin["direction"] and lef_pin["direction"] != def_pin["direction"]:
            failures.append(f"{name} is {lef_pin['direction']} in the abstract and {def_pin['direction']} in the DEF")
        expected = next((edge for pattern, edge in PIN_EDGES if pattern.match(name)), None)
        for layer, rect in lef_pin["shapes"]:
            edge = edge_of(rect, die)
            edges[edge] = edges.get(edge, 0) + 1
            if expected is None:
                failures.append(f"{name} has no edge in the specification")
            elif edge != expected:
                failures.append(f"{name} is on the {edge} edge, and the specification puts it {expected}")
    say(f"{len(lef_signal)} signal pins against {len(signal)} in the DEF, by edge "
        + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))


def check_supplies(abstract, design, failures, say):
    for name, use in SUPPLIES.items():
        lef_pin = abstract["pins"].get(name)
        def_pin = design["pins"].get(name)
        if not lef_pin or not def_pin:
            failures.append(f"supply pin {name} is missing from the {'abstract' if not lef_pin else 'DEF'}")
            continue
        if lef_pin["use"] != use:
            failures.append(f"{name} is used as {lef_pin['use']}, not {use}")
        layers = sorted({layer for layer, _ in lef_pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            failures.append(f"{name} has shapes on {', '.join(layers)}, not on {SUPPLY_LAYER} alone")
        straps = sorted(rect for layer, rect in def_pin["shapes"] if layer == SUPPLY_LAYER)
        if not straps:
            failures.append(f"{name} has no {SUPPLY_LAYER} shape in the DEF")
        if sorted(rect for layer, rect in lef_pin["shapes"] if layer == SUPPLY_LAYER) != straps:
            failures.append(f"the {SUPPLY_LAYER} straps of {name} differ from the DEF")
        others = len(def_pin["shapes"]) - len(straps)
        say(f"{name}: {len(straps)} {SUPPLY_LAYER} straps as in the DEF, {others} edge slivers on lower "
            "layers left to the obstructions")


def check_obstructions(abstract, design, spacings, metal, failures, say):
    die = design["die"]
    layers = sorted({layer for layer, _ in abstract["obs"]})
    if layers != sorted(COVERED_LAYERS):
        failures.append(f"obstructions lie on {', '.join(layers)}, not on {', '.join(COVERED_LAYERS)}")
    if not design["bands"]:
        failures.append(f"the DEF has no {BAND_LAYER} bands")
    pins = [(name, layer, rect) for name, pin in abstract["pins"].items() for layer, rect in pin["shapes"]
            if pin["use"] not in ("POWER", "GROUND")]
    for layer in COVERED_LAYERS:
        if layer not in spacings:
            raise CheckError(f"technology: no spacing for {layer}")
        gap = spacings[layer]
        obstructions = [clip(rect, die) for name, rect in abstract["obs"] if name == layer]
        notches = [clip(grow(rect, gap), die) for _, name, rect in pins if name == layer]
        bands = [clip((rect[0] - gap, die[1], rect[2] + gap, die[3]), die) for rect in design["bands"]] \
            if layer == BAND_LAYER else []
        grid = Grid(die, [obstructions, notches, bands])
        covered = grid.paint(obstructions)
        allowed = grid.paint(notches + bands)
        stray = ~covered & ~allowed
        if stray.any():
            failures.append(f"{layer}: {grid.area(stray):.4f} um2 of the die is open outside the pins"
                            f"{' and bands' if bands else ''}, first at {grid.where(stray)}")
        for index, band in enumerate(bands):
            closed = covered & grid.paint([band])
            if closed.any():
                failures.append(f"{layer} band {index + 1} of {len(bands)} ({band[0] / 1000:.3f} to {band[2] / 1000:.3f} um) is covered "
                                f"over {grid.area(closed):.4f} um2")
        for name, pin_layer, rect in pins:
            if pin_layer == layer and (covered & grid.paint([clip(rect, die)])).any():
                failures.append(f"pin {name} is under an obstruction on {layer}")
        say(f"{layer}: {len(obstructions)} obstructions cover {grid.area(covered):.1f} um2 of "
            f"{grid.area(numpy.ones_like(covered)):.1f}, open {grid.area(~covered):.2f} um2"
            + (f", {len(bands)} bands open" if bands else ""))

    # block metal must stay out of the band openings and off M9 but for its supply straps
    for layer in (BAND_LAYER, SUPPLY_LAYER):
        if not metal[layer]:
            failures.append(f"the block's metal lists no {layer} shape, so it cannot be judged")
    gap = spacings[BAND_LAYER]
    openings = [(rect[0] - gap, die[1], rect[2] + gap, die[3]) for rect in design["bands"]]
    blockages = set(design["bands"])
    inside = 0
    for rect in metal[BAND_LAYER]:
        if rect in blockages:
            continue
        for opening in openings:
            if rect[0] < opening[2] and opening[0] < rect[2] and rect[1] < opening[3] and opening[1] < rect[3]:
                inside += 1
                if inside <= 5:
                    failures.append(f"block metal on {BAND_LAYER} at {rect} lies in the band opening {opening}")
    straps = [rect for name in SUPPLIES for layer, rect in abstract["pins"].get(name, {"shapes": []})["shapes"]]
    loose = [rect for rect in metal[SUPPLY_LAYER]
             if not any(s[0] <= rect[0] and s[1] <= rect[1] and rect[2] <= s[2] and rect[3] <= s[3]
                        for s in straps)]
    for rect in loose[:5]:
        failures.append(f"block metal on {SUPPLY_LAYER} at {rect} lies outside the supply pins")
    say(f"block metal: {len(metal[BAND_LAYER])} {BAND_LAYER} shapes, {inside} in the band openings; "
        f"{len(metal[SUPPLY_LAYER])} {SUPPLY_LAYER} shapes, {len(loose)} outside the supply pins")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off abstract against the DEF")
    parser.add_argument("--readback", required=True, help="log of the abstract read back with the technology")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--metal", required=True, help="abstract of the block's own metal, without growth")
    args = parser.parse_args()

    prefix = "check lef:"

    def say(text):
        print(f"{prefix} {text}", flush=True)

    failures = []
    try:
        abstract = read_back(args.readback)
        for message in abstract["messages"]:
            failures.append(f"reader: {message}")
        say(f"read back with the technology: {len(abstract['pins'])} pins, {len(abstract['obs'])} obstructions")
        design = read_def(args.def_path)
        die = design["die"]
        if abstract.get("class") != "BLOCK":
            failures.append(f"the macro is of class {abstract.get('class')}, not BLOCK")
        if abstract["size"] != (die[2] - die[0], die[3] - die[1]):
            failures.append(f"the size {abstract['size']} differs from the die {die}")
        check_pins(abstract, design, failures, say)
        check_supplies(abstract, design, failures, say)
        metal = block_metal(args.metal, [BAND_LAYER, SUPPLY_LAYER])
        check_obstructions(abstract, design, wide_spacings(args.tech), metal, failures, say)
    except (CheckError, OSError, ValueError, KeyError) as error:
        failures.append(f"cannot check: {error}")
    for failure in failures:
        print(f"{prefix} FAIL {failure}")
    if failures:
        print(f"{prefix} {len(failures)} failures")
        return 1
    say("passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# GDS layer comparison

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}

# Print at most this many named differences of one kind
SHOWN = 10


def read_layer_map(path):
    """Mask name of every GDS layer number in the KLayout layer properties. Every datatype of a number (drawing,
    pin, label, net, blockage) takes the name of its layer, since they are drawn on the same mask."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        label = properties.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        text = re.match(r"\s*\d+\s*/\s*\d+\s+(.*\S)", label)
        if not match or not text:
            continue
        words = text.group(1).split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            words = words[:-1]
        names.setdefault(int(match.group(1)), " ".join(words))
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


class Differences:
    """Shapes and instances of one layout and not the other, by cell and by layer."""

    def __init__(self, top):
        self.top = top
        self.cell = None
        self.layer = None
        self.shapes = defaultdict(lambda: [0, 0])
        self.windows = defaultdict(list)
        self.texts = set()
        self.instances = []
        self.changed_cells = defaultdict(set)
        self.only = {"before": [], "after": []}
        self.dbu_differs = False

    def compare(self, before, after):
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_cell_in_a_only = lambda cell: self.only["before"].append(cell.name)
        diff.on_cell_in_b_only = lambda cell: self.only["after"].append(cell.name)
        diff.on_dbu_differs = lambda *_: setattr(self, "dbu_differs", True)
        diff.on_instance_in_a_only = lambda array, _: self.instance(array, "before")
        diff.on_instance_in_b_only = lambda array, _: self.instance(array, "after")
        for kind in ("box", "polygon", "path", "text"):
            setattr(diff, f"on_{kind}_in_a_only", lambda shape, _, kind=kind: self.shape(shape, kind, 1))
            setattr(diff, f"on_{kind}_in_b_only", lambda shape, _, kind=kind: self.shape(shape, kind, 0))
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoLayerNames
        return diff.compare(before, after, flags)

    def begin_cell(self, before, after):
        self.cell = (before or after).name

    def begin_layer(self, layer, *_):
        self.layer = (layer.layer, layer.datatype)

    def shape(self, shape, kind, removed):
        if self.cell != self.top:
            self.changed_cells[self.cell].add(self.layer)
            return
        self.shapes[self.layer][removed] += 1
        if kind == "text":
            self.texts.add(self.layer)
        else:
            self.windows[self.layer].append(shape.bbox())

    def instance(self, array, side):
        if self.cell != self.top:
            self.changed_cells[self.cell].add(None)
            return
        self.instances.append((side, array.dup()))


def shape_counts(layout, cell_index, cache):
    """Shapes of a cell and its children by layer, counted once a cell."""
    if cell_index not in cache:
        counts = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            iterator = layout.cell(cell_index).begin_shapes_rec(index)
            count = 0
            while not iterator.at_end():
                count += 1
                iterator.next()
            if count:
                counts[(info.layer, info.datatype)] = (index, count)
        cache[cell_index] = counts
    return cache[cell_index]


def flat_region(layout, top, layer, windows):
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, top, index, windows, False)) & windows


def main():
    parser = argparse.ArgumentParser(description="List the masks on which two GDS files of a layout differ.")
    parser.add_argument("--before", required=True, help="GDS of the layout before the change")
    parser.add_argument("--after", required=True, help="GDS of the layout after the change")
    parser.add_argument("--layer-map", required=True, help="KLayout layer properties that name the layers")
    parser.add_argument("--expect", nargs="*", required=True, help="mask names that must differ, and no others")
    parser.add_argument("--report", required=True, help="text file for the layers that differ")
    args = parser.parse_args()

    # Read both layouts and the names of their layers
    try:
        names = read_layer_map(args.layer_map)
        layouts = {}
        for side in ("before", "after"):
            start = time.time()
            print(f"gds layers: reading {getattr(args, side)}", flush=True)
            layouts[side] = db.Layout()
            layouts[side].read(getattr(args, side))
            print(f"gds layers: {layouts[side].cells()} cells in {time.time() - start:.1f} s", flush=True)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"gds layers: FAIL cannot read the inputs: {error}", flush=True)
        return 1
    tops = {side: [cell.name for cell in layout.top_cells()] for side, layout in layouts.items()}
    if len(tops["before"]) != 1 or tops["before"] != tops["after"]:
        print(f"gds layers: FAIL the top cells differ or are not one: {tops['before']} and {tops['after']}",
              flush=True)
        return 1
    top = tops["before"][0]

    def mask(layer):
        return names.get(layer[0], f"L{layer[0]}")

    # Compare every cell by name, shape by shape and instance by instance
    start = time.time()
    differences = Differences(top)
    differences.compare(layouts["before"], layouts["after"])
    print(f"gds layers: compared in {time.time() - start:.1f} s", flush=True)
    failures = []
    if differences.dbu_differs:
        failures.append(f"the database units differ: {layouts['before'].dbu} and {layouts['after'].dbu}")
    for cell, layers in sorted(differences.changed_cells.items()):
        named = sorted({mask(layer) for layer in layers if layer is not None})
        failures.append(f"cell {cell} differs" + (f" on {', '.join(named)}" if named else " in its instances"))

    # Instances of one layout only, counted as shapes of every layer they draw on
    instance_counts = defaultdict(lambda: [0, 0])
    cache = {"before": {}, "after": {}}
    moved = []
    for side, array in differences.instances:
        layout = layouts[side]
        removed = 1 if side == "before" else 0
        for layer, (index, count) in shape_counts(layout, array.cell_index, cache[side]).items():
            instance_counts[layer][removed] += count * array.size()
            differences.windows[layer].append(array.bbox_per_layer(layout, index))
        name = layout.cell(array.cell_index).name
        if not name.startswith("VIA"):
            place = array.trans.disp * layout.dbu
            moved.append(f"{name} at ({place.x:.3f}, {place.y:.3f}) in the {side} layout only")
    for text in moved[:SHOWN]:
        print(f"gds layers: instance of {text}", flush=True)
    if len(moved) > SHOWN:
        print(f"gds layers: {len(moved) - SHOWN} more instances of cells other than vias differ", flush=True)

    # A layer differs when its flattened geometry or its labels differ. Shapes of a new via that fall
    # inside metal already drawn change no mask, so each changed window is compared after merging.
    start = time.time()
    layers = sorted(set(differences.shapes) | set(instance_counts) | set(differences.windows))
    rows = []
    for layer in layers:
        windows = db.Region()
        for box in differences.windows[layer]:
            windows.insert(box)
        windows.merge()
        changed = layer in differences.texts
        if not windows.is_empty():
            before = flat_region(layouts["before"], layouts["before"].cell(top), layer, windows)
            after = flat_region(layouts["after"], layouts["after"].cell(top), layer, windows)
            changed = changed or not (before ^ after).is_empty()
        added = differences.shapes[layer][0] + instance_counts[layer][0]
        removed = differences.shapes[layer][1] + instance_counts[layer][1]
        rows.append((mask(layer), layer, added, removed, changed))
    print(f"gds layers: {len(rows)} layers with shape differences, geometry compared in "
          f"{time.time() - start:.1f} s", flush=True)

    # Fold the datatypes into their masks, with the layers of changed cells, and hold the list to the plan
    differing = []
    for name, _, _, _, changed in rows:
        if changed and name not in differing:
            differing.append(name)
    for layers_of_cell in differences.changed_cells.values():
        for layer in sorted(layer for layer in layers_of_cell if layer is not None):
            if mask(layer) not in differing:
                differing.append(mask(layer))
    for name in differing:
        if name not in args.expect:
            failures.append(f"{name} differs, which is not planned")
    for name in args.expect:
        if name not in differing:
            failures.append(f"{name} is planned and does not differ")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write(f"before  {args.before}\nafter   {args.after}\ntop     {top}\n\n")
        out.write(f"{'mask':<10} {'layer':<8} {'added':>8} {'removed':>8}  geometry\n")
        for name, layer, added, removed, changed in rows:
            out.write(f"{name:<10} {layer[0]}/{layer[1]:<5} {added:>8} {removed:>8}  "
                      f"{'differs' if changed else 'same'}\n")
        out.write(f"\nmasks that differ: {' '.join(differing) or 'none'}\n")
        out.write(f"masks planned:     {' '.join(args.expect) or 'none'}\n")
        for failure in failures:
            out.write(f"FAIL {failure}\n")
        out.write(f"result: {'FAIL' if failures else 'pass'}\n")
    for name, layer, added, removed, changed in rows:
        print(f"gds layers: {name} ({layer[0]}/{layer[1]}) shapes added {added}, removed {removed}, geometry "
              f"{'differs' if changed else 'the same'}", flush=True)
    for side in ("before", "after"):
        if differences.only[side]:
            print(f"gds layers: cells of the {side} layout only: {' '.join(sorted(differences.only[side])[:SHOWN])}",
                  flush=True)
    print(f"gds layers: masks that differ: {' '.join(differing) or 'none'}; planned: {' '.join(args.expect)}",
          flush=True)
    for failure in failures:
        print(f"gds layers: FAIL {failure}", flush=True)
    print(f"gds layers: {'FAIL' if failures else 'pass'}, report in {args.report}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

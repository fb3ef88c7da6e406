#!/usr/bin/env python3
# GDS copy with shapes added on named layers

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from compare_gds_layers import read_layer_map  # noqa: E402

# Side of each added square, and the step between the places tried for it, in um
SIDE = 0.1
STEP = 1.0


def fail(message):
    print(f"gds shapes: FAIL {message}", flush=True)
    sys.exit(1)


def clear_place(layout, top, index, start):
    """The first place on a walk east from the start where the layer draws nothing under the square."""
    box = db.DBox(0, 0, SIDE, SIDE)
    bounds = top.dbbox()
    x, y = start
    while y < bounds.top:
        while x < bounds.right - SIDE:
            candidate = box.moved(x, y)
            if top.begin_shapes_rec_touching(index, candidate.to_itype(layout.dbu)).at_end():
                return candidate
            x += STEP
        x = bounds.left + STEP / 2
        y += STEP
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="mask names, one square on each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        names = read_layer_map(args.layer_map)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, ValueError) as error:
        fail(f"cannot read the inputs: {error}")
    numbers = {name: number for number, name in sorted(names.items(), reverse=True)}
    top = layout.top_cells()[0]
    centre = top.dbbox().center()

    # Add one square on the drawing datatype of each layer, where the layer draws nothing
    for offset, name in enumerate(args.layers):
        if name not in numbers:
            fail(f"the layer map names no layer {name}")
        index = layout.layer(numbers[name], 0)
        place = clear_place(layout, top, index, (centre.x + offset * 2 * STEP, centre.y))
        if place is None:
            fail(f"{name} leaves no clear place")
        top.shapes(index).insert(place)
        print(f"gds shapes: square added on {name} ({numbers[name]}/0) at ({place.left:.3f}, {place.bottom:.3f})",
              flush=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"gds shapes: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()

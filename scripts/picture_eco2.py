#!/usr/bin/env python3
# ECO 2 picture: the new wiring over B's layout

import argparse

import klayout.db as db
import klayout.lay as lay

LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50}
COLORS = {"M2": 0x2060ff, "M3": 0x20b020, "M4": 0xe08000, "M5": 0xd02020}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    box = db.DBox(*args.area)

    # Keep the shapes inside the area, the old metal dim and the new bright
    picture = db.Layout()
    picture.dbu = after.dbu
    top = picture.create_cell("eco2")
    clip = db.Region(box.to_itype(after.dbu))
    for name, number in LAYERS.items():
        regions = []
        for layout in (before, after):
            index = layout.find_layer(number, 0)
            region = db.Region(layout.top_cell().begin_shapes_rec_touching(index, box)) \
                if index is not None else db.Region()
            regions.append((region & clip).merged())
        old = regions[0] & regions[1]
        new = regions[1] - regions[0]
        top.shapes(picture.layer(number, 0)).insert(old)
        top.shapes(picture.layer(number, 1)).insert(new)
        print(f"picture: {name} {new.area() * picture.dbu ** 2:.2f} um2 new inside the area", flush=True)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().cell("eco2").cell_index(), index)
    for name, number in LAYERS.items():
        for datatype, dim in ((0, True), (1, False)):
            props = lay.LayerPropertiesNode()
            props.source = f"{number}/{datatype}@1"
            color = 0xe2e2e2 if dim else COLORS[name]
            props.fill_color = color
            props.frame_color = color
            props.dither_pattern = 1 if dim else 0
            props.width = 1 if dim else 3
            view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(box)
    view.save_image(args.out, 900, int(900 * box.height() / box.width()))
    print(f"picture: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()

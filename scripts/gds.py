#!/usr/bin/env python3
# GDS merge

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    # Take the layer map from the technology, and the LEF files from the
    # command line, because the technology's LEF paths count from the DEF
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # Read the routed design
    print(f"gds: reading {args.def_file}", flush=True)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Find the cells that the GDS files draw
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())

    # Empty the LEF abstracts of those cells, then read their layouts into
    # the same cells, so that every instance stays an instance
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in drawn:
            cell.clear()
    for path in args.gds:
        print(f"gds: merging {path}", flush=True)
        layout.read(path)

    # Every master of an instance must now have a layout, unless it may be
    # empty. The vias of the DEF are cells of their own and keep theirs.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    masters = set()
    for instance in top.each_inst():
        masters.add(instance.cell.name)
    for name in sorted(masters):
        cell = layout.cell(name)
        if name in drawn or (name.startswith("VIA") and not cell.is_empty()):
            continue
        if allowed and allowed.fullmatch(name):
            cell.clear()
            print(f"gds: {name} has no layout and stays an empty cell", flush=True)
            continue
        empty.append(name)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

    # Write the top cell and what it uses, and nothing else
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    print(f"gds: wrote {args.out} with {len(masters)} cell masters", flush=True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Stream the final DEF to GDS with the platform's layer map, and merge the cells' layouts."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layout of cells or macros")
    parser.add_argument("--black-box", action="append", default=[], help="macro with no layout (a name pattern)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()
    for path in [args.def_file, args.tech, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no file {path}")

    # Layouts of the cells, by name. A cell in two files must be drawn once.
    libraries = []
    source = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            if cell.name in source and not cell.is_empty():
                sys.exit(f"merge_gds: {cell.name} is in both {source[cell.name]} and {path}")
            source.setdefault(cell.name, path)

    # The technology file gives the layer map and the reader's options. Its LEF paths
    # count from the DEF's folder, so they are replaced by absolute ones, or the GDS
    # would lose the vias with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    # Each placed master must come from a layout, unless it is a named black box.
    # The other child cells are the DEF's vias.
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    black_boxes, missing, merged = set(), set(), set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name not in masters:
            continue
        if name in source:
            merged.add(name)
        elif any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box):
            if not layout.cell(index).is_empty():
                sys.exit(f"merge_gds: black box {name} came out with shapes")
            black_boxes.add(name)
        else:
            missing.add(name)
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")
    others = [cell.name for cell in layout.top_cells() if cell.name != args.top]
    if others:
        sys.exit(f"merge_gds: top cells besides {args.top}: {', '.join(others)}")

    # Every record gets the same zero date, so that one layout always gives the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_gds: {len(merged)} cells merged, black boxes: {', '.join(sorted(black_boxes)) or 'none'}")
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()

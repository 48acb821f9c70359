#!/usr/bin/env python3
"""Which of the die's windows the sign-off deck judged, over one or more draws.

The die is cut into a grid of about 10 um (21 by 13 windows here), and each draw leaves
the clips it judged in drc/windowN.gds. A clip keeps whole every shape that touches its
window or a margin of under 0.7 um round it, so the window is the grid cell whose margin
the clip's via cuts all touch (of several, the one that holds most of them)."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW = 10.0
MARGIN = 0.7
CUT_LAYERS = [(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def die_area(def_file):
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [int(value) / units for value in match.groups()]
    sys.exit(f"{def_file}: no DIEAREA")


def judged(folder, die, columns, rows):
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    windows = set()
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not files:
        sys.exit(f"{folder}: no drc/window*.gds")
    for path in files:
        if not os.path.exists(path[:-4] + ".lyrdb"):
            sys.exit(f"{path}: the deck left no report")
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = []
        for layer, datatype in CUT_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                boxes += [shape.dbbox() for shape in top.shapes(index).each()]
        if not boxes:
            sys.exit(f"{path}: no via cut to place the window by")
        extent = boxes[0]
        for box in boxes:
            extent = extent + box
        scores = {}
        for column in range(max(0, int(extent.left // width)), min(columns, int(extent.right // width) + 1)):
            for row in range(max(0, int(extent.bottom // height)), min(rows, int(extent.top // height) + 1)):
                left = die[0] + column * width - MARGIN
                bottom = die[1] + row * height - MARGIN
                right = left + width + 2 * MARGIN
                top_edge = bottom + height + 2 * MARGIN
                touching = inside = 0
                for box in boxes:
                    if box.right >= left and box.left <= right and box.top >= bottom and box.bottom <= top_edge:
                        touching += 1
                        centre = box.center()
                        inside += left + MARGIN <= centre.x < right - MARGIN and bottom + MARGIN <= centre.y < top_edge - MARGIN
                scores[(column, row)] = (touching, inside)
        windows.add(max(scores, key=scores.get))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("draws", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()

    die = die_area(args.def_file)
    columns = math.ceil((die[2] - die[0]) / WINDOW)
    rows = math.ceil((die[3] - die[1]) / WINDOW)
    south = {(column, 0) for column in range(columns)}
    north = {(column, rows - 1) for column in range(columns)}
    seen = set()
    for folder in args.draws:
        windows = judged(folder, die, columns, rows)
        seen |= windows
        print(f"{folder}: {len(windows)} windows, {len(windows & south)} on the south edge, "
              f"{len(windows & north)} on the north edge")
    print(f"all draws: {len(seen)} of {columns * rows} windows, south edge {len(seen & south)} of {columns}, "
          f"north edge {len(seen & north)} of {columns}")
    for name, edge in (("south", south), ("north", north)):
        missing = sorted(column for column, _ in edge - seen)
        print(f"{name} edge windows not judged (column from the west): "
              f"{', '.join(str(column) for column in missing) or 'none'}")


if __name__ == "__main__":
    main()

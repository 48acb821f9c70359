#!/usr/bin/env python3
"""Standard-cell density of the floorplan's regions in a placed or routed DEF."""

import argparse
import glob
import os
import re
import sys

STORE_MACRO = "fakeram_256x128"
FILL = re.compile(r"^(FILLER|DECAP)")
TURNED = ("E", "W", "FE", "FW")


def read_lef(paths):
    sizes = {}
    blocks = set()
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"^\s*CLASS\s+BLOCK", body, re.M):
                blocks.add(name)
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              re.S | re.M):
            sites[name] = (float(width), float(height))
    return sizes, blocks, sites


def read_def(path, sizes, sites):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text, re.M).groups()]

    rows = []
    for site, x, y, orientation, columns, lines, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        width, height = (round(value * units) for value in sites[site])
        if orientation in TURNED:
            width, height = height, width
        x, y = int(x), int(y)
        rows.append((x, y, x + (int(columns) - 1) * int(step_x) + width, y + (int(lines) - 1) * int(step_y) + height))
    if not rows:
        raise ValueError(f"{path} has no rows")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    instances = []
    statements = [statement for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise ValueError(f"{path}: {len(statements)} components, {section.group(1)} declared")
    for statement in statements:
        words = statement.split()
        name, master = words[1], words[2]
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not placed:
            continue
        if master not in sizes:
            raise ValueError(f"{path}: no LEF size for {master}")
        width, height = (round(value * units) for value in sizes[master])
        if placed.group(3) in TURNED:
            width, height = height, width
        x, y = int(placed.group(1)), int(placed.group(2))
        instances.append((name, master, (x, y, x + width, y + height)))
    return units, die, rows, instances


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def regions(die, instances):
    """North row above the inverse store, the macro field across it, and the columns beside it."""
    store = [box for _, master, box in instances if master == STORE_MACRO]
    if not store:
        raise ValueError(f"no {STORE_MACRO} placed")
    left = min(box[0] for box in store)
    right = max(box[2] for box in store)
    top = max(box[3] for box in store)
    return [("north row", (die[0], top, die[2], die[3])),
            ("macro field", (left, die[1], right, top)),
            ("west column", (die[0], die[1], left, top)),
            ("east column", (right, die[1], die[2], top))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="+")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    args = parser.parse_args()
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        sys.exit(f"region_density: no LEF files in {args.lef_dir}")
    sizes, blocks, sites = read_lef(lefs)

    for path in args.def_file:
        units, die, rows, instances = read_def(path, sizes, sites)
        area = units * units
        print(f"{path}")
        print(f"{'region':12} {'x (um)':>15} {'y (um)':>13} {'cells um2':>10} {'rows um2':>10} {'density':>8} "
              f"{'fill um2':>9}")
        for name, box in regions(die, instances):
            free = sum(overlap(row, box) for row in rows)
            cells = fill = 0
            for _, master, cell in instances:
                if master in blocks:
                    continue
                if FILL.match(master):
                    fill += overlap(cell, box)
                else:
                    cells += overlap(cell, box)
            density = 100.0 * cells / free if free else 0.0
            print(f"{name:12} {box[0] / units:7.2f}-{box[2] / units:<7.2f} {box[1] / units:6.2f}-{box[3] / units:<6.2f} "
                  f"{cells / area:10.0f} {free / area:10.0f} {density:7.1f}% {fill / area:9.0f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cells and area of each threshold-voltage flavour in a DEF or a netlist, and the SLVT share against the specification's limit of 35% of cells."""
import argparse
import re
import sys

LIMIT = 0.35
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_lef_sizes(paths):
    """Area in um2 and class of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                sizes[macro] = [None, None]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "SIZE":
                sizes[macro][0] = float(words[1]) * float(words[3])
            elif macro and words[0] == "CLASS":
                sizes[macro][1] = words[1]
    return sizes


def read_masters(path, sizes):
    text = open(path).read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            sys.exit(f"FAULT: {path} has no COMPONENTS section")
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
        if len(masters) != int(section.group(1)):
            sys.exit(f"FAULT: {path} declares {section.group(1)} components, {len(masters)} read")
        return masters
    blocks = {name for name, (area, kind) in sizes.items() if kind == "BLOCK"}
    masters = re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M)
    return [master for master in masters if "_ASAP7_75t_" in master or master in blocks]


parser = argparse.ArgumentParser()
parser.add_argument("design", help="DEF (.def) or Verilog netlist")
parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
arguments = parser.parse_args()
path = arguments.design

sizes = read_lef_sizes(arguments.lef)
masters = read_masters(path, sizes)

# Taps, fill and decaps are left out of the share; macros are not standard cells.
groups = {name: [0, 0.0] for name in list(FLAVOURS.values()) + ["macros", "taps, fill and decaps"]}
missing = set()
for master in masters:
    if master not in sizes or sizes[master][0] is None:
        missing.add(master)
        continue
    area, kind = sizes[master]
    suffix = re.search(r"_ASAP7_75t_(\w+)$", master)
    if kind == "BLOCK":
        group = "macros"
    elif not suffix or suffix.group(1) not in FLAVOURS:
        sys.exit(f"FAULT: {path}: {master} is neither a macro nor a cell of a known flavour")
    elif PHYSICAL.match(master):
        group = "taps, fill and decaps"
    else:
        group = FLAVOURS[suffix.group(1)]
    groups[group][0] += 1
    groups[group][1] += area
if missing:
    sys.exit(f"FAULT: {len(missing)} masters of {path} have no SIZE in the LEF files given, "
             f"first {sorted(missing)[0]}")

standard = [name for name in FLAVOURS.values() if name != "SRAM" or groups[name][0]]
cells = sum(groups[name][0] for name in FLAVOURS.values())
area = sum(groups[name][1] for name in FLAVOURS.values())
if cells == 0:
    sys.exit(f"FAULT: no standard cells in {path}")

print(f"{path}: {cells} standard cells without taps, fill and decaps")
print(f"{'flavour':<24} {'cells':>8} {'share':>7} {'area um2':>12} {'share':>7}")
for name in standard:
    count, flavour_area = groups[name]
    print(f"{name:<24} {count:>8} {100 * count / cells:>6.1f}% {flavour_area:>12.2f} {100 * flavour_area / area:>6.1f}%")
print(f"{'standard cells':<24} {cells:>8} {100.0:>6.1f}% {area:>12.2f} {100.0:>6.1f}%")
for name in ("macros", "taps, fill and decaps"):
    print(f"{name:<24} {groups[name][0]:>8} {'':>7} {groups[name][1]:>12.2f}")
print(f"{'all':<24} {sum(count for count, _ in groups.values()):>8} {'':>7} "
      f"{sum(group_area for _, group_area in groups.values()):>12.2f}")

share = groups["SLVT"][0] / cells
print(f"SLVT share {100 * share:.1f}% of cells (limit {100 * LIMIT:.0f}%), "
      f"{100 * groups['SLVT'][1] / area:.1f}% of standard-cell area")
if share > LIMIT:
    print("SLVT SHARE FAIL")
    sys.exit(1)
print("SLVT SHARE PASS")

#!/usr/bin/env python3
"""Cut the abstract's blockages to the block's own shapes.

The abstract writer gives every layer one blockage the size of the block's bounding box,
which the via stacks on the edge rails stretch past the die on every layer. Each
blockage is cut back to the die, and widened only where that layer's wiring reaches past
it (layer_extents.txt of the ECO stage)."""

import argparse
import re
import sys


def read_extents(path):
    extents = {}
    for line in open(path):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"{path}: unreadable line: {line.rstrip()}")
        extents[words[0]] = [float(value) for value in words[1:]]
    return extents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("extents")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.lef).read()
    extents = read_extents(args.extents)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"{args.lef}: no SIZE")
    die = [0.0, 0.0, float(size.group(1)), float(size.group(2))]
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstructions:
        sys.exit(f"{args.lef}: no OBS section")

    lines = []
    layer = None
    cut = 0
    for line in obstructions.group(1).splitlines():
        named = re.match(r"\s*LAYER (\S+) ;$", line)
        rect = re.match(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$", line)
        if named:
            layer = named.group(1)
            lines.append(line)
        elif rect and layer:
            box = [float(value) for value in rect.groups()[1:]]
            if box[0] > die[0] or box[1] > die[1] or box[2] < die[2] or box[3] < die[3]:
                sys.exit(f"{args.lef}: the blockage on {layer} does not cover the die: {line.strip()}")
            reach = extents.get(layer, die)
            new = [min(die[0], reach[0]), min(die[1], reach[1]), max(die[2], reach[2]), max(die[3], reach[3])]
            lines.append(f"{rect.group(1)}RECT  {new[0]:g} {new[1]:g} {new[2]:g} {new[3]:g} ;")
            cut += new != box
        else:
            sys.exit(f"{args.lef}: unparsed OBS line: {line.strip()}")

    body = "\n".join(lines) + "\n"
    with open(args.output, "w") as output:
        output.write(text[:obstructions.start(1)] + body + text[obstructions.end(1):])
    print(f"{cut} blockages cut back to the die and the layers' own reach")


if __name__ == "__main__":
    main()

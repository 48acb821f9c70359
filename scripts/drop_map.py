#!/usr/bin/env python3
"""Power-grid picture: the M8 and M9 supply shapes of each net from the DEF over the
static IR-drop map of the sign-off run.

    $PYTHON_EXE scripts/drop_map.py --def build/final/bjp.def --lef TECH.lef --lef CELLS.lef ... \\
        --ir-dir build/signoff/bjp/ir --out drop_map.png [--nets VDD VSS] [--limits signoff/bjp.limits.toml]

The IR folder holds NET.voltage.csv for each net (Instance,Terminal,Layer,X location,
Y location,Voltage), as the sign-off's ir step writes it; a missing file stops the script.
Each instance is drawn over its footprint in the drop at its supply terminal: the supply
less the voltage on a power net, the voltage on a ground net. The rows are tiled with
cells, fill included, so the map has no gaps but the channels beside the macros, which
carry no node. The nets share one colour scale in mV; the worst node of each is marked.
Where the folder holds the run's NET.tcl, the supply sources it fed are marked too.
"""

import argparse
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_picture import (Canvas, Frame, Legend, colour, scale_bar, text_extent)  # noqa: E402


# light yellow for no drop to dark red and purple for the most
RAMP = ["#ffffcc", "#ffeda0", "#fed976", "#feb24c", "#fd8d3c", "#fc4e2a", "#e31a1c", "#bd0026", "#800026", "#4a0030"]
NO_NODE = "#ffffff"
GRID_LAYERS = {"M9": ("#1c3f9e", 0.42), "M8": ("#00875a", 0.60)}


def ramp(values):
    """Colours of values in 0..1."""
    anchors = np.array([colour(c) for c in RAMP])
    t = np.clip(values, 0, 1) * (len(RAMP) - 1)
    i = np.minimum(t.astype(int), len(RAMP) - 2)
    f = (t - i)[..., None]
    return anchors[i] * (1 - f) + anchors[i + 1] * f


# --------------------------------------------------------------------------- inputs

def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def def_sections(path, wanted):
    """Text of the wanted DEF sections, and the header's units and die area."""
    text = {name: [] for name in wanted}
    header = {"units": 1000, "die": None}
    current = None
    with open(path) as file:
        for line in file:
            stripped = line.lstrip()
            if current is None:
                word = stripped.split(" ", 1)[0]
                if word in wanted:
                    current = word
                elif word == "UNITS":
                    header["units"] = int(stripped.split()[3])
                elif word == "DIEAREA":
                    nums = [int(v) for v in re.findall(r"-?\d+", stripped)]
                    xs, ys = nums[0::2], nums[1::2]
                    header["die"] = (min(xs), min(ys), max(xs), max(ys))
                continue
            if stripped.startswith("END " + current):
                current = None
                continue
            text[current].append(line)
    return text, header


def read_components(lines, sizes, units):
    """Instance name to box in microns, for placed instances of known masters."""
    boxes = {}
    statement = ""
    for line in lines:
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        m = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        statement = ""
        if not m or m.group(2) not in sizes:
            continue
        name, master, x, y, orient = m.groups()
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(x) / units, int(y) / units
        boxes[name] = (x0, y0, x0 + w, y0 + h, master)
    return boxes


def read_special_wires(lines, units, layers):
    """For each special net: its use and the boxes of its wires on the given layers."""
    nets = {}
    tokens = " ".join(lines).replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    i, n = 0, len(tokens)
    net = None
    while i < n:
        tok = tokens[i]
        if tok == "-" and net is None:
            net = tokens[i + 1]
            nets[net] = {"use": None, "boxes": []}
            i += 2
            continue
        if tok == ";":
            net = None
            i += 1
            continue
        if net is None:
            i += 1
            continue
        if tok == "USE":
            nets[net]["use"] = tokens[i + 1]
            i += 2
            continue
        if tok == "RECT" and i + 1 < n and tokens[i + 1] in layers:
            # + RECT layer ( x y ) ( x y )
            layer = tokens[i + 1]
            nums = [tokens[i + 3], tokens[i + 4], tokens[i + 7], tokens[i + 8]]
            x0, y0, x1, y1 = (int(v) / units for v in nums)
            nets[net]["boxes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            i += 10
            continue
        if tok in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and i + 2 < n:
            j = i + 1
            if tok == "SHIELD":
                j += 1
            layer, width = tokens[j], tokens[j + 1]
            j += 2
            while j < n and tokens[j] == "+":
                # + SHAPE X, + STYLE N, + MASK N
                j += 3
            points = []
            last = [0, 0]
            while j < n and tokens[j] == "(":
                coords = []
                k = j + 1
                while tokens[k] != ")":
                    coords.append(tokens[k])
                    k += 1
                x = last[0] if coords[0] == "*" else int(coords[0])
                y = last[1] if coords[1] == "*" else int(coords[1])
                last = [x, y]
                points.append((x, y))
                j = k + 1
            # a via name after the point is a via: not a wire
            if layer in layers and len(points) >= 2:
                try:
                    half = int(width) / 2
                except ValueError:
                    half = 0
                for (xa, ya), (xb, yb) in zip(points, points[1:]):
                    if ya == yb:
                        box = (min(xa, xb), ya - half, max(xa, xb), ya + half)
                    elif xa == xb:
                        box = (xa - half, min(ya, yb), xa + half, max(ya, yb))
                    else:
                        continue
                    nets[net]["boxes"].append((layer, *(v / units for v in box)))
            i = j
            continue
        i += 1
    return nets


def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with open(path) as file:
        header = file.readline().strip().split(",")
        try:
            ci, cx, cy, cv = (header.index(k) for k in ("Instance", "X location", "Y location", "Voltage"))
        except ValueError:
            sys.exit(f"drop map: {path} has not the columns Instance, X location, Y location, Voltage: {header}")
        for line in file:
            f = line.rstrip("\n").split(",")
            if len(f) < len(header):
                continue
            names.append(f[ci])
            xs.append(float(f[cx]))
            ys.append(float(f[cy]))
            volts.append(float(f[cv]))
    if not names:
        sys.exit(f"drop map: {path} holds no node")
    return names, np.array(xs), np.array(ys), np.array(volts)


def read_supply(ir_dir, net, default):
    """The supply voltage the run used: from NET.log, else NET.tcl, else the default."""
    log = os.path.join(ir_dir, f"{net}.log")
    if os.path.isfile(log):
        m = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)", open(log).read())
        if m:
            return float(m.group(1))
    tcl = os.path.join(ir_dir, f"{net}.tcl")
    if os.path.isfile(tcl):
        with open(tcl) as file:
            for line in file:
                m = re.match(r'set ::so::volts "([-+0-9.eE]+)"', line)
                if m:
                    return float(m.group(1))
    return default


def read_sources(ir_dir, net, units):
    """Boxes of the supply sources that the run fed, from NET.tcl when it is there."""
    tcl = os.path.join(ir_dir, f"{net}.tcl")
    if not os.path.isfile(tcl):
        return []
    with open(tcl) as file:
        for line in file:
            if line.startswith("set ::so::sources"):
                found = re.findall(r'list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]', line)
                return [(layer, *(int(v) / units for v in box)) for layer, *box in found]
    return []


def read_limit(path):
    if not path or not os.path.isfile(path):
        return None
    import tomllib
    with open(path, "rb") as file:
        data = tomllib.load(file)

    def find(d):
        for k, v in d.items():
            if k == "ir_drop_pct":
                return float(v)
            if isinstance(v, dict):
                r = find(v)
                if r is not None:
                    return r
        return None
    return find(data)


# --------------------------------------------------------------------------- picture

def paint_values(canvas, frame, boxes, values, vmax, supersample=2):
    """Boxes (N x 4, microns) in the colour of their value; where boxes share a pixel the
    larger value shows, so a hot spot is never averaged away."""
    s = supersample
    px0, py0 = int(math.floor(frame.x(frame.x0))), int(math.floor(frame.y(frame.y1)))
    w, h = int(math.ceil(frame.width)) + 1, int(math.ceil(frame.height)) + 1
    grid = np.full((h * s, w * s), -np.inf, dtype=np.float32)
    xa = np.rint((frame.x(boxes[:, 0]) - px0) * s).astype(int)
    xb = np.maximum(np.rint((frame.x(boxes[:, 2]) - px0) * s).astype(int), xa + 1)
    ya = np.rint((frame.y(boxes[:, 3]) - py0) * s).astype(int)
    yb = np.maximum(np.rint((frame.y(boxes[:, 1]) - py0) * s).astype(int), ya + 1)
    for i in np.argsort(values, kind="stable"):
        grid[ya[i]:yb[i], xa[i]:xb[i]] = values[i]
    value = grid.reshape(h, s, w, s).max(axis=(1, 3))
    rgb = ramp(value / vmax)
    rgb[~np.isfinite(value)] = colour(NO_NODE)
    y0, x0 = max(py0, 0), max(px0, 0)
    y1, x1 = min(py0 + h, canvas.height), min(px0 + w, canvas.width)
    canvas.pixels[y0:y1, x0:x1] = rgb[y0 - py0:y1 - py0, x0 - px0:x1 - px0]


def nice_step(span, count=6):
    raw = span / count
    mag = 10 ** math.floor(math.log10(raw))
    for m in (1, 2, 2.5, 5, 10):
        if m * mag >= raw:
            return m * mag
    return 10 * mag


def draw(args, nets, die, macros, size_note):
    width = args.width
    size = max(10.5, width / 112)
    margin = round(size * 1.6)
    cbar_w = size * 1.6
    side_w = size * 19          # colour bar with its ticks and the legend
    dw, dh = die[2] - die[0], die[3] - die[1]
    panel_w = width - 2 * margin - side_w
    scale = panel_w / dw
    panel_h = dh * scale
    title_h = size * 3.4
    head_h = size * 2.2
    gap = size * 1.2
    height = int(title_h + len(nets) * (head_h + panel_h + gap) + size * 2.6)
    canvas = Canvas(width, height)
    vmax = max(net["drop"].max() for net in nets)
    step = nice_step(vmax, 6)
    vtop = math.ceil(vmax / (step / 2)) * (step / 2)
    if vtop <= 0:
        vtop = 1.0

    canvas.text(margin, size * 0.5, args.title, size * 1.35, bold=True)
    canvas.text(margin, size * 2.15, size_note, size * 0.9, "#404040")

    y = title_h
    frames = []
    for net in nets:
        worst = int(np.argmax(net["drop"]))
        kind = "drop" if net["use"] == "POWER" else "rise"
        pct = 100 * net["drop"][worst] / (1000 * net["supply"]) if net["supply"] else float("nan")
        head = (f"{net['name']} ({'power' if net['use'] == 'POWER' else 'ground'}): worst {kind} "
                f"{net['drop'][worst]:.1f} mV ({pct:.1f} % of {net['supply']:.3f} V), "
                f"mean {net['drop'].mean():.1f} mV over {len(net['drop']):,} nodes")
        canvas.text(margin, y + size * 0.45, head, size * 1.05, bold=True)
        frame = Frame(die, margin, y + head_h, scale)
        frames.append(frame)
        # map, then macros' outlines, then the grid over them
        paint_values(canvas, frame, net["boxes"], net["drop"], vtop)
        for name, (x0, y0, x1, y1, master) in macros.items():
            canvas.rect_outline(*frame.box(x0, y0, x1, y1), "#202020", 1.2)
        for layer in ("M8", "M9"):
            rgb, alpha = GRID_LAYERS[layer]
            for lay, x0, y0, x1, y1 in net["grid"]:
                if lay != layer:
                    continue
                x0, x1 = max(x0, die[0]), min(x1, die[2])
                y0, y1 = max(y0, die[1]), min(y1, die[3])
                if x1 > x0 and y1 > y0:
                    canvas.fill_rect(*frame.box(x0, y0, x1, y1), rgb, alpha)
        for layer, x0, y0, x1, y1 in net["sources"]:
            cx = frame.x((x0 + x1) / 2)
            top = (y0 + y1) / 2 > (die[1] + die[3]) / 2
            ey = frame.y(die[3]) if top else frame.y(die[1])
            d = -1 if top else 1
            for k in range(int(size * 0.5)):
                canvas.fill_rect(cx - k * 0.6, ey + d * (size * 0.5 - k) - 0.5, cx + k * 0.6, ey + d * (size * 0.5 - k) + 0.5, "#000000")
        canvas.rect_outline(*frame.box(*die), "#000000", 1.5)
        # short macro names at the top of each macro
        for name, (x0, y0, x1, y1, master) in macros.items():
            label = short_name(name)
            bx0, by0, bx1, by1 = frame.box(x0, y0, x1, y1)
            tw, th = text_extent(label, size * 0.8)
            rotate = tw + 4 > bx1 - bx0
            canvas.text((bx0 + bx1) / 2, by0 + 3, label, size * 0.8, "#000000", anchor="ct", rotate=rotate,
                        box="#ffffff", box_alpha=0.75, pad=1)
        # the worst node
        wx, wy = frame.x(net["x"][worst]), frame.y(net["y"][worst])
        r = size * 0.9
        canvas.circle(wx, wy, r, "#ffffff", width=5)
        canvas.circle(wx, wy, r, "#000000", width=2.2)
        canvas.line(wx - 1.8 * r, wy, wx - 0.5 * r, wy, "#000000", 2)
        canvas.line(wx + 0.5 * r, wy, wx + 1.8 * r, wy, "#000000", 2)
        canvas.line(wx, wy - 1.8 * r, wx, wy - 0.5 * r, "#000000", 2)
        canvas.line(wx, wy + 0.5 * r, wx, wy + 1.8 * r, "#000000", 2)
        inst = net["names"][worst].replace("\\", "")
        lines = [f"worst {net['drop'][worst]:.1f} mV ({net['volts'][worst]:.4f} V)",
                 f"{inst}",
                 f"at ({net['x'][worst]:.2f}, {net['y'][worst]:.2f}) µm"]
        lw = max(text_extent(t, size * 0.9)[0] for t in lines) + 8
        lh = len(lines) * size * 1.25 + 6
        # to the side with room, inside the panel
        right = wx + 2.2 * r + lw < frame.x(die[2])
        lx = wx + 2.2 * r if right else wx - 2.2 * r - lw
        ly = min(max(wy - lh / 2, frame.y(die[3]) + 2), frame.y(die[1]) - lh - 2)
        canvas.fill_rect(lx, ly, lx + lw, ly + lh, "#ffffff", 0.92)
        canvas.rect_outline(lx, ly, lx + lw, ly + lh, "#000000", 1.0)
        canvas.line(wx + (1.0 if right else -1.0) * r * 1.05, wy, lx if right else lx + lw, ly + lh / 2, "#000000", 1.2)
        for k, t in enumerate(lines):
            canvas.text(lx + 4, ly + 3 + k * size * 1.25, t, size * 0.9, bold=(k == 0))
        y += head_h + panel_h + gap

    # colour bar beside the panels
    bx = margin + panel_w + size * 1.8
    by0 = frames[0].y(die[3]) + size * 1.6
    by1 = by0 + min(panel_h * 1.1, size * 30)
    canvas.text(bx, by0 - size * 1.5, "IR drop, mV", size, bold=True)
    n = int(by1 - by0)
    values = (1 - (np.arange(n) + 0.5) / n)
    strip = ramp(values)
    canvas.pixels[int(by0):int(by0) + n, int(bx):int(bx + cbar_w)] = strip[:, None, :]
    canvas.rect_outline(int(bx), int(by0), int(bx + cbar_w), int(by0) + n, "#000000", 1.0)
    t = 0.0
    while t <= vtop + 1e-9:
        ty = by0 + (1 - t / vtop) * n
        canvas.fill_rect(bx + cbar_w, ty - 0.6, bx + cbar_w + size * 0.4, ty + 0.6, "#000000")
        canvas.text(bx + cbar_w + size * 0.6, ty, f"{t:g}", size * 0.9, anchor="lm")
        t += step
    notes = []
    if args.limit_pct is not None:
        for net in nets[:1]:
            limit = net["supply"] * args.limit_pct * 10
            if 0 < limit < vtop:
                ty = by0 + (1 - limit / vtop) * n
                canvas.fill_rect(bx - size * 0.4, ty - 1, bx + cbar_w + size * 0.4, ty + 1, "#000000")
                canvas.text(bx + cbar_w + size * 3.0, ty, f"{args.limit_pct:g} % limit ({limit:.0f} mV)", size * 0.85, anchor="lm",
                            box="#ffffff", box_alpha=0.9)
    # legend below the bar
    legend = Legend(size * 0.95)
    legend.section("Drawn")
    legend.entry("M9 straps of the net", {"kind": "fill", "colour": tuple(1 - GRID_LAYERS["M9"][1] * (1 - colour(GRID_LAYERS["M9"][0])))})
    legend.entry("M8 straps of the net", {"kind": "fill", "colour": tuple(1 - GRID_LAYERS["M8"][1] * (1 - colour(GRID_LAYERS["M8"][0])))})
    legend.entry("macro outline", {"kind": "outline", "colour": "#202020", "width": 1.2})
    legend.entry("worst node", {"kind": "marker", "colour": "#000000"})
    if any(net["sources"] for net in nets):
        legend.entry("supply source of the run", {"kind": "triangle", "colour": "#000000"})
    legend.entry("no node (no rows)", {"kind": "fill", "colour": NO_NODE, "edge": "#808080"})
    legend.note("each cell in the drop at its")
    legend.note("supply terminal; power nets:")
    legend.note("supply - V, ground nets: V")
    legend.draw(canvas, bx, by1 + size * 2.0, height)
    scale_bar(canvas, margin, height - size * 1.3, frames[-1], size * 0.85)
    canvas.text(width - margin, height - size * 1.3, args.note, size * 0.8, "#606060", anchor="rm")
    canvas.save(args.out)
    return vtop


def short_name(name):
    plain = name.replace("\\", "")
    m = re.search(r"u_bank(\d+)$", plain)
    if m:
        return f"store bank{m.group(1)}"
    m = re.search(r"g_macro\[(\d+)\]", plain)
    if m:
        return f"queue {m.group(1)}"
    return plain.split(".")[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the special nets")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes (repeat)")
    parser.add_argument("--ir-dir", required=True, help="folder with NET.voltage.csv of the static IR run")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage where the run's log does not give it")
    parser.add_argument("--limits", default=None, help="TOML with ir_drop_pct, marked on the colour bar")
    parser.add_argument("--title", default="bjp power grid: M8 and M9 supply straps over the static IR drop")
    args = parser.parse_args()

    missing = [os.path.join(args.ir_dir, f"{net}.voltage.csv") for net in args.nets
               if not os.path.isfile(os.path.join(args.ir_dir, f"{net}.voltage.csv"))]
    if missing:
        sys.exit("drop map: no IR result: " + ", ".join(missing) + " not found. The sign-off's static IR "
                 "check writes NET.voltage.csv into the ir folder of its run (make signoff-run: "
                 "build/signoff/bjp/ir); run it first, or point IR_DIR (--ir-dir) at the folder that holds them.")
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"drop map: {path} not found")
    args.limit_pct = read_limit(args.limits)

    sizes = read_lef_sizes(args.lef)
    sections, header = def_sections(args.def_file, {"COMPONENTS", "SPECIALNETS"})
    units = header["units"]
    die = tuple(v / units for v in header["die"])
    comps = read_components(sections["COMPONENTS"], sizes, units)
    special = read_special_wires(sections["SPECIALNETS"], units, set(GRID_LAYERS))
    macros = {name: box for name, box in comps.items() if box[2] - box[0] > 5 and box[3] - box[1] > 5}
    if not comps:
        sys.exit("drop map: no placed component of a master in the LEF files; give the cell and macro LEFs")

    nets = []
    for name in args.nets:
        if name not in special:
            sys.exit(f"drop map: {args.def_file} has no special net {name}")
        use = special[name]["use"] or ("GROUND" if "SS" in name.upper() else "POWER")
        supply = read_supply(args.ir_dir, name, args.supply) if use == "POWER" else read_supply(args.ir_dir, "VDD", args.supply)
        names, xs, ys, volts = read_voltages(os.path.join(args.ir_dir, f"{name}.voltage.csv"))
        drop = (supply - volts if use == "POWER" else volts) * 1000.0
        boxes = np.empty((len(names), 4))
        unplaced = 0
        for i, inst in enumerate(names):
            box = comps.get(inst)
            if box is None:
                # a node without a known footprint: one site around it
                boxes[i] = (xs[i] - 0.1, ys[i] - 0.135, xs[i] + 0.1, ys[i] + 0.135)
                unplaced += 1
            else:
                boxes[i] = box[:4]
        nets.append({"name": name, "use": use, "supply": supply, "names": names, "x": xs, "y": ys,
                     "volts": volts, "drop": drop, "boxes": boxes, "grid": special[name]["boxes"],
                     "sources": read_sources(args.ir_dir, name, units)})
        counts = {layer: sum(1 for b in special[name]["boxes"] if b[0] == layer) for layer in GRID_LAYERS}
        print(f"drop map: {name} {use.lower()}, {len(names):,} nodes ({unplaced} without a footprint), "
              f"worst {drop.max():.1f} mV, grid shapes {counts}")
    args.note = f"from {args.def_file} and {args.ir_dir}"
    note = (f"die {die[2] - die[0]:.3f} × {die[3] - die[1]:.3f} µm; one colour scale for both nets; "
            f"IR result {os.path.join(args.ir_dir, '*.voltage.csv')}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    vtop = draw(args, nets, die, macros, note)
    print(f"drop map: {args.out}, colour scale 0 to {vtop:g} mV")


if __name__ == "__main__":
    main()

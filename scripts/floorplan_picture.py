#!/usr/bin/env python3
"""Floorplan picture of the layout, drawn from what flow/picture.tcl writes.

    the layout tool runs flow/picture.tcl  (PICTURE_ODB=..., PICTURE_DATA=floorplan.tsv)
    $PYTHON_EXE scripts/floorplan_picture.py floorplan.tsv --out floorplan.png [--width 1600]

The picture shows the die, the rows, the macros with short names, the regions of the
database (solid) and the floorplan regions that flow/checks.tcl reports utilisation on
(dashed), the standard cells coloured by unit, clock-tree and repair buffers in their own
colours, and the pins on the die edge by group. Routing and the supply grid are not drawn.

A cell's unit is the top-level instance of its name (u_lanes.… is in u_lanes). Synthesis
names most combinational cells _NNNNN_, without a unit; these take the unit that most of
their signal neighbours have (nets of at most 40 pins, repeated until nothing changes) and
are drawn in a lighter shade of it.

The drawing needs numpy only: text comes from a TrueType font read here (DejaVu Sans, or
PICTURE_FONT), or from KLayout's own font where none is found, and the PNG is written with
zlib. scripts/drop_map.py uses the same drawing code.
"""

import argparse
import math
import os
import re
import struct
import sys
import zlib

import numpy as np


# --------------------------------------------------------------------------- fonts

FONT_DIRS = ["/usr/share/fonts/truetype/dejavu", "/usr/share/fonts/TTF", "/usr/share/fonts/dejavu",
             "/usr/share/fonts/truetype/liberation", "/usr/share/fonts/truetype"]
FONT_FILES = {False: ["DejaVuSans.ttf", "LiberationSans-Regular.ttf"],
              True: ["DejaVuSans-Bold.ttf", "LiberationSans-Bold.ttf"]}


class TrueTypeFont:
    """Outlines and advances of the glyphs of a TrueType font (glyf outlines, cmap 4)."""

    nonzero = True

    def __init__(self, path):
        self.path = path
        with open(path, "rb") as file:
            self.data = data = file.read()
        count = struct.unpack(">H", data[4:6])[0]
        self.tables = {}
        for i in range(count):
            tag, _, offset, length = struct.unpack(">4sIII", data[12 + 16 * i:28 + 16 * i])
            self.tables[tag.decode("latin-1")] = (offset, length)
        head = self.tables["head"][0]
        self.units = struct.unpack(">H", data[head + 18:head + 20])[0]
        self.long_loca = struct.unpack(">h", data[head + 50:head + 52])[0] == 1
        hhea = self.tables["hhea"][0]
        self.ascent, self.descent = struct.unpack(">hh", data[hhea + 4:hhea + 8])
        metrics = struct.unpack(">H", data[hhea + 34:hhea + 36])[0]
        hmtx = self.tables["hmtx"][0]
        self.advances = [struct.unpack(">H", data[hmtx + 4 * i:hmtx + 4 * i + 2])[0] for i in range(metrics)]
        maxp = self.tables["maxp"][0]
        self.glyph_count = struct.unpack(">H", data[maxp + 4:maxp + 6])[0]
        self.cmap = self._read_cmap()
        self.cache = {}

    def _read_cmap(self):
        data = self.data
        base = self.tables["cmap"][0]
        count = struct.unpack(">H", data[base + 2:base + 4])[0]
        chosen = None
        for i in range(count):
            platform, encoding, offset = struct.unpack(">HHI", data[base + 4 + 8 * i:base + 12 + 8 * i])
            form = struct.unpack(">H", data[base + offset:base + offset + 2])[0]
            if form == 4 and (platform, encoding) in ((3, 1), (0, 3), (0, 4), (0, 1)):
                chosen = base + offset
                break
        if chosen is None:
            raise ValueError(f"{self.path}: no Unicode cmap of format 4")
        t = chosen
        segments = struct.unpack(">H", data[t + 6:t + 8])[0] // 2
        ends = struct.unpack(f">{segments}H", data[t + 14:t + 14 + 2 * segments])
        p = t + 16 + 2 * segments
        starts = struct.unpack(f">{segments}H", data[p:p + 2 * segments])
        deltas = struct.unpack(f">{segments}h", data[p + 2 * segments:p + 4 * segments])
        ranges_at = p + 4 * segments
        ranges = struct.unpack(f">{segments}H", data[ranges_at:ranges_at + 2 * segments])
        cmap = {}
        for s in range(segments):
            for code in range(starts[s], min(ends[s], 0x2FFF) + 1):
                if ranges[s] == 0:
                    glyph = (code + deltas[s]) & 0xFFFF
                else:
                    at = ranges_at + 2 * s + ranges[s] + 2 * (code - starts[s])
                    glyph = struct.unpack(">H", data[at:at + 2])[0]
                    if glyph:
                        glyph = (glyph + deltas[s]) & 0xFFFF
                if glyph:
                    cmap[code] = glyph
        return cmap

    def _glyph_range(self, glyph):
        loca = self.tables["loca"][0]
        if self.long_loca:
            a, b = struct.unpack(">II", self.data[loca + 4 * glyph:loca + 4 * glyph + 8])
        else:
            a, b = struct.unpack(">HH", self.data[loca + 2 * glyph:loca + 2 * glyph + 4])
            a, b = 2 * a, 2 * b
        glyf = self.tables["glyf"][0]
        return glyf + a, b - a

    def contours(self, glyph, depth=0):
        """Closed contours of a glyph in font units, quadratic curves flattened."""
        if glyph in self.cache:
            return self.cache[glyph]
        start, length = self._glyph_range(glyph)
        result = []
        if length > 0 and depth < 8:
            data = self.data
            n = struct.unpack(">h", data[start:start + 2])[0]
            p = start + 10
            if n >= 0:
                ends = struct.unpack(f">{n}H", data[p:p + 2 * n])
                p += 2 * n
                instructions = struct.unpack(">H", data[p:p + 2])[0]
                p += 2 + instructions
                points = ends[-1] + 1 if n else 0
                flags = []
                while len(flags) < points:
                    flag = data[p]
                    p += 1
                    flags.append(flag)
                    if flag & 8:
                        flags.extend([flag] * data[p])
                        p += 1
                flags = flags[:points]
                coords = []
                for short, same in ((2, 16), (4, 32)):
                    value, values = 0, []
                    for flag in flags:
                        if flag & short:
                            delta = data[p]
                            p += 1
                            value += delta if flag & same else -delta
                        elif not flag & same:
                            value += struct.unpack(">h", data[p:p + 2])[0]
                            p += 2
                        values.append(value)
                    coords.append(values)
                first = 0
                for end in ends:
                    pts = [(coords[0][i], coords[1][i], flags[i] & 1) for i in range(first, end + 1)]
                    first = end + 1
                    if len(pts) >= 2:
                        result.append(self._flatten(pts))
            else:
                more = True
                while more:
                    flag, component = struct.unpack(">HH", data[p:p + 4])
                    p += 4
                    if flag & 1:
                        dx, dy = struct.unpack(">hh", data[p:p + 4])
                        p += 4
                    else:
                        dx, dy = struct.unpack(">bb", data[p:p + 2])
                        p += 2
                    a, b, c, d = 1.0, 0.0, 0.0, 1.0
                    if flag & 8:
                        a = d = struct.unpack(">h", data[p:p + 2])[0] / 16384.0
                        p += 2
                    elif flag & 0x40:
                        a, d = (v / 16384.0 for v in struct.unpack(">hh", data[p:p + 4]))
                        p += 4
                    elif flag & 0x80:
                        a, b, c, d = (v / 16384.0 for v in struct.unpack(">hhhh", data[p:p + 8]))
                        p += 8
                    if not flag & 2:
                        dx = dy = 0
                    for contour in self.contours(component, depth + 1):
                        x, y = contour[:, 0], contour[:, 1]
                        result.append(np.stack([a * x + c * y + dx, b * x + d * y + dy], axis=1))
                    more = bool(flag & 0x20)
        self.cache[glyph] = result
        return result

    @staticmethod
    def _flatten(pts):
        # the contour from an on-curve point, with the implied on-curve midpoints
        if not any(on for _, _, on in pts):
            pts = [((pts[i][0] + pts[i - 1][0]) / 2, (pts[i][1] + pts[i - 1][1]) / 2, 1) for i in range(len(pts))]
        k = next(i for i, pt in enumerate(pts) if pt[2])
        pts = pts[k:] + pts[:k]
        out = [(pts[0][0], pts[0][1])]
        n = len(pts)
        i = 1
        while i <= n:
            x, y, on = pts[i % n]
            if on:
                out.append((x, y))
                i += 1
                continue
            nx, ny, non = pts[(i + 1) % n]
            if not non:
                nx, ny = (x + nx) / 2, (y + ny) / 2
                step = 1
            else:
                step = 2
            x0, y0 = out[-1]
            for t in (0.25, 0.5, 0.75, 1.0):
                u = 1 - t
                out.append((u * u * x0 + 2 * u * t * x + t * t * nx, u * u * y0 + 2 * u * t * y + t * t * ny))
            i += step
        return np.array(out, dtype=float)

    def glyph(self, char):
        return self.cmap.get(ord(char), self.cmap.get(ord("?"), 0))

    def advance(self, glyph):
        return self.advances[min(glyph, len(self.advances) - 1)]


class KLayoutFont:
    """KLayout's built-in font (capitals only), where no TrueType font is found."""

    nonzero = False

    def __init__(self):
        import klayout.db as kdb
        self.generator = kdb.TextGenerator.default_generator()
        self.units = 1000
        self.ascent, self.descent = 800, -200
        self.path = "KLayout std_font"
        self.cache = {}

    def glyph(self, char):
        char = {"µ": "u", "×": "x", "…": "."}.get(char, char).upper()
        return char if ord(char) < 128 else "?"

    def advance(self, glyph):
        return 700

    def contours(self, glyph):
        if glyph not in self.cache:
            contours = []
            region = self.generator.glyph(ord(glyph))
            for polygon in region.each():
                hull = [(p.x * 1.1, p.y * 1.1) for p in polygon.each_point_hull()]
                contours.append(np.array(hull, dtype=float))
                for h in range(polygon.holes()):
                    contours.append(np.array([(p.x * 1.1, p.y * 1.1) for p in polygon.each_point_hole(h)], dtype=float))
            self.cache[glyph] = contours
        return self.cache[glyph]


_fonts = {}


def font(bold=False):
    if bold in _fonts:
        return _fonts[bold]
    chosen = None
    wanted = os.environ.get("PICTURE_FONT_BOLD" if bold else "PICTURE_FONT")
    candidates = [wanted] if wanted else []
    candidates += [os.path.join(d, f) for f in FONT_FILES[bold] for d in FONT_DIRS]
    for path in candidates:
        if path and os.path.isfile(path):
            try:
                chosen = TrueTypeFont(path)
                break
            except (ValueError, KeyError, struct.error) as error:
                print(f"picture: font {path} not usable: {error}", file=sys.stderr)
    if chosen is None:
        if bold:
            chosen = font(False)
        else:
            try:
                chosen = KLayoutFont()
            except ImportError:
                sys.exit("picture: no TrueType font found and no klayout module for its font; set PICTURE_FONT")
            print("picture: no TrueType font found, text in KLayout's font", file=sys.stderr)
    _fonts[bold] = chosen
    return chosen


def fill_polygons(contours, width, height, nonzero=True, supersample=4):
    """Coverage (0..1) of an array height x width by closed polygons in pixel coordinates."""
    s = supersample
    rows, cols = height * s, width * s
    edges = []
    for c in contours:
        if len(c) < 2:
            continue
        a = c * s
        b = np.roll(a, -1, axis=0)
        edges.append(np.concatenate([a, b], axis=1))
    if not edges:
        return np.zeros((height, width))
    e = np.concatenate(edges)
    e = e[e[:, 1] != e[:, 3]]
    x0, y0, x1, y1 = e.T
    direction = np.where(y1 > y0, 1, -1)
    ylo, yhi = np.minimum(y0, y1), np.maximum(y0, y1)
    centres = np.arange(rows) + 0.5
    # crossings of every edge with every sample row
    first = np.clip(np.ceil(ylo - 0.5).astype(int), 0, rows)
    last = np.clip(np.ceil(yhi - 0.5).astype(int), 0, rows)
    counts = last - first
    total = int(counts.sum())
    if total == 0:
        return np.zeros((height, width))
    edge_of = np.repeat(np.arange(len(e)), counts)
    offsets = np.arange(total) - np.repeat(np.cumsum(counts) - counts, counts)
    row = first[edge_of] + offsets
    yc = centres[row]
    t = (yc - y0[edge_of]) / (y1[edge_of] - y0[edge_of])
    xc = x0[edge_of] + t * (x1[edge_of] - x0[edge_of])
    col = np.clip(np.ceil(xc - 0.5).astype(int), 0, cols)
    diff = np.zeros((rows, cols + 1))
    np.add.at(diff, (row, col), direction[edge_of])
    winding = np.cumsum(diff, axis=1)[:, :cols]
    inside = (winding != 0) if nonzero else (np.abs(winding) % 2 == 1)
    return inside.reshape(height, s, width, s).mean(axis=(1, 3))


def text_extent(text, size, bold=False):
    """Width and height in pixels of one line of text at an em size in pixels."""
    f = font(bold)
    scale = size / f.units
    width = sum(f.advance(f.glyph(ch)) for ch in text) * scale
    return width, (f.ascent - f.descent) * scale


def text_mask(text, size, bold=False):
    f = font(bold)
    scale = size / f.units
    width, height = text_extent(text, size, bold)
    w, h = int(math.ceil(width)) + 2, int(math.ceil(height)) + 2
    baseline = 1 + f.ascent * scale
    contours, pen = [], 1.0
    for ch in text:
        g = f.glyph(ch)
        for c in f.contours(g):
            contours.append(np.stack([pen + c[:, 0] * scale, baseline - c[:, 1] * scale], axis=1))
        pen += f.advance(g) * scale
    return fill_polygons(contours, w, h, f.nonzero)


# --------------------------------------------------------------------------- canvas

def colour(spec):
    if isinstance(spec, str):
        spec = spec.lstrip("#")
        return np.array([int(spec[i:i + 2], 16) for i in (0, 2, 4)], dtype=np.float32) / 255.0
    return np.asarray(spec, dtype=np.float32)


def tint(spec, amount):
    """The colour moved towards white by amount (0..1)."""
    return colour(spec) * (1 - amount) + amount


class Canvas:
    def __init__(self, width, height, background="#ffffff"):
        self.width, self.height = int(width), int(height)
        self.pixels = np.empty((self.height, self.width, 3), dtype=np.float32)
        self.pixels[:] = colour(background)
        self.labels = []      # boxes of the text drawn, to keep labels apart

    def blend(self, mask, x, y, rgb, alpha=1.0):
        """Blend a coverage mask with its top left corner at pixel (x, y)."""
        h, w = mask.shape
        x, y = int(round(x)), int(round(y))
        x0, y0 = max(x, 0), max(y, 0)
        x1, y1 = min(x + w, self.width), min(y + h, self.height)
        if x1 <= x0 or y1 <= y0:
            return
        m = mask[y0 - y:y1 - y, x0 - x:x1 - x, None] * alpha
        region = self.pixels[y0:y1, x0:x1]
        region *= 1 - m
        region += m * colour(rgb)

    def fill_rect(self, x0, y0, x1, y1, rgb, alpha=1.0):
        """Axis-aligned rectangle in pixel coordinates, with partial edge pixels."""
        x0, x1 = sorted((x0, x1))
        y0, y1 = sorted((y0, y1))
        ix0, iy0 = int(math.floor(x0)), int(math.floor(y0))
        ix1, iy1 = int(math.ceil(x1)), int(math.ceil(y1))
        if ix1 <= ix0 or iy1 <= iy0:
            return
        cx = np.clip(np.minimum(np.arange(ix0, ix1) + 1, x1) - np.maximum(np.arange(ix0, ix1), x0), 0, 1)
        cy = np.clip(np.minimum(np.arange(iy0, iy1) + 1, y1) - np.maximum(np.arange(iy0, iy1), y0), 0, 1)
        self.blend(np.outer(cy, cx), ix0, iy0, rgb, alpha)

    def rect_outline(self, x0, y0, x1, y1, rgb, width=1.0, alpha=1.0, dash=None):
        x0, x1 = sorted((x0, x1))
        y0, y1 = sorted((y0, y1))
        h = width / 2
        if dash is None:
            self.fill_rect(x0 - h, y0 - h, x1 + h, y0 + h, rgb, alpha)
            self.fill_rect(x0 - h, y1 - h, x1 + h, y1 + h, rgb, alpha)
            self.fill_rect(x0 - h, y0 + h, x0 + h, y1 - h, rgb, alpha)
            self.fill_rect(x1 - h, y0 + h, x1 + h, y1 - h, rgb, alpha)
            return
        on, off = dash
        for a, b, fixed, horizontal in ((x0, x1, y0, True), (x0, x1, y1, True), (y0, y1, x0, False), (y0, y1, x1, False)):
            p = a
            while p < b:
                q = min(p + on, b)
                if horizontal:
                    self.fill_rect(p - h, fixed - h, q + h, fixed + h, rgb, alpha)
                else:
                    self.fill_rect(fixed - h, p - h, fixed + h, q + h, rgb, alpha)
                p += on + off

    def line(self, xa, ya, xb, yb, rgb, width=1.0, alpha=1.0):
        """Straight line of any direction, antialiased."""
        r = width / 2 + 1
        x0, x1 = int(math.floor(min(xa, xb) - r)), int(math.ceil(max(xa, xb) + r))
        y0, y1 = int(math.floor(min(ya, yb) - r)), int(math.ceil(max(ya, yb) + r))
        yy, xx = np.mgrid[y0:y1, x0:x1] + 0.5
        dx, dy = xb - xa, yb - ya
        length2 = dx * dx + dy * dy or 1e-9
        t = np.clip(((xx - xa) * dx + (yy - ya) * dy) / length2, 0, 1)
        d = np.hypot(xx - (xa + t * dx), yy - (ya + t * dy))
        self.blend(np.clip(width / 2 + 0.5 - d, 0, 1), x0, y0, rgb, alpha)

    def circle(self, x, y, radius, rgb, width=None, alpha=1.0):
        """A disc, or a ring of the given line width."""
        r = radius + (width or 0) + 1
        x0, y0 = int(math.floor(x - r)), int(math.floor(y - r))
        yy, xx = np.mgrid[y0:int(math.ceil(y + r)), x0:int(math.ceil(x + r))] + 0.5
        d = np.hypot(xx - x, yy - y)
        if width is None:
            mask = np.clip(radius + 0.5 - d, 0, 1)
        else:
            mask = np.clip(width / 2 + 0.5 - np.abs(d - radius), 0, 1)
        self.blend(mask, x0, y0, rgb, alpha)

    def text(self, x, y, text, size, rgb="#000000", anchor="lt", bold=False, rotate=False,
             box=None, box_alpha=0.85, pad=2, keep_apart=False):
        """One line of text. anchor: l/c/r then t/m/b, of the (rotated) text box.
        rotate turns the text 90 degrees anticlockwise. box: a background colour.
        Returns the box (x0, y0, x1, y1), or None if keep_apart and it would overlap."""
        mask = text_mask(text, size, bold)
        if rotate:
            mask = np.rot90(mask)
        h, w = mask.shape
        ax = {"l": 0, "c": w / 2, "r": w}[anchor[0]]
        ay = {"t": 0, "m": h / 2, "b": h}[anchor[1]]
        left, top = x - ax, y - ay
        bbox = (left - pad, top - pad, left + w + pad, top + h + pad)
        if keep_apart and self.overlaps(bbox):
            return None
        if box is not None:
            self.fill_rect(*bbox, box, box_alpha)
        self.blend(mask, left, top, rgb)
        self.labels.append(bbox)
        return bbox

    def overlaps(self, bbox):
        x0, y0, x1, y1 = bbox
        return any(x0 < b[2] and b[0] < x1 and y0 < b[3] and b[1] < y1 for b in self.labels)

    def save(self, path):
        rgb = (np.clip(self.pixels, 0, 1) * 255 + 0.5).astype(np.uint8)
        write_png(path, rgb)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = np.zeros((height, width * 3 + 1), dtype=np.uint8)
    raw[:, 1:] = rgb.reshape(height, width * 3)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)) + chunk(b"IEND", b"")
    tmp = path + ".tmp"
    with open(tmp, "wb") as file:
        file.write(data)
    os.replace(tmp, path)


class Frame:
    """Microns of the layout to pixels of the canvas, y upwards in the layout."""

    def __init__(self, box, left, top, scale):
        self.x0, self.y0, self.x1, self.y1 = box
        self.left, self.top, self.scale = left, top, scale

    def x(self, um):
        return self.left + (um - self.x0) * self.scale

    def y(self, um):
        return self.top + (self.y1 - um) * self.scale

    def box(self, x0, y0, x1, y1):
        return self.x(x0), self.y(y1), self.x(x1), self.y(y0)

    @property
    def width(self):
        return (self.x1 - self.x0) * self.scale

    @property
    def height(self):
        return (self.y1 - self.y0) * self.scale


def paint_classes(canvas, frame, boxes, classes, palette, supersample=3, alpha=1.0):
    """Many small boxes (N x 4, microns) each of a class: painted on a finer grid, so that
    neighbours do not bleed into each other, and averaged down to the canvas."""
    s = supersample
    px0, py0 = int(math.floor(frame.x(frame.x0))), int(math.floor(frame.y(frame.y1)))
    w = int(math.ceil(frame.width)) + 1
    h = int(math.ceil(frame.height)) + 1
    grid = np.full((h * s, w * s), -1, dtype=np.int32)
    fx = lambda um: np.rint((frame.x(um) - px0) * s).astype(int)
    fy = lambda um: np.rint((frame.y(um) - py0) * s).astype(int)
    xa, xb = fx(boxes[:, 0]), fx(boxes[:, 2])
    ya, yb = fy(boxes[:, 3]), fy(boxes[:, 1])
    xb = np.maximum(xb, xa + 1)
    yb = np.maximum(yb, ya + 1)
    for i in range(len(boxes)):
        grid[ya[i]:yb[i], xa[i]:xb[i]] = classes[i]
    table = np.concatenate([np.asarray(palette, dtype=np.float32), np.zeros((1, 3), np.float32)])
    rgb = table[grid].reshape(h, s, w, s, 3).mean(axis=(1, 3))
    cover = (grid >= 0).reshape(h, s, w, s).mean(axis=(1, 3))
    with np.errstate(invalid="ignore", divide="ignore"):
        rgb = np.where(cover[..., None] > 0, rgb / np.maximum(cover[..., None], 1e-9), 0)
    y0, x0 = max(py0, 0), max(px0, 0)
    y1, x1 = min(py0 + h, canvas.height), min(px0 + w, canvas.width)
    region = canvas.pixels[y0:y1, x0:x1]
    c = cover[y0 - py0:y1 - py0, x0 - px0:x1 - px0, None] * alpha
    region *= 1 - c
    region += c * rgb[y0 - py0:y1 - py0, x0 - px0:x1 - px0]


class Legend:
    """Entries in sections, laid in columns of a given height, or measured for it."""

    def __init__(self, size):
        self.size = size
        self.items = []       # (kind, text, style)

    def section(self, title):
        self.items.append(("title", title, None))

    def entry(self, text, swatch):
        self.items.append(("entry", text, swatch))

    def note(self, text):
        self.items.append(("note", text, None))

    def _item_height(self, kind):
        return {"title": 1.75, "entry": 1.35, "note": 1.25}[kind] * self.size

    def _item_width(self, kind, text):
        size = self.size * (0.85 if kind == "note" else 1.0)
        w, _ = text_extent(text, size, bold=kind == "title")
        return w + (2.2 * self.size if kind == "entry" else 0)

    def sections(self):
        groups = []
        for item in self.items:
            if item[0] == "title" or not groups:
                groups.append([])
            groups[-1].append(item)
        return groups

    def tallest_section(self):
        return max(sum(self._item_height(kind) for kind, _, _ in section) for section in self.sections())

    def columns(self, height):
        """The sections in columns that fit in height; a section is split only where it is
        taller than a column."""
        cols, current, used = [], [], 0.0
        for section in self.sections():
            h = sum(self._item_height(kind) for kind, _, _ in section)
            if current and used + h > height:
                cols.append(current)
                current, used = [], 0.0
            for item in section:
                ih = self._item_height(item[0])
                if current and used + ih > height:
                    cols.append(current)
                    current, used = [], 0.0
                current.append(item)
                used += ih
        if current:
            cols.append(current)
        return cols

    def column_width(self, column):
        return max(self._item_width(kind, text) for kind, text, _ in column)

    def draw(self, canvas, left, top, height, gap=None):
        gap = self.size * 1.5 if gap is None else gap
        x = left
        for column in self.columns(height):
            y = top
            for kind, text, style in column:
                if kind == "title":
                    canvas.text(x, y + 0.35 * self.size, text, self.size, "#000000", bold=True)
                elif kind == "note":
                    canvas.text(x, y, text, self.size * 0.85, "#404040")
                else:
                    sw = self.size * 1.5
                    sx, sy = x, y + 0.1 * self.size
                    draw_swatch(canvas, sx, sy, sw, self.size * 1.05, style)
                    canvas.text(x + sw + 0.6 * self.size, y, text, self.size, "#000000")
                y += self._item_height(kind)
            x += self.column_width(column) + gap
        return x - gap

    def width(self, height, gap=None):
        gap = self.size * 1.5 if gap is None else gap
        cols = self.columns(height)
        return sum(self.column_width(c) for c in cols) + gap * (len(cols) - 1)


def draw_swatch(canvas, x, y, w, h, style):
    kind = style.get("kind", "fill")
    if kind == "fill":
        canvas.fill_rect(x, y, x + w, y + h, style["colour"])
        if style.get("edge"):
            canvas.rect_outline(x, y, x + w, y + h, style["edge"], 1.0)
    elif kind == "split":      # two shades: named cells and the inferred glue
        canvas.fill_rect(x, y, x + w / 2, y + h, style["colour"])
        canvas.fill_rect(x + w / 2, y, x + w, y + h, style["light"])
    elif kind == "outline":
        canvas.rect_outline(x + 1, y + 1, x + w - 1, y + h - 1, style["colour"], style.get("width", 2.0),
                            dash=style.get("dash"))
    elif kind == "tick":
        canvas.fill_rect(x + w * 0.2, y + h * 0.25, x + w * 0.8, y + h * 0.75, style["colour"])
    elif kind == "triangle":   # pointing down, as the source marks on the north edge
        for k in range(int(h * 0.7)):
            canvas.fill_rect(x + w / 2 - (h * 0.7 - k) * 0.6, y + h * 0.15 + k, x + w / 2 + (h * 0.7 - k) * 0.6, y + h * 0.15 + k + 1,
                             style["colour"])
    elif kind == "marker":
        canvas.circle(x + w / 2, y + h / 2, h * 0.38, style["colour"], width=2.0)
        canvas.line(x + w / 2 - h * 0.55, y + h / 2, x + w / 2 + h * 0.55, y + h / 2, style["colour"], 1.2)
        canvas.line(x + w / 2, y, x + w / 2, y + h, style["colour"], 1.2)
    elif kind == "line":
        canvas.fill_rect(x, y + h / 2 - style.get("width", 2) / 2, x + w, y + h / 2 + style.get("width", 2) / 2,
                         style["colour"], style.get("alpha", 1.0))


def scale_bar(canvas, x, y, frame, size):
    """A bar of a round length in microns near a tenth of the die's width."""
    target = (frame.x1 - frame.x0) / 8
    length = max(v for v in (1, 2, 5, 10, 20, 25, 50, 100, 200, 500) if v <= max(target, 1))
    w = length * frame.scale
    canvas.fill_rect(x, y, x + w, y + 3, "#000000")
    canvas.fill_rect(x, y - 4, x + 1.5, y + 7, "#000000")
    canvas.fill_rect(x + w - 1.5, y - 4, x + w, y + 7, "#000000")
    canvas.text(x + w + 0.5 * size, y + 1.5, f"{length} µm", size, anchor="lm")


# --------------------------------------------------------------------------- design data

UNITS = ["u_lanes", "u_invert", "u_extract", "u_apply", "u_work_queue", "u_inverse_store",
         "u_sequencer", "u_registers", "u_reg_port", "u_pass"]
UNIT_COLOURS = ["#3b6fb6", "#f28e2b", "#3a9a3a", "#d62728", "#9467bd", "#17becf",
                "#e0b400", "#8c564b", "#e377c2", "#1a1a80"]
GLUE_TINT = 0.5
BUFFERS = [("clock", "clock-tree buffers (clkbuf_*)", "#000000", re.compile(r"^clkbuf_")),
           ("hold", "hold buffers (hold*)", "#ff2aa0", re.compile(r"^hold\d+$")),
           ("repair", "setup, slew, port buffers", "#5a5a5a",
            re.compile(r"^(rebuffer\d+|load_slew\d+|remap\d+|split\d+|input\d+|output\d+|wire\d+|max_length\d+)$"))]
OTHER_COLOUR = "#b0b0b0"
GLUE = re.compile(r"^_\d+_$")

PIN_GROUPS = [("csr_", "#d62728"), ("residual_", "#2ca02c"), ("result_", "#1f77b4"), ("pass_", "#9467bd"),
              ("reg_", "#ff7f0e"), ("scan_", "#8c564b"), ("core_clk", "#000000"), ("reg_clk", "#e377c2")]
PIN_OTHER = "#7f7f7f"


def pin_group(name):
    for prefix, _ in PIN_GROUPS:
        if prefix.endswith("_") and name.startswith(prefix) and name != "reg_clk":
            return prefix
        if name == prefix:
            return prefix
    return None


def macro_label(name, master):
    """A short name: store bank0, queue 2, else the last part of the instance name."""
    plain = name.replace("\\", "")
    m = re.search(r"u_bank(\d+)$", plain)
    if m and "inverse_store" in plain:
        return f"store bank{m.group(1)}"
    m = re.search(r"g_macro\[(\d+)\]", plain)
    if m and "work_queue" in plain:
        return f"queue {m.group(1)}"
    return plain.split(".")[-1] or master


def read_data(path):
    data = {"rows": [], "regions": {}, "groups": {}, "blockages": [], "halos": [], "insts": [], "pins": [], "nets": []}
    with open(path) as file:
        for line in file:
            f = line.rstrip("\n").split("\t")
            kind = f[0]
            if kind == "inst":
                data["insts"].append((f[1], f[2], f[3], f[4], *map(float, f[5:9])))
            elif kind == "net":
                data["nets"].append(f[2:])
            elif kind == "row":
                data["rows"].append(tuple(map(float, f[1:5])))
            elif kind == "pin":
                data["pins"].append((f[1], f[2], f[3], *map(float, f[4:8])))
            elif kind in ("die", "core"):
                data[kind] = tuple(map(float, f[1:5]))
            elif kind == "dbu":
                data["dbu"] = int(f[1])
            elif kind == "region":
                data["regions"].setdefault(f[1], {"type": f[2], "boxes": []})["boxes"].append(tuple(map(float, f[3:7])))
            elif kind == "group":
                data["groups"][f[1]] = (f[2], int(f[3]))
            elif kind == "blockage":
                data["blockages"].append((f[1], *map(float, f[2:6])))
            elif kind == "halo":
                data["halos"].append((f[1], *map(float, f[2:6])))
    if "die" not in data:
        sys.exit(f"floorplan picture: {path} has no die line; is it the output of flow/picture.tcl?")
    return data


def classify(insts, nets, infer=True):
    """For each instance: (kind, unit). kind: unit, glue, clock, hold, repair, other, block.
    unit: an index into UNITS or -1; glue and buffers get theirs from their neighbours."""
    n = len(insts)
    kinds = []
    unit = np.full(n, -1, dtype=int)
    index = {u: i for i, u in enumerate(UNITS)}
    for i, (name, master, cls, group, *_) in enumerate(insts):
        plain = name.replace("\\", "")
        top = plain.split(".", 1)[0] if "." in plain else None
        if cls == "block":
            kinds.append("block")
            if top in index:
                unit[i] = index[top]
            continue
        if top in index:
            kinds.append("unit")
            unit[i] = index[top]
            continue
        for key, _, _, pattern in BUFFERS:
            if pattern.match(plain):
                kinds.append(key)
                break
        else:
            kinds.append("glue" if GLUE.match(plain) else "other")
    kinds = np.array(kinds)
    inferred = unit.copy()
    passes = 0
    if infer and nets:
        position = {insts[i][0]: i for i in range(n)}
        members, net_of = [], []
        for k, net in enumerate(nets):
            ids = [position[m] for m in net if m in position]
            if len(ids) >= 2:
                members.extend(ids)
                net_of.extend([k] * len(ids))
        members = np.array(members)
        net_of = np.array(net_of)
        count = np.bincount(net_of, minlength=len(nets))
        weight = 1.0 / np.maximum(count - 1, 1)
        # outwards from the named cells: a cell without a unit takes one when some of its
        # neighbours have one, and keeps it, so the passes end
        for passes in range(1, 1000):
            onehot = np.zeros((len(nets), len(UNITS)))
            known = inferred[members] >= 0
            np.add.at(onehot, (net_of[known], inferred[members][known]), 1.0)
            votes = np.zeros((n, len(UNITS)))
            np.add.at(votes, members, onehot[net_of] * weight[net_of, None])
            open_cells = (inferred < 0) & (votes.max(axis=1) > 1e-12)
            if not open_cells.any():
                break
            inferred[open_cells] = votes[open_cells].argmax(axis=1)
    return kinds, unit, inferred, passes


def floorplan_regions(data):
    """The regions of flow/checks.tcl: the macro field with its pin channels, the west
    and east columns beside it and the north row above it, from the store macros."""
    cx0, cy0, cx1, cy1 = data["core"]
    store = [i for i in data["insts"] if i[2] == "block" and i[1] == STORE_MASTER]
    if not store:
        return []
    left = min(i[4] for i in store)
    right = max(i[6] for i in store)
    top = max(i[7] for i in store)
    return [("north", (cx0, top, cx1, cy1)), ("west", (cx0, cy0, left, top)),
            ("field", (left, cy0, right, top)), ("east", (right, cy0, cx1, top))]


STORE_MASTER = "fakeram_256x128"


# --------------------------------------------------------------------------- picture

def draw(data, out, width, title, infer=True):
    compact = width < 1000
    size = max(10.5, width / 112) if not compact else max(10.0, width / 60)
    die = data["die"]
    dw, dh = die[2] - die[0], die[3] - die[1]
    margin = round(size * 1.6)
    pin_len = max(4.0, size * 0.45)
    title_h = size * 3.2 if not compact else size * 2.2
    insts = data["insts"]
    kinds, unit, inferred, passes = classify(insts, data["nets"], infer)

    legend = Legend(size if not compact else size * 0.95)
    counts = {}
    for k, u in zip(kinds, inferred):
        counts[(k, u)] = counts.get((k, u), 0) + 1
    legend.section("Standard cells by unit" if not compact else "Cells by unit")
    glue_total = int(np.sum(kinds == "glue"))
    for i, u in enumerate(UNITS):
        named = counts.get(("unit", i), 0)
        glue = counts.get(("glue", i), 0)
        text = u if compact else f"{u}  {named:,}" + (f" + {glue:,}" if glue else "")
        legend.entry(text, {"kind": "split", "colour": UNIT_COLOURS[i], "light": tint(UNIT_COLOURS[i], GLUE_TINT)})
    others = int(np.sum(((kinds == "glue") & (inferred < 0)) | (kinds == "other")))
    legend.entry("no unit" if compact else f"no unit (resets, scan gates)  {others:,}", {"kind": "fill", "colour": OTHER_COLOUR})
    if not compact:
        if infer:
            legend.note("counts: cells named in the unit (dark) +")
            legend.note(f"_N_ cells of synthesis ({glue_total:,} in all, light)")
            legend.note("given the unit that most of their nets reach")
        else:
            legend.note("_N_ cells of synthesis have no unit and are grey")
    legend.section("Buffers")
    for key, text, rgb, _ in BUFFERS:
        n = int(np.sum(kinds == key))
        legend.entry(text.split(" (")[0] if compact else f"{text}  {n:,}", {"kind": "fill", "colour": rgb})
    legend.section("Regions")
    for name, region in sorted(data["regions"].items()):
        group = data["groups"].get(name)
        members = f", {group[1]:,} cells" if group and not compact else ""
        legend.entry(f"{name} ({region['type'].lower()}{members})" if not compact else name,
                     {"kind": "outline", "colour": REGION_COLOUR, "width": 2.5})
    if floorplan_regions(data):
        legend.entry("floorplan regions (checks.tcl)" if not compact else "floorplan regions",
                     {"kind": "outline", "colour": "#505050", "width": 1.5, "dash": (4, 3)})
    legend.entry("macro", {"kind": "fill", "colour": MACRO_FILL, "edge": "#303030"})
    legend.section("Pins on the die edge")
    pin_counts = {}
    seen = set()
    for name, *_ in data["pins"]:
        if name in seen:
            continue
        seen.add(name)
        g = pin_group(name)
        pin_counts[g] = pin_counts.get(g, 0) + 1
    for prefix, rgb in PIN_GROUPS:
        label = prefix + "*" if prefix.endswith("_") else prefix
        n = pin_counts.get(prefix, 0)
        legend.entry(label if compact else f"{label}  {n:,}", {"kind": "tick", "colour": rgb})
    if pin_counts.get(None):
        other_names = sorted({p[0] for p in data["pins"] if pin_group(p[0]) is None})
        text = "other" if compact else "other: " + ", ".join(other_names[:3]) + (" …" if len(other_names) > 3 else "")
        legend.entry(text, {"kind": "tick", "colour": PIN_OTHER})
    macros = [i for i in insts if i[2] == "block"]
    if not compact:
        legend.section("Macros")
        for name, master, *_ in sorted(macros, key=lambda i: macro_label(i[0], i[1])):
            legend.note(f"{macro_label(name, master)}: {name.replace(chr(92), '')}")
        legend.note("routing and supply grid not drawn")

    # the die as wide as the picture, the scale bar under it, the legend below in columns
    scale = (width - 2 * margin - 2 * pin_len) / dw
    die_h = dh * scale
    die_top = title_h + pin_len + size * 0.6
    bar_y = die_top + die_h + pin_len * 1.8 + size * 0.9
    legend_top = bar_y + size * 1.6
    avail = width - 2 * margin
    col_h = legend.tallest_section()
    while legend.width(col_h) > avail:
        col_h += size * 0.5
    height = int(legend_top + col_h + size)
    canvas = Canvas(width, height)
    frame = Frame(die, margin + pin_len, die_top, scale)
    legend_pos = (margin, legend_top, col_h)

    # title
    canvas.text(margin, size * 0.5, title, size * 1.35 if not compact else size * 1.1, bold=True)
    if not compact:
        canvas.text(margin, size * 0.55 + size * 1.65,
                    f"die {dw:.3f} × {dh:.3f} µm, {len(insts) - len(macros):,} standard cells without fill, taps and endcaps, {len(macros)} macros",
                    size * 0.9, "#404040")

    # die and rows
    canvas.fill_rect(*frame.box(*die), "#fbfbfb")
    if data["rows"]:
        paint_classes(canvas, frame, np.array(data["rows"]), np.zeros(len(data["rows"]), dtype=int), [colour(ROW_FILL)])

    # cells by class
    std = [i for i in range(len(insts)) if kinds[i] != "block"]
    palette, index = [], {}

    def slot(rgb):
        key = tuple(np.round(colour(rgb), 4))
        if key not in index:
            index[key] = len(palette)
            palette.append(colour(rgb))
        return index[key]

    classes = np.empty(len(std), dtype=int)
    buffer_colour = {key: rgb for key, _, rgb, _ in BUFFERS}
    for j, i in enumerate(std):
        k = kinds[i]
        if k in buffer_colour:
            classes[j] = slot(buffer_colour[k])
        elif k == "unit":
            classes[j] = slot(UNIT_COLOURS[unit[i]])
        elif k == "glue" and inferred[i] >= 0:
            classes[j] = slot(tint(UNIT_COLOURS[inferred[i]], GLUE_TINT))
        else:
            classes[j] = slot(OTHER_COLOUR)
    boxes = np.array([insts[i][4:8] for i in std])
    # buffers last, so that they stay on top where pixels are shared
    order = np.argsort(np.isin(kinds[std], list(buffer_colour)), kind="stable")
    paint_classes(canvas, frame, boxes[order], classes[order], palette)

    # macros
    for name, master, cls, group, x0, y0, x1, y1 in macros:
        canvas.fill_rect(*frame.box(x0, y0, x1, y1), MACRO_FILL)
        canvas.rect_outline(*frame.box(x0, y0, x1, y1), "#303030", 1.5)

    # floorplan regions, dashed; the database's regions, solid
    dash = (size * 0.6, size * 0.4)
    for name, box in floorplan_regions(data):
        canvas.rect_outline(*frame.box(*box), "#505050", 1.5 if not compact else 1.0, dash=dash)
    for kind, x0, y0, x1, y1 in data["blockages"]:
        canvas.rect_outline(*frame.box(x0, y0, x1, y1), "#c00000", 1.5, dash=(3, 3))
    for name, region in data["regions"].items():
        for box in region["boxes"]:
            canvas.rect_outline(*frame.box(*box), "#ffffff", 5.0 if not compact else 4.0)
            canvas.rect_outline(*frame.box(*box), REGION_COLOUR, 2.5 if not compact else 2.0)

    # die outline
    canvas.rect_outline(*frame.box(*die), "#000000", 1.5)

    # pins: a short mark outwards from the edge where each pin sits
    pin_colour = dict(PIN_GROUPS)
    marks = []
    for name, direction, layer, x0, y0, x1, y1 in data["pins"]:
        g = pin_group(name)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        d = {"w": cx - die[0], "e": die[2] - cx, "s": cy - die[1], "n": die[3] - cy}
        side = min(d, key=d.get)
        marks.append((0 if g in ("core_clk", "reg_clk") else 1 if g is None else 0.5, side, cx, cy, pin_colour.get(g, PIN_OTHER)))
    thick = 1.6 if not compact else 1.2
    for _, side, cx, cy, rgb in sorted(marks, key=lambda m: -m[0]):
        px, py = frame.x(cx), frame.y(cy)
        # clock pins stand out further
        length = pin_len * (1.8 if rgb in ("#000000", "#e377c2") else 1.0)
        if side == "w":
            canvas.fill_rect(frame.x(die[0]) - length, py - thick / 2, frame.x(die[0]), py + thick / 2, rgb)
        elif side == "e":
            canvas.fill_rect(frame.x(die[2]), py - thick / 2, frame.x(die[2]) + length, py + thick / 2, rgb)
        elif side == "s":
            canvas.fill_rect(px - thick / 2, frame.y(die[1]), px + thick / 2, frame.y(die[1]) + length, rgb)
        else:
            canvas.fill_rect(px - thick / 2, frame.y(die[3]) - length, px + thick / 2, frame.y(die[3]), rgb)

    # labels: macros first, then the regions, kept apart from each other
    label_size = size * (1.0 if not compact else 0.95)
    for name, master, cls, group, x0, y0, x1, y1 in macros:
        text = macro_label(name, master)
        bx0, by0, bx1, by1 = frame.box(x0, y0, x1, y1)
        w, h = text_extent(text, label_size, bold=True)
        cx, cy = (bx0 + bx1) / 2, (by0 + by1) / 2
        if w + 6 <= bx1 - bx0:
            canvas.text(cx, by0 + (by1 - by0) * 0.12 + h / 2, text, label_size, "#000000", anchor="cm", bold=True)
        elif w + 6 <= by1 - by0:
            canvas.text(cx, cy, text, label_size, "#000000", anchor="cm", bold=True, rotate=True)
        else:
            small = label_size * min((bx1 - bx0) / (w + 6), (by1 - by0) / (w + 6))
            canvas.text(cx, cy, text, max(small, 7), "#000000", anchor="cm", bold=True, rotate=(by1 - by0) > (bx1 - bx0))
    for name, region in sorted(data["regions"].items()):
        x0, y0, x1, y1 = frame.box(*region["boxes"][0])
        tw, th = text_extent(name, label_size * 0.9, bold=True)
        # along the region's inner side, on a white ground
        if (y1 - y0) > (x1 - x0):
            at_west = (x0 + x1) / 2 < frame.x((die[0] + die[2]) / 2)
            lx = x1 + 3 if at_west else x0 - 3
            placed = canvas.text(lx, (y0 + y1) / 2, name, label_size * 0.9, REGION_COLOUR, anchor=("lm" if at_west else "rm"),
                                 bold=True, rotate=True, box="#ffffff", keep_apart=True)
            if placed is None:
                canvas.text((x0 + x1) / 2, y1 + 3, name, label_size * 0.9, REGION_COLOUR, anchor="ct", bold=True, box="#ffffff")
        else:
            canvas.text(x0 + 3, y1 + 3, name, label_size * 0.9, REGION_COLOUR, anchor="lt", bold=True, box="#ffffff")
    for name, box in floorplan_regions(data):
        x0, y0, x1, y1 = frame.box(*box)
        pad = size * 0.35
        for ax, ay, anchor in ((x0 + pad, y0 + pad, "lt"), (x1 - pad, y0 + pad, "rt"), (x0 + pad, y1 - pad, "lb"), (x1 - pad, y1 - pad, "rb")):
            if canvas.text(ax, ay, name, label_size * 0.85, "#303030", anchor=anchor, box="#ffffff", box_alpha=0.8,
                           keep_apart=True) is not None:
                break

    # legend and scale
    lx, ly, lh = legend_pos
    legend.draw(canvas, lx, ly, lh)
    scale_bar(canvas, frame.x(die[0]), bar_y, frame, size * 0.85)
    if not compact and SOURCE_NOTE:
        canvas.text(frame.x(die[2]), bar_y, SOURCE_NOTE, size * 0.8, "#606060", anchor="rm")
    canvas.save(out)
    return {"kinds": kinds, "inferred": inferred, "passes": passes}


REGION_COLOUR = "#000000"
MACRO_FILL = "#d4d4d4"
ROW_FILL = "#ececec"
SOURCE_NOTE = ""


def main():
    global SOURCE_NOTE, STORE_MASTER
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("data", help="the listing that flow/picture.tcl wrote")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1600, help="width in pixels (below 1000 a compact picture)")
    parser.add_argument("--title", default=None)
    parser.add_argument("--source", default="", help="the database named under the picture")
    parser.add_argument("--store-master", default=STORE_MASTER, help="macro whose boxes bound the floorplan regions")
    parser.add_argument("--no-infer", action="store_true", help="leave the _N_ cells grey")
    args = parser.parse_args()
    if not os.path.isfile(args.data):
        sys.exit(f"floorplan picture: {args.data} not found; run flow/picture.tcl with PICTURE_DATA first")
    STORE_MASTER = args.store_master
    SOURCE_NOTE = f"from {args.source}" if args.source else ""
    data = read_data(args.data)
    title = args.title or ("bjp floorplan: units, macros, regions and pins" if args.width >= 1000 else "bjp floorplan")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    result = draw(data, args.out, args.width, title, infer=not args.no_infer)
    kinds, inferred = result["kinds"], result["inferred"]
    glue = kinds == "glue"
    print(f"floorplan picture: {args.out}, {len(kinds):,} instances, {int(glue.sum()):,} _N_ cells, "
          f"{int((glue & (inferred >= 0)).sum()):,} given a unit in {result['passes']} passes; font {font().path}")


if __name__ == "__main__":
    main()

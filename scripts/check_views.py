#!/usr/bin/env python3
"""Checks of the hand-off views against the die and the supply contract."""

import argparse
import os
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[();]|[^\s();]+')

# Supply contract of the integration notes, in um
STRAP_LAYER = "M9"
STRAP_COUNT = 33
STRAP_WIDTH = 2.0
STRAP_PITCH = 6.0
STRAP_FIRST = {"VDD": 3.5, "VSS": 6.5}

# Shapes past the die are classed for the report: the follow-pin rails of a row centred
# on the die edge, the via arrays that stitch their M1 and M2 together and the via stacks
# that join the M9 straps to them.
RAIL_LAYERS = ("M1", "M2")
RAIL_VIA_LAYERS = ("M1", "V1", "M2")
SUPPLY_NETS = ("VDD", "VSS")

# DEF and LEF orientations as maps of a point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
TURNED = ("W", "E", "FW", "FE")

DEF_SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SLOTS", "FILLS",
                "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "COMPONENTMASKSHIFT")
DEF_HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID",
              "NAMESCASESENSITIVE")


class ViewError(Exception):
    pass


def transform(box, orientation, x, y):
    try:
        move = ORIENTATIONS[orientation]
    except KeyError:
        raise ViewError(f"unknown orientation {orientation}")
    ax, ay = move(box[0], box[1])
    bx, by = move(box[2], box[3])
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


def show_box(box, unit):
    return "(" + " ".join(f"{value / unit:.4f}".rstrip("0").rstrip(".") for value in box) + ")"


# --------------------------------------------------------------------------- LEF

class Lef:
    def __init__(self):
        self.units = None
        self.layers = {}
        self.vias = {}
        self.sites = {}
        self.macros = {}


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = None
        self.foreign = None
        self.pins = {}
        self.obstructions = []


def lef_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}")
    tokens = []
    for line in text.splitlines():
        if "#" in line:
            line = re.sub(r'(^|\s)#.*', "", line)
        tokens.extend(TOKEN.findall(line))
    return tokens


class LefParser:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.tokens = lef_tokens(path)
        self.index = 0

    def fail(self, message):
        raise ViewError(f"{self.path}: {message} (token {self.index})")

    def next(self):
        if self.index >= len(self.tokens):
            self.fail("file ends early")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def skip_to_end(self, name):
        while True:
            token = self.next()
            if token == "END" and self.index < len(self.tokens) and self.tokens[self.index] == name:
                self.index += 1
                return

    def number(self, text):
        try:
            return float(text)
        except ValueError:
            self.fail(f"number expected, found {text}")

    def parse(self):
        while self.index < len(self.tokens):
            keyword = self.next()
            if keyword == "END":
                if self.next() == "LIBRARY":
                    return
                self.fail("END outside a block")
            elif keyword == "UNITS":
                while self.tokens[self.index] != "END":
                    words = self.statement()
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        self.lef.units = int(float(words[2]))
                self.index += 2
            elif keyword in ("PROPERTYDEFINITIONS", "SPACING"):
                self.skip_to_end(keyword)
            elif keyword == "BEGINEXT":
                while self.next() != "ENDEXT":
                    pass
            elif keyword == "LAYER":
                self.layer(self.next())
            elif keyword == "VIA":
                name = self.next()
                if self.tokens[self.index] in ("DEFAULT", "Default", "GENERATED"):
                    self.index += 1
                self.lef.vias[name] = self.via_body(name)
            elif keyword in ("VIARULE", "NONDEFAULTRULE"):
                self.skip_to_end(self.next())
            elif keyword == "SITE":
                name = self.next()
                while True:
                    if self.tokens[self.index] == "END":
                        self.index += 2
                        break
                    words = self.statement()
                    if words[0] == "SIZE":
                        self.lef.sites[name] = (self.number(words[1]), self.number(words[3]))
            elif keyword == "MACRO":
                self.macro(self.next())
            else:
                self.statement()
        return

    def layer(self, name):
        layer = {"type": None, "width": None, "extension": None}
        while True:
            if self.tokens[self.index] == "END" and self.tokens[self.index + 1] == name:
                self.index += 2
                break
            words = self.statement()
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2 and layer["width"] is None:
                layer["width"] = self.number(words[1])
            elif words[0] == "WIREEXTENSION":
                layer["extension"] = self.number(words[1])
        self.lef.layers[name] = layer

    def via_body(self, name):
        shapes = []
        layer = None
        rule = {}
        while True:
            if self.tokens[self.index] == "END" and self.tokens[self.index + 1] == name:
                self.index += 2
                break
            words = self.statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                rest = words[3:] if words[1] == "MASK" else words[1:]
                values = [self.number(word) for word in rest]
                if layer is None or words[0] == "RECT" and len(values) != 4 or len(values) < 4 or len(values) % 2:
                    self.fail(f"via {name}: bad {words[0]}")
                shapes.append((layer, (words[0].lower(), values)))
            elif words[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                              "PATTERN"):
                rule[words[0]] = words[1:]
            elif words[0] in ("RESISTANCE", "PROPERTY", "FOREIGN", "TOPOFSTACKONLY"):
                pass
            else:
                self.fail(f"via {name}: cannot read {words[0]}")
        if rule:
            shapes = generated_via(rule, 1.0, self.path + " via " + name)
        return shapes

    def geometry(self, owner, end_name):
        """Shapes of a PORT or OBS block, up to its END (END alone, or END end_name)."""
        shapes = []
        layer = None
        width = None
        while True:
            if self.tokens[self.index] == "END" and (end_name is None or self.tokens[self.index + 1] == end_name):
                self.index += 1 if end_name is None else 2
                return shapes
            words = self.statement()
            if not words:
                continue
            keyword = words[0]
            rest = words[1:]
            if "ITERATE" in rest:
                self.fail(f"{owner}: ITERATE is not read by this check")
            if len(rest) >= 2 and rest[0] == "MASK":
                rest = rest[2:]
            if keyword == "LAYER":
                layer = words[1]
                width = None
            elif keyword == "WIDTH":
                width = self.number(words[1])
            elif keyword == "CLASS":
                pass
            elif keyword == "RECT":
                values = [self.number(word) for word in rest]
                if layer is None or len(values) != 4:
                    self.fail(f"{owner}: bad RECT")
                shapes.append((layer, ("rect", values)))
            elif keyword == "POLYGON":
                values = [self.number(word) for word in rest]
                if layer is None or len(values) < 6 or len(values) % 2:
                    self.fail(f"{owner}: bad POLYGON")
                shapes.append((layer, ("polygon", values)))
            elif keyword == "PATH":
                values = [self.number(word) for word in rest]
                if layer is None or width is None or len(values) < 2 or len(values) % 2:
                    self.fail(f"{owner}: bad PATH")
                shapes.append((layer, ("path", values, width)))
            elif keyword == "VIA":
                if len(rest) != 3:
                    self.fail(f"{owner}: bad VIA")
                shapes.append((None, ("via", [self.number(rest[0]), self.number(rest[1])], rest[2])))
            else:
                self.fail(f"{owner}: cannot read {keyword}")

    def macro(self, name):
        macro = Macro(name)
        while True:
            keyword = self.tokens[self.index]
            if keyword == "END" and self.tokens[self.index + 1] == name:
                self.index += 2
                break
            if keyword == "PIN":
                self.index += 1
                pin_name = self.next()
                pin = {"use": None, "direction": None, "ports": []}
                while True:
                    if self.tokens[self.index] == "END" and self.tokens[self.index + 1] == pin_name:
                        self.index += 2
                        break
                    if self.tokens[self.index] == "PORT":
                        self.index += 1
                        pin["ports"].append(self.geometry(f"{name} pin {pin_name}", None))
                        continue
                    words = self.statement()
                    if words[0] == "USE":
                        pin["use"] = words[1]
                    elif words[0] == "DIRECTION":
                        pin["direction"] = words[1]
                macro.pins[pin_name] = pin
            elif keyword == "OBS":
                self.index += 1
                macro.obstructions.extend(self.geometry(f"{name} OBS", None))
            elif keyword == "DENSITY":
                self.index += 1
                while self.tokens[self.index] != "END":
                    self.statement()
                self.index += 1
            else:
                words = self.statement()
                if words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        self.fail(f"macro {name}: bad SIZE")
                    macro.size = (self.number(words[1]), self.number(words[3]))
                elif words[0] == "ORIGIN":
                    macro.origin = (self.number(words[1]), self.number(words[2]))
                elif words[0] == "FOREIGN":
                    macro.foreign = [self.number(word) for word in words[2:4]]
        self.lef.macros[name] = macro


def read_lef(paths):
    lef = Lef()
    for path in paths:
        LefParser(path, lef).parse()
    return lef


def generated_via(rule, scale, owner):
    """Shapes of a via given by cut size, spacing, enclosure and rows and columns."""
    try:
        cut_x, cut_y = (float(value) * scale for value in rule["CUTSIZE"])
        bottom, cut, top = rule["LAYERS"]
        space_x, space_y = (float(value) * scale for value in rule["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (float(value) * scale for value in rule["ENCLOSURE"])
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (float(value) * scale for value in rule.get("ORIGIN", ["0", "0"]))
        offsets = [float(value) * scale for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError) as error:
        raise ViewError(f"{owner}: incomplete via rule ({error})")
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                          (cut, 0, 0, 0, 0),
                                                          (top, top_x, top_y, offsets[2], offsets[3])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        shapes.append((layer, ("rect", [x - half_x - enclose_x, y - half_y - enclose_y,
                                        x + half_x + enclose_x, y + half_y + enclose_y])))
    return shapes


def shape_box(shape, scale):
    """Bounding box of a LEF or DEF shape in database units; scale turns its values into them."""
    kind, values = shape[0], shape[1]
    if kind == "rect" or kind == "polygon":
        xs = [round(value * scale) for value in values[0::2]]
        ys = [round(value * scale) for value in values[1::2]]
        return (min(xs), min(ys), max(xs), max(ys))
    if kind == "path":
        half = round(shape[2] * scale / 2)
        xs = [round(value * scale) for value in values[0::2]]
        ys = [round(value * scale) for value in values[1::2]]
        return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
    raise ViewError(f"no box for a {kind}")


def via_boxes(shapes, scale, owner):
    boxes = []
    for layer, shape in shapes:
        if shape[0] not in ("rect", "polygon"):
            raise ViewError(f"{owner}: via shape {shape[0]} is not read by this check")
        boxes.append((layer, shape_box(shape, scale)))
    return boxes


# --------------------------------------------------------------------------- DEF

def def_statements(path, wanted):
    """Statements of a DEF as token lists; the items of sections not wanted are skipped."""
    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")
    skipping = None
    statement = []
    end_next = False
    try:
        for number, line in enumerate(handle, 1):
            if skipping:
                words = line.split()
                if words[:2] == ["END", skipping]:
                    yield ["END", skipping], number
                    skipping = None
                continue
            if "#" in line:
                line = re.sub(r'(^|\s)#.*', "", line)
            for token in TOKEN.findall(line):
                if end_next:
                    yield ["END", token], number
                    end_next = False
                elif not statement and token == "END":
                    end_next = True
                else:
                    statement.append(token)
                    if token == ";":
                        yield statement, number
                        if statement[0] in DEF_SECTIONS and statement[0] not in wanted:
                            skipping = statement[0]
                        statement = []
    except UnicodeDecodeError as error:
        raise ViewError(f"cannot read {path}: {error}")
    finally:
        handle.close()
    if statement or end_next or skipping:
        raise ViewError(f"{path} ends inside a statement or section")


def points(words, start):
    """Points ( x y ) from words[start] on, with '*' repeating the last value; returns points and the next index."""
    found = []
    index = start
    last = (None, None)
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        values = words[index + 1:close]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        found.append((x, y))
        last = (x, y)
        index = close + 1
    return found, index


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.design = None
        self.vias = {}
        self.rules = {}
        self.pins = {}
        self.sections = {}


class DefReader:
    """Reads a DEF and hands every shape to a sink: sink(layer, box, kind, name, rail)."""

    def __init__(self, path, lef, sink=None, wanted=DEF_SECTIONS):
        self.view = Def(path)
        self.lef = lef
        self.sink = sink
        self.wanted = wanted
        self.line = 0
        self.widths = {}
        self.extensions = {}
        self.via_cache = {}

    def fail(self, message):
        raise ViewError(f"{self.view.path} line {self.line}: {message}")

    def emit(self, layer, box, kind, name, rail=False):
        if self.sink:
            self.sink(layer, box, kind, name, rail)

    def read(self):
        section = None
        declared = count = 0
        handlers = {"VIAS": self.via, "NONDEFAULTRULES": self.rule, "REGIONS": self.region,
                    "COMPONENTS": self.component, "PINS": self.pin, "BLOCKAGES": self.blockage,
                    "SLOTS": self.blockage, "FILLS": self.fill, "SPECIALNETS": self.special_net, "NETS": self.net}
        finished = False
        for words, self.line in def_statements(self.view.path, self.wanted):
            keyword = words[0]
            if section is None:
                if keyword == "END" and words[1] == "DESIGN":
                    finished = True
                elif keyword in DEF_SECTIONS:
                    section = keyword
                    declared = int(words[1]) if len(words) > 2 else None
                    count = 0
                elif keyword == "PROPERTYDEFINITIONS":
                    section = keyword
                    declared = None
                elif keyword == "UNITS":
                    self.view.units = int(words[3])
                    self.scale_lef()
                elif keyword == "DIEAREA":
                    corners, _ = points(words, 1)
                    xs = [x for x, _ in corners]
                    ys = [y for _, y in corners]
                    rectangle = all(x in (min(xs), max(xs)) for x in xs) and all(y in (min(ys), max(ys)) for y in ys)
                    if len(corners) < 2 or not rectangle:
                        self.fail("the die area is not a rectangle")
                    self.view.die = (min(xs), min(ys), max(xs), max(ys))
                elif keyword == "ROW":
                    self.row(words)
                elif keyword == "DESIGN":
                    self.view.design = words[1]
                elif keyword in DEF_HEADER or keyword == "PROPERTY":
                    pass
                else:
                    self.fail(f"cannot read the statement {keyword}")
            elif keyword == "END":
                if words[1] != section:
                    self.fail(f"END {words[1]} inside {section}")
                if section in self.wanted and declared is not None and count != declared:
                    self.fail(f"{section} declares {declared} items and holds {count}")
                self.view.sections[section] = count
                section = None
            elif section not in self.wanted or section in ("PROPERTYDEFINITIONS", "GROUPS", "SCANCHAINS",
                                                           "PINPROPERTIES", "COMPONENTMASKSHIFT"):
                count += 1
            elif keyword == "-":
                count += 1
                if section in handlers:
                    handlers[section](words)
                elif section == "STYLES":
                    self.fail("STYLES are not read by this check")
            else:
                self.fail(f"cannot read {keyword} in {section}")
        if not finished:
            self.fail("no END DESIGN")
        if self.view.die is None or self.view.units is None:
            self.fail("no DIEAREA or UNITS")
        return self.view

    # LEF values in the DEF's units
    def scale_lef(self):
        unit = self.view.units
        for name, layer in self.lef.layers.items():
            if layer["width"] is not None:
                self.widths[name] = round(layer["width"] * unit)
            if layer["extension"] is not None:
                self.extensions[name] = round(layer["extension"] * unit)

    def via_shapes(self, name):
        shapes = self.via_cache.get(name)
        if shapes is None:
            if name in self.view.vias:
                shapes = self.view.vias[name]
            elif name in self.lef.vias:
                shapes = via_boxes(self.lef.vias[name], self.view.units, f"LEF via {name}")
            else:
                self.fail(f"via {name} is defined neither in the DEF nor in the LEF files")
            self.via_cache[name] = shapes
        return shapes

    def place_via(self, name, x, y, orientation, kind, owner, followpin=False):
        shapes = self.via_shapes(name)
        die = self.view.die
        stitch = followpin and all(layer in RAIL_VIA_LAYERS for layer, _ in shapes)
        for layer, box in shapes:
            if orientation != "N":
                box = transform(box, orientation, 0, 0)
            box = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
            rail = stitch and box[1] + box[3] in (2 * die[1], 2 * die[3]) and box[0] >= die[0] and box[2] <= die[2]
            self.emit(layer, box, kind, owner, rail)

    def via(self, words):
        name = words[1]
        rule = {}
        shapes = []
        index = 2
        while index < len(words) - 1:
            if words[index] != "+":
                self.fail(f"via {name}: unexpected {words[index]}")
            option = words[index + 1]
            index += 2
            if option in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                corners, index = points(words, index)
                if option == "RECT" and len(corners) != 2 or option == "POLYGON" and len(corners) < 3:
                    self.fail(f"via {name}: bad {option}")
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif option in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                            "PATTERN"):
                end = index
                while end < len(words) - 1 and words[end] != "+":
                    end += 1
                rule[option] = words[index:end]
                index = end
            else:
                self.fail(f"via {name}: cannot read + {option}")
        if rule:
            if shapes:
                self.fail(f"via {name} has both a rule and shapes")
            shapes = via_boxes(generated_via(rule, 1.0, f"DEF via {name}"), 1.0, name)
        self.view.vias[name] = shapes

    def rule(self, words):
        name = words[1]
        widths = {}
        extensions = {}
        index = 2
        while index < len(words) - 1:
            if words[index] == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                index += 3
                while index < len(words) - 1 and words[index] != "+":
                    if words[index] == "WIDTH":
                        widths[layer] = int(words[index + 1])
                    elif words[index] == "WIREEXT":
                        extensions[layer] = int(words[index + 1])
                    index += 1
            else:
                index += 1
        self.view.rules[name] = (widths, extensions)

    def row(self, words):
        if self.sink is None:
            return
        name, site, x, y, orientation = words[1], words[2], int(words[3]), int(words[4]), words[5]
        if site not in self.lef.sites:
            self.fail(f"row {name}: no LEF size of site {site}")
        width, height = (round(value * self.view.units) for value in self.lef.sites[site])
        if orientation in TURNED:
            width, height = height, width
        columns, rows, step_x, step_y = 1, 1, 0, 0
        if "DO" in words:
            at = words.index("DO")
            columns, rows = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x, step_y = int(words[at + 1]), int(words[at + 2])
        box = (x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height)
        self.emit("(rows)", box, "row", name)

    def region(self, words):
        corners, _ = points(words, 2)
        for low, high in zip(corners[0::2], corners[1::2]):
            self.emit("(regions)", (min(low[0], high[0]), min(low[1], high[1]), max(low[0], high[0]),
                                    max(low[1], high[1])), "region", words[1])

    def component(self, words):
        name, master = words[1], words[2]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                break
        else:
            return
        if words[at + 1] != "(":
            self.fail(f"component {name}: bad location")
        x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        macro = self.lef.macros.get(master)
        if macro is None or macro.size is None:
            self.fail(f"component {name}: no LEF size for {master}")
        width, height = (round(value * self.view.units) for value in macro.size)
        if orientation in TURNED:
            width, height = height, width
        self.emit("(placement)", (x, y, x + width, y + height), "component", f"{name} ({master})")

    def pin(self, words):
        name = words[1]
        pin = {"net": None, "use": None, "ports": []}
        port = None
        index = 2
        while index < len(words) - 1:
            if words[index] != "+":
                self.fail(f"pin {name}: unexpected {words[index]}")
            option = words[index + 1]
            index += 2
            if option in ("NET", "USE", "DIRECTION"):
                pin[option.lower()] = words[index]
                index += 1
                continue
            if option == "PORT" or port is None and option in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED",
                                                                "COVER"):
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
                if option == "PORT":
                    continue
            if option in ("LAYER", "POLYGON"):
                layer = words[index]
                index += 1
                while words[index] != "(":
                    if words[index] not in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        self.fail(f"pin {name}: cannot read {words[index]}")
                    index += 2
                corners, index = points(words, index)
                if option == "LAYER" and len(corners) != 2 or option == "POLYGON" and len(corners) < 3:
                    self.fail(f"pin {name}: bad {option}")
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                shape = "rect" if option == "LAYER" else ("rect" if len(corners) == 4 and len(set(xs)) == 2 and
                                                          len(set(ys)) == 2 else "polygon")
                port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys)), shape))
            elif option == "VIA":
                via_name = words[index]
                index += 1
                if words[index] == "MASK":
                    index += 2
                corners, index = points(words, index)
                for layer, box in self.via_shapes(via_name):
                    x, y = corners[0]
                    port["shapes"].append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y), "via"))
            elif option in ("PLACED", "FIXED", "COVER"):
                corners, index = points(words, index)
                port["place"] = (corners[0][0], corners[0][1], words[index])
                port["status"] = option
                index += 1
            else:
                while index < len(words) - 1 and words[index] != "+":
                    index += 1
        for port in pin["ports"]:
            if port["shapes"] and port["place"] is None:
                self.fail(f"pin {name} has shapes but no location")
            placed = []
            for layer, box, shape in port["shapes"]:
                x, y, orientation = port["place"]
                box = transform(box, orientation, x, y)
                placed.append((layer, box, shape))
                self.emit(layer, box, "pin", name)
            port["shapes"] = placed
        self.view.pins[name] = pin

    def blockage(self, words):
        if words[1] == "LAYER":
            layer = words[2]
        elif words[1] == "PLACEMENT":
            layer = "(placement blockage)"
        else:
            layer = words[1]
        index = 2
        while index < len(words) - 1:
            if words[index] in ("RECT", "POLYGON"):
                corners, index = points(words, index + 1)
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                self.emit(layer, (min(xs), min(ys), max(xs), max(ys)), "blockage", layer)
            else:
                index += 1

    def fill(self, words):
        if words[1] == "VIA":
            name = words[2]
            index = 3
            while index < len(words) - 1:
                if words[index] == "(":
                    corners, index = points(words, index)
                    for x, y in corners:
                        self.place_via(name, x, y, "N", "fill", name)
                else:
                    index += 1
            return
        self.blockage(words)

    def routing(self, words, index, special, net, widths, extensions):
        """One wiring block from the layer after ROUTED (or NEW) on; returns the index after it."""
        layer = None
        width = 0
        shape = None
        last = None
        path = []
        path_layer = None

        def flush():
            # Segments of the path so far. Regular wires extend by half their width (or the
            # point's own extension); special wires are flush at both ends of the path.
            if len(path) < 2:
                return
            for number in range(len(path) - 1):
                (x0, y0, e0), (x1, y1, e1) = path[number], path[number + 1]
                half = path_width // 2
                if special:
                    start = e0 if e0 is not None else (0 if number == 0 else half)
                    end = e1 if e1 is not None else (0 if number == len(path) - 2 else half)
                else:
                    default = path_extension if path_extension is not None else half
                    start = e0 if e0 is not None else default
                    end = e1 if e1 is not None else default
                if y0 == y1:
                    low, high = (x0, x1) if x0 <= x1 else (x1, x0)
                    if x0 > x1:
                        start, end = end, start
                    box = (low - start, y0 - half, high + end, y0 + half)
                    rail = special and shape == "FOLLOWPIN" and path_layer in RAIL_LAYERS and \
                        y0 in (die[1], die[3]) and box[0] >= die[0] and box[2] <= die[2]
                elif x0 == x1:
                    low, high = (y0, y1) if y0 <= y1 else (y1, y0)
                    if y0 > y1:
                        start, end = end, start
                    box = (x0 - half, low - start, x0 + half, high + end)
                    rail = False
                else:
                    self.fail(f"net {net}: diagonal wire")
                self.emit(path_layer, box, "special wire" if special else "wire", net, rail)

        die = self.view.die
        path_width = 0
        path_extension = None
        while index < len(words):
            token = words[index]
            if token == ";" or token == "+" and words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                break
            if layer is None or token == "NEW":
                flush()
                path = []
                if token == "NEW":
                    index += 1
                layer = words[index]
                index += 1
                if special:
                    width = int(words[index])
                    index += 1
                else:
                    width = widths.get(layer, self.widths.get(layer))
                    if width is None:
                        self.fail(f"net {net}: no width for {layer}")
                path_width = width
                path_layer = layer
                path_extension = extensions.get(layer, self.extensions.get(layer))
                shape = None
                last = None
                continue
            if token == "+":
                option = words[index + 1]
                if option == "SHAPE":
                    shape = words[index + 2]
                elif option == "STYLE":
                    self.fail(f"net {net}: wire STYLE is not read by this check")
                index += 3
                continue
            if token in ("TAPER",):
                width = self.widths.get(layer)
                path_width = width
                index += 1
                continue
            if token in ("TAPERRULE", "MASK"):
                index += 2
                continue
            if token == "STYLE":
                self.fail(f"net {net}: wire STYLE is not read by this check")
            if token == "VIRTUAL":
                flush()
                close = words.index(")", index)
                values = words[index + 2:close]
                last = (last[0] if values[0] == "*" else int(values[0]),
                        last[1] if values[1] == "*" else int(values[1]))
                path = [(last[0], last[1], None)]
                index = close + 1
                continue
            if token == "RECT":
                close = words.index(")", index)
                values = [int(value) for value in words[index + 2:close]]
                self.emit(layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2],
                                  last[1] + values[3]), "patch", net)
                index = close + 1
                continue
            if token == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                last = (x, y)
                path.append((x, y, extension))
                index = close + 1
                continue

            # a via at the last point, after which the path goes on from its other layer
            name = token
            index += 1
            orientation = "N"
            if index < len(words) and words[index] in ORIENTATIONS:
                orientation = words[index]
                index += 1
            repeat = (1, 1, 0, 0)
            if index < len(words) and words[index] == "DO":
                repeat = (int(words[index + 1]), int(words[index + 3]), int(words[index + 5]), int(words[index + 6]))
                index += 7
            if last is None:
                self.fail(f"net {net}: via {name} without a point")
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    self.place_via(name, last[0] + column * repeat[2], last[1] + row * repeat[3], orientation,
                                   "special via" if special else "via", net, special and shape == "FOLLOWPIN")
            flush()
            layers = [via_layer for via_layer, _ in self.via_shapes(name)]
            metals = [via_layer for via_layer in layers if via_layer != layer and
                      self.lef.layers.get(via_layer, {}).get("type") == "ROUTING"]
            if not special and metals:
                path_layer = layer = metals[-1] if layer in layers else metals[0]
                path_width = width = widths.get(layer, self.widths.get(layer, width))
                path_extension = extensions.get(layer, self.extensions.get(layer))
            path = [(last[0], last[1], None)]
        flush()
        return index

    def wiring(self, words, special):
        name = words[1]
        widths, extensions = {}, {}
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
            if rule not in self.view.rules:
                self.fail(f"net {name}: no rule {rule}")
            widths, extensions = self.view.rules[rule]
        index = 2
        while index < len(words) - 1:
            if words[index] != "+":
                index += 1
                continue
            option = words[index + 1]
            if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.routing(words, index + 2, special, name, widths, extensions)
            elif option == "SHIELD":
                index = self.routing(words, index + 3, special, name, widths, extensions)
            elif option in ("RECT", "POLYGON") and special:
                layer = words[index + 2]
                index += 3
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                corners, index = points(words, index)
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                self.emit(layer, (min(xs), min(ys), max(xs), max(ys)), "special shape", name)
            elif option == "VIA" and special:
                via_name = words[index + 2]
                index += 3
                orientation = "N"
                if words[index] in ORIENTATIONS:
                    orientation = words[index]
                    index += 1
                corners, index = points(words, index)
                for x, y in corners:
                    self.place_via(via_name, x, y, orientation, "special via", name)
            elif option in ("SUBNET", "VPIN"):
                self.fail(f"net {name}: {option} is not read by this check")
            else:
                index += 2

    def special_net(self, words):
        self.wiring(words, True)

    def net(self, words):
        self.wiring(words, False)


# --------------------------------------------------------------------------- outline

class Outside:
    """Shapes of one file that lie outside the die, by layer and by class."""

    def __init__(self, label, die, unit):
        self.label = label
        self.die = die
        self.unit = unit
        self.layers = {}
        self.shapes = 0
        self.classes = {"rail": [0, 0], "cell": [0, 0], "other": [0, 0]}
        self.sources = {}
        self.rail_reach = {}

    def overhang(self, box):
        die = self.die
        return max(die[0] - box[0], die[1] - box[1], box[2] - die[2], box[3] - die[3])

    def add(self, layer, box, description, kind, source):
        overhang = self.overhang(box)
        if kind == "other":
            self.sources[source] = self.sources.get(source, 0) + 1
        entry = self.layers.setdefault(layer, [0, 0, None, {"rail": 0, "cell": 0, "other": 0}])
        entry[0] += 1
        entry[3][kind] += 1
        if overhang > entry[1]:
            entry[1] = overhang
            entry[2] = f"{description} {show_box(box, self.unit)}"
        share = self.classes[kind]
        share[0] += 1
        share[1] = max(share[1], overhang)
        if kind == "rail":
            self.rail_reach[layer] = max(self.rail_reach.get(layer, 0), overhang)

    def report(self):
        unit = self.unit
        read = f"{self.shapes} layers" if self.label.startswith("gds") else f"{self.shapes} shapes"
        print(f"{self.label}: {read} read, die {show_box(self.die, unit)}")
        for layer in sorted(self.layers):
            count, worst, sample, kinds = self.layers[layer]
            split = f"a {kinds['rail']}, b {kinds['cell']}, c {kinds['other']}"
            print(f"  {self.label} {layer}: {count} outside ({split}), worst {worst / unit:.4f} um, e.g. {sample}")
        names = {"rail": "(a) supply rails on the die's south or north edge and the via stacks on them",
                 "cell": "(b) shapes of kit cells in the edge rows",
                 "other": "(c) other shapes"}
        for kind in ("rail", "cell", "other"):
            count, worst = self.classes[kind]
            verdict = " (fault)" if count else ""
            print(f"  {self.label} {names[kind]}: {count} outside, worst {worst / unit:.4f} um{verdict}")
        if self.sources:
            print(f"  {self.label} (c) by source: " +
                  ", ".join(f"{source} {count}" for source, count in sorted(self.sources.items())))
        return sum(count for count, _ in self.classes.values())


def read_def(path, lef, sink=None, wanted=DEF_SECTIONS):
    return DefReader(path, lef, sink, wanted).read()


def def_outline(path, lef):
    state = {}

    def sink(layer, box, kind, name, rail):
        outside = state.get("outside")
        if outside is None:
            if reader.view.die is None:
                reader.fail("a shape comes before DIEAREA")
            outside = state["outside"] = Outside(f"def {path}", reader.view.die, reader.view.units)
        outside.shapes += 1
        die = outside.die
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            stack = kind.startswith("special") and name in SUPPLY_NETS and box[0] >= die[0] and \
                box[2] <= die[2] and box[1] + box[3] in (2 * die[1], 2 * die[3])
            outside.add(layer, box, f"{kind} {name}", "rail" if rail or stack else "other", kind)

    reader = DefReader(path, lef, sink)
    view = reader.read()
    outside = state.get("outside") or Outside(f"def {path}", view.die, view.units)
    sections = ", ".join(f"{name} {count}" for name, count in view.sections.items()
                         if name in ("COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS"))
    print(f"def {path}: {sections}")
    return view, outside


def block_macro(path, name):
    block = read_lef([path])
    if name not in block.macros:
        raise ViewError(f"{path} has no macro {name}")
    return block, block.macros[name]


def lef_outline(path, name, view, kit, rail_reach):
    """The block macro's frame against the DEF die, and its pins and obstructions inside it.
    A blockage may reach past the die only as far as the DEF's own row-edge shapes on
    its layer do."""
    block, macro = block_macro(path, name)
    if macro.size is None:
        raise ViewError(f"{path}: macro {name} has no SIZE")
    unit = block.units or view.units
    faults = []
    die = view.die
    if unit != view.units:
        faults.append(f"LEF units {unit} per um, DEF {view.units}")
    size = (round(macro.size[0] * unit), round(macro.size[1] * unit))
    if size != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"LEF SIZE {macro.size} differs from the DEF die {show_box(die, view.units)}")
    origin = macro.origin or (0.0, 0.0)
    if origin != (0.0, 0.0):
        faults.append(f"LEF ORIGIN {origin[0]} {origin[1]}, not 0 0")
    if macro.foreign and macro.foreign not in ([], [0.0, 0.0]):
        faults.append(f"LEF FOREIGN offset {macro.foreign}, not 0 0")
    print(f"lef {path}: SIZE {macro.size[0]} BY {macro.size[1]}, ORIGIN "
          f"{'%g %g' % origin if macro.origin else 'not given (0 0)'}, {len(macro.pins)} pins, "
          f"{len(macro.obstructions)} obstruction shapes")
    for fault in faults:
        print(f"  lef {fault}")

    frame = (0, 0, size[0], size[1])
    outside = Outside(f"lef {path}", frame, unit)
    owners = [(f"pin {pin_name}", shape) for pin_name, pin in sorted(macro.pins.items())
              for port in pin["ports"] for shape in port]
    owners += [("OBS", shape) for shape in macro.obstructions]
    for owner, (layer, shape) in owners:
        if shape[0] == "via":
            via = block.vias.get(shape[2]) or kit.vias.get(shape[2])
            if via is None:
                raise ViewError(f"{path}: {owner} uses via {shape[2]}, defined nowhere")
            x, y = (round(value * unit) for value in shape[1])
            boxes = [(via_layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                     for via_layer, box in via_boxes(via, unit, shape[2])]
        else:
            boxes = [(layer, shape_box(shape, unit))]
        for box_layer, box in boxes:
            outside.shapes += 1
            overhang = outside.overhang(box)
            if overhang > 0:
                covered = owner == "OBS" and box[0] >= frame[0] and box[2] <= frame[2] and \
                    overhang * view.units <= rail_reach.get(box_layer, 0) * unit
                outside.add(box_layer, box, owner, "rail" if covered else "other", owner.split()[0])
    return outside, len(faults)


def layer_names(tech):
    """GDS layer and datatype to name, from the layer map of the KLayout technology file."""
    try:
        with open(tech) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {tech}: {error}")
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ViewError(f"{tech} has no layer map")
    return names


def gds_outline(path, top_name, view, kit, tech):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewError(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise ViewError(f"{path}: top cells {tops}, expected only {top_name}")
    top = layout.cell(top_name)
    unit = round(1 / layout.dbu)
    if unit % view.units:
        raise ViewError(f"{path}: database unit {layout.dbu} um is no fraction of the DEF's")
    die = tuple(value * (unit // view.units) for value in view.die)
    names = layer_names(tech)
    outline = {name: (round(macro.size[0] * unit), round(macro.size[1] * unit))
               for name, macro in kit.macros.items() if macro.size}
    outside = Outside(f"gds {path}", die, unit)

    # Only shapes that reach 1 database unit past an edge touch these strips.
    far = 10 ** 9
    strips = [db.Box(-far, -far, far, die[1] - 1), db.Box(-far, die[3] + 1, far, far),
              db.Box(-far, -far, die[0] - 1, far), db.Box(die[2] + 1, -far, far, far)]
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        number = f"{info.layer}/{info.datatype}"
        name = names.get((info.layer, info.datatype), number)
        label = f"{name} ({number})" if name != number else number
        extent = top.bbox_per_layer(layer_index)
        if extent.empty():
            continue
        outside.shapes += 1
        if extent.left >= die[0] and extent.bottom >= die[1] and extent.right <= die[2] and extent.top <= die[3]:
            continue
        seen = set()
        for strip in strips:
            iterator = top.begin_shapes_rec_touching(layer_index, strip)
            while not iterator.at_end():
                shape_box_gds = iterator.shape().bbox().transformed(iterator.trans())
                box = (shape_box_gds.left, shape_box_gds.bottom, shape_box_gds.right, shape_box_gds.top)
                path_elements = iterator.path()
                owner = path_elements[0].inst() if path_elements else None
                key = (box, str(iterator.trans()), owner.cell.name if owner else "")
                iterator.next()
                if key in seen or outside.overhang(box) <= 0:
                    continue
                seen.add(key)
                description, kind = gds_class(box, owner, path_elements, name, die, outline, unit)
                source = "top cell" if owner is None else "kit cell" if owner.cell.name in outline else "via"
                outside.add(label, box, description, kind, source)
    return outside


def gds_class(box, owner, path_elements, layer, die, outline, unit):
    """Description and class of a GDS shape outside the die."""
    inside_x = box[0] >= die[0] and box[2] <= die[2]
    centred = box[1] + box[3] in (2 * die[1], 2 * die[3])
    if owner is None:
        return "top cell shape", "rail" if inside_x and centred else "other"
    cell = owner.cell.name
    if cell not in outline:
        rail = len(path_elements) == 1 and inside_x and centred
        return f"via {cell}", "rail" if rail else "other"
    width, height = outline[cell]
    placed = db_box(path_elements[0], width, height)
    in_edge_row = placed[0] >= die[0] and placed[2] <= die[2] and (placed[1] == die[1] or placed[3] == die[3])
    edge_side = (box[1] >= die[1] or placed[1] == die[1]) and (box[3] <= die[3] or placed[3] == die[3])
    kind = "cell" if inside_x and in_edge_row and edge_side else "other"
    return f"cell {cell} with outline {show_box(placed, unit)}", kind


def db_box(element, width, height):
    import klayout.db as db

    box = db.Box(0, 0, width, height).transformed(element.specific_cplx_trans())
    return (box.left, box.bottom, box.right, box.top)


def outline(args):
    kit = read_lef(args.kit_lef)
    view, outside_def = def_outline(args.def_file, kit)
    reports = [outside_def]
    frame_faults = 0
    if args.lef:
        outside_lef, frame_faults = lef_outline(args.lef, view.design, view, kit, outside_def.rail_reach)
        reports.append(outside_lef)
    if args.gds:
        if not args.tech:
            raise ViewError("--gds needs --tech for the layer names")
        reports.append(gds_outline(args.gds, view.design, view, kit, args.tech))
    faults = frame_faults
    for report in reports:
        faults += report.report()
    files = ", ".join(report.label.split()[0] for report in reports)
    if faults:
        print(f"FAIL outline (strict): {faults} faults in {files}")
        return 1
    print(f"PASS outline (strict): {files} inside the die")
    return 0


# --------------------------------------------------------------------------- supply pins

def strap_faults(label, net, shapes, die, unit):
    """Faults of one net's pin shapes against the contract; shapes are (layer, box, kind)."""
    faults = []
    width = round(STRAP_WIDTH * unit)
    centres = {round((STRAP_FIRST[net] + number * STRAP_PITCH) * unit) for number in range(STRAP_COUNT)}
    found = {}
    counts = {}
    for layer, box, kind in shapes:
        counts[layer] = counts.get(layer, 0) + 1
        where = show_box(box, unit)
        if layer != STRAP_LAYER:
            faults.append(f"{label} {net}: {kind} on {layer} {where}, not an {STRAP_LAYER} strap")
            continue
        problems = []
        if kind != "rect":
            problems.append(f"a {kind}, not a rectangle")
        if box[2] - box[0] != width:
            problems.append(f"{(box[2] - box[0]) / unit:g} um wide")
        if box[1] != die[1] or box[3] != die[3]:
            problems.append(f"spans y {box[1] / unit:g} to {box[3] / unit:g}, not {die[1] / unit:g} to "
                            f"{die[3] / unit:g}")
        centre = (box[0] + box[2]) / 2
        if centre in centres:
            found[centre] = found.get(centre, 0) + 1
        else:
            problems.append(f"centred at x {centre / unit:g}, off the contract's offsets")
        if problems:
            faults.append(f"{label} {net}: strap {where} " + ", ".join(problems))
    for centre in sorted(centres):
        if found.get(centre, 0) != 1:
            faults.append(f"{label} {net}: {found.get(centre, 0)} straps centred at x {centre / unit:g}")
    total = sum(counts.values())
    if total != STRAP_COUNT:
        faults.append(f"{label} {net}: {total} shapes, not {STRAP_COUNT}")
    summary = ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())) or "none"
    print(f"{label} {net}: {summary}")
    return faults


def supply_pins(args):
    faults = []
    die = None
    if args.def_file:
        kit = read_lef(args.kit_lef)
        view = read_def(args.def_file, kit, None, ("VIAS", "PINS"))
        die = view.die
        label = f"def {args.def_file}"
        shapes = {net: [] for net in STRAP_FIRST}
        for name, pin in sorted(view.pins.items()):
            net = pin["net"] or name
            if net in shapes:
                shapes[net].extend(shape for port in pin["ports"] for shape in port["shapes"])
            elif pin["use"] in ("POWER", "GROUND"):
                faults.append(f"{label}: supply pin {name} on net {net}")
        for net in STRAP_FIRST:
            faults += strap_faults(label, net, shapes[net], die, view.units)
    if args.lef:
        block, macro = block_macro(args.lef, args.top)
        if macro.size is None:
            raise ViewError(f"{args.lef}: macro {args.top} has no SIZE")
        unit = block.units or 1000
        label = f"lef {args.lef}"
        frame = (0, 0, round(macro.size[0] * unit), round(macro.size[1] * unit))
        if die is not None and (frame[2], frame[3]) != (die[2] - die[0], die[3] - die[1]):
            faults.append(f"{label}: SIZE {macro.size} differs from the DEF die")
        for name, pin in sorted(macro.pins.items()):
            if name not in STRAP_FIRST and pin["use"] in ("POWER", "GROUND"):
                faults.append(f"{label}: supply pin {name}")
        for net in STRAP_FIRST:
            pin = macro.pins.get(net)
            if pin is None:
                faults.append(f"{label}: no pin {net}")
                continue
            shapes = []
            for port in pin["ports"]:
                for layer, shape in port:
                    kind = "rect" if shape[0] == "rect" else shape[0]
                    box = shape_box(shape, unit) if shape[0] != "via" else \
                        tuple(round(value * unit) for value in shape[1] * 2)
                    shapes.append((layer or "via", box, kind))
            faults += strap_faults(label, net, shapes, frame, unit)
    for fault in faults:
        print(f"  {fault}")
    files = " and ".join(name for name, given in (("def", args.def_file), ("lef", args.lef)) if given)
    if faults:
        print(f"FAIL supply pins: {len(faults)} deviations from the contract in {files}")
        return 1
    print(f"PASS supply pins: {files} carry exactly {STRAP_COUNT} {STRAP_LAYER} straps per net as contracted")
    return 0


# --------------------------------------------------------------------------- pin table

TABLE_COLUMNS = ("name", "direction", "use", "layer", "x0", "y0", "x1", "y1", "status")


def def_pin_rows(view):
    """One row a shape of every pin of a DEF, in the DEF's units and the die's frame."""
    rows = []
    for name, pin in view.pins.items():
        for port in pin["ports"]:
            for layer, box, shape in port["shapes"]:
                if shape != "rect":
                    raise ViewError(f"pin {name}: a {shape} shape, which the table cannot hold")
                rows.append((name, pin.get("direction") or "-", pin.get("use") or "SIGNAL", layer,
                             *(value - view.die[index % 2] for index, value in enumerate(box)),
                             port.get("status") or "-"))
    return sorted(rows)


def pin_table(args):
    kit = read_lef(args.kit_lef)
    view = read_def(args.def_file, kit, None, ("VIAS", "PINS"))
    rows = def_pin_rows(view)
    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/check_views.py pin-table from {args.source}; do not edit\n")
        handle.write(f"# die {view.die[2] - view.die[0]} {view.die[3] - view.die[1]} units {view.units}\n")
        handle.write("\t".join(TABLE_COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"PASS pin table: {len(rows)} shapes of {len(view.pins)} pins written to {args.out}")
    return 0


def read_table(path):
    die = units = None
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if line.startswith("# die"):
                die, units = (int(words[2]), int(words[3])), int(words[5])
            elif not words or line.startswith("#") or words[0] == "name":
                continue
            elif len(words) != len(TABLE_COLUMNS):
                raise ViewError(f"{path} line {number}: {len(words)} columns, not {len(TABLE_COLUMNS)}")
            else:
                rows.append((*words[0:4], *(int(value) for value in words[4:8]), words[8]))
    if die is None or not rows:
        raise ViewError(f"{path}: no die line or no pins")
    return die, units, sorted(rows)


def edge_order(rows, die):
    """Signal pins along each edge in order, as the tile sees them."""
    edges = {}
    for name, _, use, _, x0, y0, x1, y1 in (row[0:8] for row in rows):
        if use != "SIGNAL":
            continue
        edge = "south" if y0 == 0 else "north" if y1 == die[1] else "west" if x0 == 0 else \
            "east" if x1 == die[0] else "inside"
        along = x0 if edge in ("south", "north") else y0
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(names)] for edge, names in edges.items()}


def pins(args):
    die, units, table = read_table(args.table)
    faults = []
    kit = read_lef(args.kit_lef)
    view = read_def(args.def_file, kit, None, ("VIAS", "PINS"))
    size = (view.die[2] - view.die[0], view.die[3] - view.die[1])
    if size != die or view.units != units:
        faults.append(f"def die {size} in {view.units} units, table {die} in {units}")
    found = def_pin_rows(view)
    views = [(f"def {args.def_file}", found, True)]
    if args.lef:
        block, macro = block_macro(args.lef, args.top)
        unit = block.units or units
        if unit != units:
            faults.append(f"lef units {unit}, table {units}")
        if macro.size is None or (round(macro.size[0] * unit), round(macro.size[1] * unit)) != die:
            faults.append(f"lef SIZE {macro.size}, table die {die[0] / units:g} x {die[1] / units:g}")
        rows = []
        for name, pin in macro.pins.items():
            for port in pin["ports"]:
                for layer, shape in port:
                    if shape[0] != "rect":
                        faults.append(f"lef pin {name}: a {shape[0]} shape")
                        continue
                    rows.append((name, pin.get("direction") or "-", pin.get("use") or "SIGNAL", layer,
                                 *shape_box(shape, unit)))
        views.append((f"lef {args.lef}", sorted(rows), False))
    for label, rows, with_status in views:
        width = 9 if with_status else 8
        expected = sorted(row[0:width] for row in table)
        if not with_status:
            expected = sorted((row[0], row[1].upper(), row[2].upper(), *row[3:8]) for row in table)
            rows = sorted((row[0], row[1].upper(), row[2].upper(), *row[3:8]) for row in rows)
        missing = sorted(set(expected) - set(rows))
        extra = sorted(set(rows) - set(expected))
        for row in missing[:10]:
            faults.append(f"{label}: missing {' '.join(str(value) for value in row)}")
        for row in extra[:10]:
            faults.append(f"{label}: not in the table {' '.join(str(value) for value in row)}")
        if len(missing) > 10 or len(extra) > 10:
            faults.append(f"{label}: {len(missing)} shapes missing and {len(extra)} not in the table in all")
        if edge_order(rows, die) != edge_order(table, die):
            faults.append(f"{label}: pin order along an edge differs from the table")
        names = {row[0] for row in rows}
        print(f"{label}: {len(rows)} pin shapes of {len(names)} pins, {len(missing)} missing, {len(extra)} extra")
    for fault in faults:
        print(f"  {fault}")
    count = len({row[0] for row in table})
    if faults:
        print(f"FAIL pins: {len(faults)} deviations from {args.table}")
        return 1
    print(f"PASS pins: die and {count} pins ({len(table)} shapes) as in {args.table}")
    return 0


# --------------------------------------------------------------------------- main

def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("outline", help="no shape of the DEF, LEF or GDS outside the DEF die")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--lef", help="the block's LEF")
    check.add_argument("--gds")
    check.add_argument("--tech", help="KLayout technology file with the GDS layer map")
    check.add_argument("--kit-lef", action="append", default=[], help="technology LEF, then cell and macro LEFs")

    table = commands.add_parser("pin-table", help="table of every pin shape of a DEF")
    table.add_argument("--def", dest="def_file", required=True)
    table.add_argument("--source", required=True, help="what the DEF is, for the table's header")
    table.add_argument("--out", required=True)
    table.add_argument("--kit-lef", action="append", default=[])

    same = commands.add_parser("pins", help="die, ports and every pin shape of the DEF and LEF as in the table")
    same.add_argument("--table", required=True)
    same.add_argument("--def", dest="def_file", required=True)
    same.add_argument("--lef")
    same.add_argument("--top", default="bjp")
    same.add_argument("--kit-lef", action="append", default=[])

    pins = commands.add_parser("supply-pins", help="VDD and VSS pins exactly the contract's M9 straps")
    pins.add_argument("--def", dest="def_file")
    pins.add_argument("--lef")
    pins.add_argument("--top", default="bjp")
    pins.add_argument("--kit-lef", action="append", default=[])
    return parser.parse_args()


def main():
    args = arguments()
    name = args.command
    try:
        if name == "outline":
            return outline(args)
        if name == "pin-table":
            return pin_table(args)
        if name == "pins":
            return pins(args)
        if not args.def_file and not args.lef:
            raise ViewError("give --def, --lef or both")
        return supply_pins(args)
    except ViewError as error:
        print(f"FAIL {name.replace('-', ' ')}: {error}")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"FAIL {name.replace('-', ' ')}: a file could not be read ({type(error).__name__}: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())

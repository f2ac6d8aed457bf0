#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   Placed layout against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
from decimal import Decimal
from fractions import Fraction
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION     = 60.0     # tile, percent of the core, after the tree and repairs
UTIL_TOLERANCE  = 5.0      # points either side
GROWTH          = 1.04     # cell area from placement to the end of the flow, as measured
MAX_CHANNEL     = 12.0     # um between neighbouring tiles
MAX_CHAIN       = 2000
ASPECT          = 1.15
ASPECT_TOLERANCE = 0.005
TOP_LAYER       = {"fpa_tile": "M5", "ithaca_fpa": "M7"}
TILE_CHAINS     = 4
TOP_OWN_CHAINS  = 8
EDGE_SLACK      = 0.5      # um from an edge that still counts as on it
TECHNOLOGY_LEF  = "asap7_tech_1x_201209.lef"

LAYERS          = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
REPEATERS       = re.compile(r"^(BUF|INV|HB)")
UNCOUNTED       = re.compile(r"^(FILLER|DECAP)")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Shapes are held in half database units, so that half of a wire width is
# an integer whatever the width.

ORIENTATIONS = {
    "N":  (1, 0, 0, 1),
    "S":  (-1, 0, 0, -1),
    "W":  (0, -1, 1, 0),
    "E":  (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
NOWHERE = (float("inf"), float("inf"), float("-inf"), float("-inf"))


def place_box(box, orient, x, y):
    a, b, c, d = ORIENTATIONS[orient]
    x1, y1, x2, y2 = box
    xs = (a * x1 + b * y1, a * x2 + b * y2)
    ys = (c * x1 + d * y1, c * x2 + d * y2)
    return min(xs) + x, min(ys) + y, max(xs) + x, max(ys) + y


def place_points(points, orient, x, y):
    a, b, c, d = ORIENTATIONS[orient]
    return [(a * px + b * py + x, c * px + d * py + y) for px, py in points]


def bounds(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def outline(die):
    return bounds(die)


def footprint(component, sizes):
    master, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def clip_polygon(points, box):
    """The part of a polygon inside a box."""
    polygon = [(Fraction(x), Fraction(y)) for x, y in points]
    for axis, limit, sense in ((0, box[0], 1), (0, box[2], -1), (1, box[1], 1), (1, box[3], -1)):
        clipped = []
        for index, current in enumerate(polygon):
            previous = polygon[index - 1]
            current_in = (current[axis] - limit) * sense >= 0
            if current_in != ((previous[axis] - limit) * sense >= 0):
                share = (limit - previous[axis]) / (current[axis] - previous[axis])
                crossing = [previous[0] + share * (current[0] - previous[0]),
                            previous[1] + share * (current[1] - previous[1])]
                crossing[axis] = Fraction(limit)
                clipped.append(tuple(crossing))
            if current_in:
                clipped.append(current)
        polygon = clipped
        if not polygon:
            break
    return polygon


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def notch_boxes(die):
    """The parts of the die's bounding box outside its outline."""
    edges = []
    for index, (x2, y2) in enumerate(die):
        x1, y1 = die[index - 1]
        if x1 != x2 and y1 != y2:
            raise ReadError("DIEAREA has an edge that is neither horizontal nor vertical")
        if y1 == y2 and x1 != x2:
            edges.append((min(x1, x2), max(x1, x2), y1))
    left, bottom, right, top = bounds(die)
    xs = sorted({x for x, _ in die})
    boxes = []
    for x1, x2 in zip(xs, xs[1:]):
        crossings = sorted(y for a, b, y in edges if a <= x1 and x2 <= b)
        if len(crossings) % 2:
            raise ReadError("DIEAREA is not a simple outline")
        start = bottom
        for low, high in zip(crossings[0::2], crossings[1::2]):
            if low > start:
                boxes.append((x1, start, x2, low))
            start = high
        if start < top:
            boxes.append((x1, start, x2, top))
    return boxes


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def lef_tokens(path):
    text = Path(path).read_text()
    return [word for word in re.findall(r'"[^"]*"|#[^\n]*|[^\s"#]+', text) if word[0] != "#"]


def lef_block_end(tokens, start, name):
    index = start
    while True:
        index = tokens.index("END", index)
        if tokens[index + 1] == name:
            return index
        index += 1


def lef_statements(tokens):
    statement = []
    for word in tokens:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        raise ReadError(f"LEF statement without its semicolon: {' '.join(statement)}")


VIA_RULE_VALUES = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                   "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}


def lef_via(body):
    while body and body[0].upper() in ("DEFAULT", "GENERATED"):
        body = body[1:]
    via = {"rects": [], "polygons": [], "rule": {}}
    layer = None
    for statement in lef_statements(body):
        key, values = statement[0], statement[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if key == "LAYER":
            layer = values[0]
        elif key == "RECT" and layer and len(values) == 4:
            via["rects"].append((layer, *map(Fraction, values)))
        elif key == "POLYGON" and layer and len(values) >= 6 and len(values) % 2 == 0:
            numbers = list(map(Fraction, values))
            via["polygons"].append((layer, list(zip(numbers[0::2], numbers[1::2]))))
        elif key in VIA_RULE_VALUES and len(values) == VIA_RULE_VALUES[key]:
            via["rule"][key] = values
        elif key not in ("RESISTANCE", "PROPERTY"):
            raise ReadError(f"LEF via statement not understood: {' '.join(statement)}")
    return via


def lef_rule(body, technology):
    layers = {}
    index = 0
    while index < len(body):
        word = body[index]
        if word in ("LAYER", "VIA"):
            name = body[index + 1]
            end = lef_block_end(body, index + 2, name)
            if word == "VIA":
                technology["vias"][name] = lef_via(body[index + 2:end])
            else:
                width = extension = None
                for statement in lef_statements(body[index + 2:end]):
                    if statement[0] == "WIDTH":
                        width = Fraction(statement[1])
                    elif statement[0] == "WIREEXTENSION":
                        extension = Fraction(statement[1])
                layers[name] = (width, extension)
            index = end + 2
        else:
            index = body.index(";", index) + 1
    return layers


def read_technology(path):
    """Grid, routing widths, vias and rules of the technology LEF, in microns."""
    technology = {"grid": None, "order": [], "types": {}, "widths": {}, "extensions": {}, "vias": {}, "rules": {}}
    tokens = lef_tokens(path)
    index = 0
    try:
        while index < len(tokens):
            word = tokens[index]
            if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                name = tokens[index + 1]
                end = lef_block_end(tokens, index + 2, name)
                body = tokens[index + 2:end]
                if word == "LAYER":
                    technology["order"].append(name)
                    for statement in lef_statements(body):
                        if statement[0] == "TYPE":
                            technology["types"][name] = statement[1]
                        elif statement[0] == "WIDTH" and len(statement) == 2:
                            technology["widths"][name] = Fraction(statement[1])
                        elif statement[0] == "WIREEXTENSION":
                            technology["extensions"][name] = Fraction(statement[1])
                elif word == "VIA":
                    technology["vias"][name] = lef_via(body)
                elif word == "NONDEFAULTRULE":
                    technology["rules"][name] = lef_rule(body, technology)
                index = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = lef_block_end(tokens, index + 1, word) + 2
            elif word == "END":
                index += 2
            else:
                end = tokens.index(";", index)
                if word == "MANUFACTURINGGRID":
                    technology["grid"] = Fraction(tokens[index + 1])
                index = end + 1
    except (IndexError, ValueError) as error:
        raise ReadError(f"{path}: cannot read the statement at word {index} ({error})") from None
    if not technology["grid"]:
        raise ReadError(f"{path}: no MANUFACTURINGGRID")
    return technology


def build_via(description, factor, order):
    """A via's shapes in half units, from LEF microns or DEF units."""
    def half(value):
        scaled = Fraction(value) * factor
        if scaled.denominator != 1:
            raise ReadError(f"via coordinate {value} is off the database grid")
        return int(scaled)

    shapes = []
    for layer, x1, y1, x2, y2 in description["rects"]:
        shapes.append((layer, half(min(x1, x2)), half(min(y1, y2)), half(max(x1, x2)), half(max(y1, y2))))
    polygons = [(layer, [(half(x), half(y)) for x, y in points]) for layer, points in description["polygons"]]

    rule = description["rule"]
    if rule:
        missing = {"CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"} - set(rule)
        if missing:
            raise ReadError(f"generated via without {', '.join(sorted(missing))}")
        cut_width, cut_height = map(half, rule["CUTSIZE"])
        bottom, cut, top = rule["LAYERS"]
        space_x, space_y = map(half, rule["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = map(half, rule["ENCLOSURE"])
        rows, columns = map(int, rule.get("ROWCOL", (1, 1)))
        origin_x, origin_y = map(half, rule.get("ORIGIN", (0, 0)))
        shift = list(map(half, rule.get("OFFSET", (0, 0, 0, 0))))
        width = columns * cut_width + (columns - 1) * space_x
        height = rows * cut_height + (rows - 1) * space_y
        if width % 2 or height % 2:
            raise ReadError("generated via whose centre is off the half-unit grid")
        left, low = origin_x - width // 2, origin_y - height // 2

        # A PATTERN leaves some cuts out. Every cut is kept here, so that a
        # pattern can add a fault but never hide one.
        for layer, enclose_x, enclose_y, dx, dy in ((bottom, bottom_x, bottom_y, shift[0], shift[1]),
                                                    (top, top_x, top_y, shift[2], shift[3])):
            shapes.append((layer, left - enclose_x + dx, low - enclose_y + dy,
                           left + width + enclose_x + dx, low + height + enclose_y + dy))
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut_width + space_x)
                y = low + row * (cut_height + space_y)
                shapes.append((cut, x, y, x + cut_width, y + cut_height))

    if not shapes and not polygons:
        raise ReadError("via without shapes")
    corners = [(s[1], s[2]) for s in shapes] + [(s[3], s[4]) for s in shapes]
    corners += [point for _, points in polygons for point in points]
    metals = sorted(({s[0] for s in shapes} | {p[0] for p in polygons}) & set(order), key=order.get)
    if not metals:
        raise ReadError("via without a routing layer")
    return {"shapes": shapes, "polygons": polygons, "box": bounds(corners), "metals": (metals[0], metals[-1])}


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

DEF_SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
                "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
PLACEMENTS   = ("PLACED", "FIXED", "COVER")
NET_VALUES   = {"USE", "SOURCE", "NONDEFAULTRULE", "SHIELDNET", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT",
                "XTALK", "FREQUENCY"}
SUPPLY_VALUES = {"SHAPE", "MASK", "SOURCE", "USE", "PATTERN", "ESTCAP", "WEIGHT", "ORIGINAL", "VOLTAGE"}
PIN_VALUES   = {"NET", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE"}


def def_statements(path):
    """Statements of a DEF as (section, first line, words)."""
    section = None
    words = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if '"' in line or "#" in line:
                found = [w for w in re.findall(r'"[^"]*"|#.*|[^\s"]+', line) if w[0] != "#"]
            else:
                found = line.split()
                if line.count(";") != found.count(";"):
                    raise ReadError(f"{path} line {number}: a semicolon is joined to a word")
            if not found:
                continue
            if not words:
                start = number
                if found[0] == "END":
                    if found[1:] == ["DESIGN"]:
                        yield "END", number, ["DESIGN"]
                        return
                    if found[1:] != [section]:
                        raise ReadError(f"{path} line {number}: {line.strip()} outside its section")
                    yield "END", number, [section]
                    section = None
                    continue
                if section is None and found == ["PROPERTYDEFINITIONS"]:
                    section = found[0]
                    continue
            if ";" not in found:
                words.extend(found)
                continue
            if found[-1] == ";" and found.count(";") == 1:
                pieces = [found]
            else:
                pieces = [[]]
                for word in found:
                    pieces[-1].append(word)
                    if word == ";":
                        pieces.append([])
            for piece in pieces:
                words.extend(piece)
                if not words or words[-1] != ";":
                    continue
                if section is None and words[0] in DEF_SECTIONS:
                    section = words[0]
                    yield "BEGIN", start, words
                else:
                    yield section, start, words
                words = []
                start = number
    raise ReadError(f"{path} ends before END DESIGN")


def read_points(words, index):
    """Points ( x y ) from index on, with * for a repeated coordinate."""
    points = []
    x = y = None
    while words[index] == "(":
        x = x if words[index + 1] == "*" else int(words[index + 1])
        y = y if words[index + 2] == "*" else int(words[index + 2])
        if x is None or y is None or words[index + 3] != ")":
            raise ReadError("point not understood")
        points.append((2 * x, 2 * y))
        index += 4
    return points, index


def skip_property(words, index):
    while words[index] not in ("+", ";"):
        index += 1
    return index


class DefReader:
    """Reads a DEF and keeps every shape that reaches into the notch's bounds."""

    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        self.scale = None
        self.bound = NOWHERE
        self.near = []
        self.vias = {}
        self.rules = {}
        self.wire_rules = {}
        routing = [l for l in technology["order"] if technology["types"].get(l) == "ROUTING"]
        self.routing = {layer: index for index, layer in enumerate(routing)}
        self.design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set(),
                       "near": self.near, "notch": []}
        self.handlers = {"VIAS": self.via_definition, "NONDEFAULTRULES": self.rule_definition,
                         "COMPONENTS": self.component, "PINS": self.pin, "FILLS": self.fill,
                         "SPECIALNETS": self.special_net, "NETS": self.net}

    def read(self):
        counts = {}
        for section, number, words in def_statements(self.path):
            try:
                if section is None:
                    self.header(words)
                elif section == "BEGIN":
                    counts[words[0]] = [int(words[1]), 0]
                elif section == "END":
                    if words[0] in counts and counts[words[0]][0] != counts[words[0]][1]:
                        raise ReadError(f"{words[0]} announces {counts[words[0]][0]} statements "
                                        f"but holds {counts[words[0]][1]}")
                else:
                    if section in counts:
                        counts[section][1] += 1
                    if section in self.handlers:
                        if self.scale is None:
                            raise ReadError("UNITS must come before the sections")
                        self.handlers[section](words)
            except ReadError as error:
                raise ReadError(f"{self.path}, statement from line {number}: {error}") from None
            except (IndexError, ValueError, KeyError, TypeError) as error:
                raise ReadError(f"{self.path}, statement from line {number}: not understood "
                                f"({type(error).__name__} {error}): {' '.join(words)[:200]}") from None
        for key in ("name", "scale", "die"):
            if key not in self.design:
                raise ReadError(f"{self.path}: no {key}")
        return self.design

    # Header, units, outline and rows

    def header(self, words):
        key = words[0]
        if key == "DESIGN":
            self.design["name"] = words[1]
        elif key == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"]:
                raise ReadError("UNITS not understood")
            self.scale = int(words[3])
            self.design["scale"] = float(self.scale)
            grid = self.technology["grid"] * self.scale
            if grid.denominator != 1:
                raise ReadError(f"DEF units of 1/{self.scale} um do not resolve the manufacturing grid")
            self.design["grid"] = self.technology["grid"]
        elif key == "DIEAREA":
            if self.scale is None:
                raise ReadError("UNITS must come before DIEAREA")
            points, index = read_points(words, 1)
            if words[index] != ";" or len(points) < 2:
                raise ReadError("DIEAREA not understood")
            die = [(x // 2, y // 2) for x, y in points]
            if len(die) == 2:
                (x1, y1), (x2, y2) = die
                die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            self.design["die"] = [(x / self.scale, y / self.scale) for x, y in die]
            notch = [tuple(2 * v for v in box) for box in notch_boxes(die)]
            self.design["notch"] = notch
            if notch:
                self.bound = bounds([box[:2] for box in notch] + [box[2:] for box in notch])
            self.design["bound"] = self.bound
        elif key == "ROW":
            if words[6:11:2] != ["DO", "BY", "STEP"]:
                raise ReadError("row without DO, BY and STEP")
            x, y, count_x, step_x = float(words[3]), float(words[4]), float(words[7]), float(words[11])
            self.design["rows"].append((x / self.scale, y / self.scale, count_x * step_x / self.scale))

    # Shapes

    def shape(self, owner, kind, layer, box):
        bound = self.bound
        if box[2] > bound[0] and box[0] < bound[2] and box[3] > bound[1] and box[1] < bound[3]:
            self.near.append((owner, kind, layer, box))

    def polygon(self, owner, kind, layer, points):
        box = bounds(points)
        bound = self.bound
        if box[2] > bound[0] and box[0] < bound[2] and box[3] > bound[1] and box[1] < bound[3]:
            self.near.append((owner, kind, layer, points))

    def via(self, name):
        via = self.vias.get(name)
        if via is None:
            if name not in self.technology["vias"]:
                raise ReadError(f"via {name} is defined in neither the DEF nor the LEF")
            via = build_via(self.technology["vias"][name], 2 * self.scale, self.routing)
            self.vias[name] = via
        return via

    def place_via(self, owner, name, x, y, orient, pin=None):
        """Via at (x, y) in half units, and for a pin's via the pin's placement."""
        via = self.via(name)
        box = place_box(via["box"], orient, x, y)
        if pin:
            box = place_box(box, *pin)
        bound = self.bound
        if box[2] > bound[0] and box[0] < bound[2] and box[3] > bound[1] and box[1] < bound[3]:
            kind = f"via {name}"
            for layer, *shape in via["shapes"]:
                shape = place_box(shape, orient, x, y)
                self.shape(owner, kind, layer, place_box(shape, *pin) if pin else shape)
            for layer, points in via["polygons"]:
                points = place_points(points, orient, x, y)
                self.polygon(owner, kind, layer, place_points(points, *pin) if pin else points)
        return via

    def wire_rule(self, rule, layer):
        """Half width and default end extension of a regular wire, in half units."""
        key = (rule, layer)
        if key not in self.wire_rules:
            width = extension = None
            if rule is not None:
                if rule in self.rules:
                    width, extension = self.rules[rule].get(layer, (None, None))
                elif rule in self.technology["rules"]:
                    width, extension = self.technology["rules"][rule].get(layer, (None, None))
                    width = width and width * self.scale
                    extension = extension and extension * self.scale
                else:
                    raise ReadError(f"rule {rule} is defined in neither the DEF nor the LEF")
            if width is None:
                if layer not in self.technology["widths"] or layer not in self.routing:
                    raise ReadError(f"layer {layer} has no routing width in the LEF")
                width = self.technology["widths"][layer] * self.scale
                extension = self.technology["extensions"].get(layer)
                extension = extension and extension * self.scale
            if extension is None:
                extension = Fraction(width, 2)
            if Fraction(width).denominator != 1 or (2 * Fraction(extension)).denominator != 1:
                raise ReadError(f"width of layer {layer} is off the database grid")
            self.wire_rules[key] = (int(width), int(2 * extension))
        return self.wire_rules[key]

    # VIAS and NONDEFAULTRULES

    def via_definition(self, words):
        description = {"rects": [], "polygons": [], "rule": {}}
        index = 2
        while words[index] == "+":
            key = words[index + 1]
            index += 2
            if key in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                points, index = read_points(words, index)
                points = [(Fraction(x, 2), Fraction(y, 2)) for x, y in points]
                if key == "RECT" and len(points) == 2:
                    description["rects"].append((layer, *points[0], *points[1]))
                elif key == "POLYGON" and len(points) >= 3:
                    description["polygons"].append((layer, points))
                else:
                    raise ReadError(f"via {key} not understood")
            elif key in VIA_RULE_VALUES:
                description["rule"][key] = words[index:index + VIA_RULE_VALUES[key]]
                index += VIA_RULE_VALUES[key]
            else:
                raise ReadError(f"via attribute + {key} is not handled")
        if words[index:] != [";"]:
            raise ReadError("via definition not understood")
        self.vias[words[1]] = build_via(description, 2, self.routing)

    def rule_definition(self, words):
        layers = {}
        index = 2
        while words[index] == "+":
            key = words[index + 1]
            index += 2
            if key == "LAYER":
                layer = words[index]
                if words[index + 1] != "WIDTH":
                    raise ReadError("rule layer without WIDTH")
                width, extension = int(words[index + 2]), None
                index += 3
                while words[index] in ("DIAGWIDTH", "SPACING", "WIREEXT"):
                    if words[index] == "WIREEXT":
                        extension = int(words[index + 1])
                    index += 2
                layers[layer] = (width, extension)
            elif key == "HARDSPACING":
                pass
            elif key in ("VIA", "VIARULE"):
                index += 1
            elif key == "MINCUTS":
                index += 2
            elif key == "PROPERTY":
                index = skip_property(words, index)
            else:
                raise ReadError(f"rule attribute + {key} is not handled")
        if words[index:] != [";"]:
            raise ReadError("rule not understood")
        self.rules[words[1]] = layers

    # COMPONENTS, PINS and FILLS

    def component(self, words):
        name, master = words[1], words[2]
        index = 3
        while words[index] == "+":
            key = words[index + 1]
            if key in PLACEMENTS:
                if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                    raise ReadError("placement not understood")
                x, y = int(words[index + 3]), int(words[index + 4])
                self.design["components"][name] = (master, x / self.scale, y / self.scale, words[index + 6])
                index += 7
            elif key == "UNPLACED":
                index += 2
            elif key in ("SOURCE", "EEQMASTER", "WEIGHT", "REGION", "MASKSHIFT"):
                index += 3
            elif key == "HALO":
                index += 7 if words[index + 2] == "SOFT" else 6
            elif key == "ROUTEHALO":
                index += 5
            elif key == "PROPERTY":
                index = skip_property(words, index + 2)
            else:
                raise ReadError(f"component attribute + {key} is not handled")
        if words[index:] != [";"]:
            raise ReadError("component not understood")

    def pin(self, words):
        name = words[1]
        use = None
        ports = [{"shapes": [], "polygons": [], "vias": [], "place": None}]
        index = 2
        while words[index] == "+":
            key = words[index + 1]
            index += 2
            port = ports[-1]
            if key in PIN_VALUES:
                use = words[index] if key == "USE" else use
                index += 1
            elif key == "SPECIAL":
                pass
            elif key.startswith("ANTENNA"):
                index = skip_property(words, index)
            elif key == "PORT":
                if port["shapes"] or port["polygons"] or port["vias"] or port["place"]:
                    ports.append({"shapes": [], "polygons": [], "vias": [], "place": None})
            elif key in ("LAYER", "POLYGON"):
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                points, index = read_points(words, index)
                if key == "LAYER" and len(points) == 2:
                    port["shapes"].append((layer, *bounds(points)))
                elif key == "POLYGON" and len(points) >= 3:
                    port["polygons"].append((layer, points))
                else:
                    raise ReadError(f"pin {key} not understood")
            elif key == "VIA":
                via = words[index]
                index += 3 if words[index + 1] == "MASK" else 1
                points, index = read_points(words, index)
                if len(points) != 1:
                    raise ReadError("pin via not understood")
                port["vias"].append((via, *points[0]))
            elif key in PLACEMENTS:
                points, index = read_points(words, index)
                if len(points) != 1 or words[index] not in ORIENTATIONS:
                    raise ReadError("pin placement not understood")
                port["place"] = (words[index], *points[0])
                index += 1
            elif key == "UNPLACED":
                pass
            else:
                raise ReadError(f"pin attribute + {key} is not handled")
        if words[index:] != [";"]:
            raise ReadError("pin not understood")

        # Supply pins are the grid's top straps and are left out of the side checks
        placed = [port for port in ports if port["place"]]
        shaped = [port for port in ports if port["shapes"]]
        if use not in ("POWER", "GROUND") and placed and shaped:
            _, x, y = placed[0]["place"]
            self.design["pins"][name] = (shaped[0]["shapes"][0][0], x / 2 / self.scale, y / 2 / self.scale)

        owner = f"pin {name}"
        for port in placed:
            place = port["place"]
            for layer, *box in port["shapes"]:
                self.shape(owner, "a shape", layer, place_box(box, *place))
            for layer, points in port["polygons"]:
                self.polygon(owner, "a shape", layer, place_points(points, *place))
            for via, x, y in port["vias"]:
                self.place_via(owner, via, x, y, "N", place)

    def fill(self, words):
        index = 3
        while words[index] == "+":
            index += 2 if words[index + 1] == "OPC" else 3
        if words[1] == "LAYER":
            while words[index] in ("RECT", "POLYGON"):
                points, end = read_points(words, index + 1)
                if words[index] == "RECT" and len(points) == 2:
                    self.shape("fill", "a shape", words[2], bounds(points))
                elif words[index] == "POLYGON" and len(points) >= 3:
                    self.polygon("fill", "a shape", words[2], points)
                else:
                    raise ReadError("fill not understood")
                index = end
        elif words[1] == "VIA":
            points, index = read_points(words, index)
            for x, y in points:
                self.place_via("fill", words[2], x, y, "N")
        if words[index:] != [";"]:
            raise ReadError("fill not understood")

    # NETS and SPECIALNETS

    def route(self, words, index, owner, layer, rule, special_width):
        """One path of a wire, up to NEW, + or the end. A width in database
        units is the half width in half units."""
        if special_width is None:
            width, extension = self.wire_rule(rule, layer)
        else:
            width, extension = special_width, 0
        bound_x1, bound_y1, bound_x2, bound_y2 = self.bound
        near = self.near
        previous = None
        x = y = None
        while True:
            word = words[index]
            if word == "(":
                text = words[index + 1]
                if text != "*":
                    x = int(text)
                text = words[index + 2]
                if text != "*":
                    y = int(text)
                if words[index + 3] == ")":
                    end = extension
                    index += 4
                else:
                    end = 2 * int(words[index + 3])
                    if words[index + 4] != ")":
                        raise ReadError("route point not understood")
                    index += 5
                if x is None or y is None:
                    raise ReadError("route starts with *")
                if previous is not None:
                    before_x, before_y, start = previous
                    kind = "a wire"
                    if before_y == y and before_x != x:
                        if before_x > x:
                            box = (2 * x - end, 2 * y - width, 2 * before_x + start, 2 * y + width)
                        else:
                            box = (2 * before_x - start, 2 * y - width, 2 * x + end, 2 * y + width)
                    elif before_x == x and before_y != y:
                        if before_y > y:
                            box = (2 * x - width, 2 * y - end, 2 * x + width, 2 * before_y + start)
                        else:
                            box = (2 * x - width, 2 * before_y - start, 2 * x + width, 2 * y + end)
                    else:
                        # A repeated point or a diagonal step is held to its square
                        # bound, which can add a fault but never hide one.
                        reach = max(width, start, end)
                        box = (2 * min(x, before_x) - reach, 2 * min(y, before_y) - reach,
                               2 * max(x, before_x) + reach, 2 * max(y, before_y) + reach)
                        kind = "a wire" if before_x == x else "a diagonal wire"
                    if box[2] > bound_x1 and box[0] < bound_x2 and box[3] > bound_y1 and box[1] < bound_y2:
                        near.append((owner, kind, layer, box))
                previous = (x, y, end)
            elif word == "RECT":
                if x is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise ReadError("route RECT not understood")
                x1, y1, x2, y2 = (int(w) for w in words[index + 2:index + 6])
                self.shape(owner, "a patch", layer, (2 * (x + min(x1, x2)), 2 * (y + min(y1, y2)),
                                                     2 * (x + max(x1, x2)), 2 * (y + max(y1, y2))))
                index += 7
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                previous = None
                index += 1
            elif word == "NEW" or word == "+" or word == ";":
                return index
            else:
                if x is None:
                    raise ReadError(f"via {word} before any point")
                index += 1
                orient = "N"
                if words[index] in ORIENTATIONS:
                    orient = words[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0
                if special_width is not None and words[index] == "DO":
                    if words[index + 2] != "BY" or words[index + 4] != "STEP":
                        raise ReadError("via array not understood")
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    index += 7
                for row in range(rows):
                    for column in range(columns):
                        self.place_via(owner, word, 2 * (x + column * step_x), 2 * (y + row * step_y), orient)
                bottom, top = self.via(word)["metals"]
                if layer == bottom:
                    layer = top
                elif layer == top:
                    layer = bottom
                else:
                    raise ReadError(f"via {word} does not reach {layer}")
                if special_width is None:
                    self.design["wire_layers"].add(layer)
                    width, extension = self.wire_rule(rule, layer)
                previous = (x, y, extension)

    def connections(self, words):
        index = 2
        pairs = []
        while words[index] == "(":
            end = words.index(")", index)
            pairs.append((words[index + 1], words[index + 2]))
            index = end + 1
        return pairs, index

    def net(self, words):
        name = words[1]
        owner = f"net {name}"
        pairs, index = self.connections(words)
        self.design["nets"][name] = pairs
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
        while words[index] == "+":
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 2
                while True:
                    layer = words[index]
                    self.design["wire_layers"].add(layer)
                    index += 1
                    taper = rule
                    while words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                        if words[index] == "STYLE":
                            raise ReadError("wire styles are not handled")
                        taper = None if words[index] == "TAPER" else words[index + 1]
                        index += 1 if words[index] == "TAPER" else 2
                    index = self.route(words, index, owner, layer, taper, None)
                    if words[index] != "NEW":
                        break
                    index += 1
            elif key in NET_VALUES:
                index += 3
            elif key == "FIXEDBUMP":
                index += 2
            elif key == "PROPERTY":
                index = skip_property(words, index + 2)
            else:
                raise ReadError(f"net attribute + {key} is not handled")
        if words[index:] != [";"]:
            raise ReadError("net not understood")

    def special_net(self, words):
        owner = f"special net {words[1]}"
        _, index = self.connections(words)
        while words[index] == "+":
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 1 if key == "SHIELD" else 0
                while words[index] != "+":
                    layer, width = words[index], int(words[index + 1])
                    index += 2
                    while words[index] == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        if words[index + 1] == "STYLE":
                            raise ReadError("wire styles are not handled")
                        index += 3
                    index = self.route(words, index, owner, layer, None, width)
                    if words[index] != "NEW":
                        break
                    index += 1
            elif key in ("POLYGON", "RECT"):
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                points, index = read_points(words, index)
                if key == "RECT" and len(points) == 2:
                    self.shape(owner, "a shape", layer, bounds(points))
                elif key == "POLYGON" and len(points) >= 3:
                    self.polygon(owner, "a shape", layer, points)
                else:
                    raise ReadError(f"special {key} not understood")
            elif key == "VIA":
                via = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                orient = "N"
                if words[index] in ORIENTATIONS:
                    orient = words[index]
                    index += 1
                points, index = read_points(words, index)
                for x, y in points:
                    self.place_via(owner, via, x, y, orient)
            elif key in SUPPLY_VALUES:
                index += 1
            elif key == "FIXEDBUMP":
                pass
            elif key == "WIDTH":
                index += 2
            elif key == "PROPERTY":
                index = skip_property(words, index)
            else:
                raise ReadError(f"special net attribute + {key} is not handled")
        if words[index:] != [";"]:
            raise ReadError("special net not understood")


def read_def(path, technology):
    return DefReader(path, technology).read()


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_layers(design, settings, level):
    top = TOP_LAYER[level]
    check(settings.get("MAX_ROUTING_LAYER") == top,
          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {top}")
    allowed = LAYERS[:LAYERS.index(top) + 1]
    high = {layer for layer in design["wire_layers"] if layer not in allowed}
    check(not high, f"signal wires on {sorted(high)}, above {top}")
    high = {layer for layer, _, _ in design["pins"].values() if layer not in allowed}
    check(not high, f"pins on {sorted(high)}, above {top}")
    for hook in ("POST_FLOORPLAN_TCL", "POST_GLOBAL_PLACE_TCL"):
        check("scan_" in settings.get(hook, ""), f"{hook} does not run the scan scripts")


def check_pin_side(design, patterns, side, layers, span=None):
    box = side[1]
    for name, (layer, x, y) in design["pins"].items():
        if not any(re.fullmatch(p, name.replace("\\", "")) for p in patterns):
            continue
        check(layer in layers, f"pin {name} on {layer}, not {'/'.join(layers)}")
        if side[0] in ("left", "right"):
            on_edge = abs(x - box) <= EDGE_SLACK + 0.5 and span[0] <= y <= span[1]
        else:
            on_edge = abs(y - box) <= EDGE_SLACK + 0.5 and span[0] <= x <= span[1]
        check(on_edge, f"pin {name} at ({x:.2f}, {y:.2f}) is not on its {side[0]} edge")


def scan_chains(design):
    """Chains from each scan_in port, through repeaters, to a scan_out port."""
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    masters = {name: c[0] for name, c in design["components"].items()}

    def next_hop(net):
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in design["nets"].get(current, []):
                if component == "PIN" and pin.replace("\\", "").startswith("scan_out"):
                    return ("port", pin)
                master = masters.get(component, "")
                if pin == "SI" and master.startswith("SDF"):
                    return ("flop", component)
                if REPEATERS.match(master) and pin == "A":
                    output = pin_net.get((component, "Y"))
                    if output:
                        pending.append(output)
        return (None, None)

    chains = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            match = re.fullmatch(r"scan_in\\?\[(\d+)\\?\]", pin) if component == "PIN" else None
            if not match:
                continue
            length = 0
            kind, item = next_hop(net)
            visited = set()
            while kind == "flop" and item not in visited:
                visited.add(item)
                length += 1
                kind, item = next_hop(pin_net.get((item, "QN"), ""))
            if length:
                end = re.search(r"(\d+)", item or "")
                chains[int(match.group(1))] = (length, int(end.group(1)) if kind == "port" else None)
    return chains


def check_scan(design, level):
    chains = scan_chains(design)
    if level == "fpa_tile":
        expected = list(range(TILE_CHAINS))
    else:
        tiles = sum(1 for c in design["components"].values() if c[0] == "fpa_tile")
        expected = list(range(4 * tiles, 4 * tiles + TOP_OWN_CHAINS))
    for bit in expected:
        if not check(bit in chains, f"no scan chain from scan_in[{bit}]"):
            continue
        length, end = chains[bit]
        check(length <= MAX_CHAIN, f"chain {bit} holds {length} flops, over {MAX_CHAIN}")
        check(end == bit, f"chain {bit} ends at scan_out[{end}]")
    extra = sorted(set(chains) - set(expected))
    check(not extra, f"chains on scan ports {extra} that belong to no chain of this level")
    return chains


def check_tile(design, sizes, stage):
    x1, y1, x2, y2 = outline(design["die"])
    core = sum(row[2] * 0.27 for row in design["rows"])
    cells = 0.0
    for master, *_ in design["components"].values():
        if not UNCOUNTED.match(master):
            width, height = sizes.get(master, (0.0, 0.0))
            cells += width * height
    utilization = 100.0 * cells / core
    target = UTILIZATION if stage == "final" else UTILIZATION / GROWTH
    check(abs(utilization - target) <= UTIL_TOLERANCE,
          f"utilization {utilization:.1f}% against {target:.1f}% +- {UTIL_TOLERANCE}")
    print(f"utilization {utilization:.1f}% (target at this stage {target:.1f}%)")

    check_pin_side(design, [r"bc_.*", r"tile_id.*", r"clk", r"scan_.*"], ("top", y2), ["M5"], (x1, x2))
    check_pin_side(design, [r"chain_in_.*"], ("left", x1), ["M4"], (y1, y2))
    check_pin_side(design, [r"chain_out_.*"], ("right", x2), ["M4"], (y1, y2))


def microns(value, scale):
    """Half units as microns, exactly."""
    amount = Fraction(value, 2 * int(scale))
    return format((Decimal(amount.numerator) / Decimal(amount.denominator)).normalize(), "f")


def check_notch(design, sizes):
    """Metal, cuts and cells with area inside the notch."""
    scale = design["scale"]
    notch = design["notch"]
    bound = design["bound"]
    found = {}

    def note(owner, what, overlap):
        if (owner, what) not in found:
            found[(owner, what)] = [overlap, 0]
        found[(owner, what)][1] += 1

    # Cells
    footprints = {}
    unknown = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in footprints:
            width, height = sizes.get(master, (None, None))
            if width is None:
                unknown[master] = unknown.get(master, 0) + 1
                continue
            footprints[master] = (round(2 * width * scale), round(2 * height * scale))
            check(abs(footprints[master][0] - 2 * width * scale) < 1e-6
                  and abs(footprints[master][1] - 2 * height * scale) < 1e-6,
                  f"size of {master} is off the database grid")
        width, height = footprints[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, low = 2 * round(x * scale), 2 * round(y * scale)
        box = (left, low, left + width, low + height)
        if overlaps(box, bound):
            for part in notch:
                if overlaps(box, part):
                    note(f"component {name} ({master})", "its footprint",
                         (max(box[0], part[0]), max(box[1], part[1]), min(box[2], part[2]), min(box[3], part[3])))
    for master, count in sorted(unknown.items()):
        check(False, f"{count} components of {master} have no size in the LEFs, so the notch cannot be checked")

    # Pins, wires, vias and fills
    for owner, kind, layer, shape in design["near"]:
        for part in notch:
            if isinstance(shape, tuple):
                if overlaps(shape, part):
                    note(owner, f"{kind} on {layer}", (max(shape[0], part[0]), max(shape[1], part[1]),
                                                       min(shape[2], part[2]), min(shape[3], part[3])))
            else:
                inside = clip_polygon(shape, part)
                if inside and polygon_area(inside) > 0:
                    note(owner, f"{kind} on {layer}", bounds(inside))

    for (owner, what), (overlap, count) in found.items():
        where = f"({microns(overlap[0], scale)}, {microns(overlap[1], scale)}) to " \
                f"({microns(overlap[2], scale)}, {microns(overlap[3], scale)})"
        more = f", and {count - 1} more" if count > 1 else ""
        check(False, f"{owner} has {what} in the notch at {where} um{more}")
    grid = format(Decimal(design["grid"].numerator) / Decimal(design["grid"].denominator), "f")
    for part in notch:
        print(f"notch ({microns(part[0], scale)}, {microns(part[1], scale)}) to "
              f"({microns(part[2], scale)}, {microns(part[3], scale)}) um, grid {grid} um: "
              f"{len(design['near'])} shapes reach its bounds")


def check_top(design, sizes):
    x1, y1, x2, y2 = outline(design["die"])
    width, height = x2 - x1, y2 - y1
    half_x, half_y = x1 + width / 2, y1 + height / 2
    expected = {(x1, y1), (x2, y1), (x2, half_y), (half_x, half_y), (half_x, y2), (x1, y2)}
    rounded = {(round(x, 3), round(y, 3)) for x, y in design["die"]}
    check(rounded == {(round(x, 3), round(y, 3)) for x, y in expected},
          f"die is not the L with the upper-right quarter cut away: {design['die']}")
    check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
          f"bounding rectangle {width:.2f} x {height:.2f} is {width / height:.3f}:1, not {ASPECT}:1")
    print(f"outline {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")

    # Notch
    if check(design["notch"], "die outline leaves no notch"):
        check_notch(design, sizes)

    # Tiles
    tiles = {n: c for n, c in design["components"].items() if c[0] == "fpa_tile"}
    boxes = {n: footprint(c, sizes) for n, c in tiles.items()}
    widest = 0.0
    for name, box in boxes.items():
        right = [b[0] - box[2] for n, b in boxes.items() if n != name and b[0] >= box[2] - 0.01
                 and b[1] < box[3] and box[1] < b[3]]
        above = [b[1] - box[3] for n, b in boxes.items() if n != name and b[1] >= box[3] - 0.01
                 and b[0] < box[2] and box[0] < b[2]]
        for gap in (min(right, default=None), min(above, default=None)):
            if gap is not None:
                widest = max(widest, gap)
                check(gap <= MAX_CHANNEL, f"channel of {gap:.2f} um beside tile {name}")
        if above:
            facing = "N"
        else:
            below = [n for n, b in boxes.items() if n != name and b[3] <= box[1] + 0.01
                     and b[0] < box[2] and box[0] < b[2]]
            facing = "S" if below else None
        if facing:
            check(tiles[name][3] == facing,
                  f"tile {name} is {tiles[name][3]}, so its broadcast edge does not face its row channel")
    print(f"{len(tiles)} tiles, widest channel {widest:.2f} um")

    # SRAMs
    banks = {n: c for n, c in design["components"].items() if c[0] == "fakeram7_256x256"}
    for name, component in banks.items():
        box = footprint(component, sizes)
        partner = [n for n, c in banks.items() if n != name and abs(c[2] - component[2]) < 0.01
                   and 14.0 <= min(abs(footprint(c, sizes)[0] - box[2]), abs(box[0] - footprint(c, sizes)[2])) <= 16.0]
        if not check(len(partner) == 1, f"bank macro {name} has no partner across a 15 um channel"):
            continue
        left = footprint(banks[partner[0]], sizes)[0] > box[0]
        check(component[3] == ("FN" if left else "N"),
              f"bank macro {name} is {component[3]}, so its pins do not face the channel")
    for name, component in design["components"].items():
        if component[0] == "fakeram_256x64":
            check(component[3] == "N", f"list macro {name} is {component[3]}, not N")

    # Pins
    check_pin_side(design, [r"wr_.*"], ("right", half_x), ["M6"], (half_y, y2))
    check_pin_side(design, [r"res_.*"], ("top", half_y), ["M7"], (half_x, x2))
    check_pin_side(design, [r"clk", r"rst_n", r"ring_.*", r"scan_.*"], ("bottom", y1), LAYERS, (x1, x2))
    if "clk" in design["pins"]:
        clock_x = design["pins"]["clk"][1]
        check(half_x - 20.0 <= clock_x <= half_x, f"clk at x = {clock_x:.2f} is not below the inner corner")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of a placed layout")
    parser.add_argument("def_file")
    parser.add_argument("--config", help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the cells and macros")
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [platform / "fakeram7_256x256.lef", platform / "fakeram_256x64.lef"] + args.lef
    try:
        sizes = lef_sizes(lefs)
        technology = read_technology(platform / TECHNOLOGY_LEF)
        design = read_def(args.def_file, technology)
    except (OSError, ReadError) as error:
        print(f"FAIL cannot read the layout: {error}")
        print(f"{Path(args.def_file).name}: FAIL (unreadable)")
        sys.exit(1)

    level = design["name"]
    if level not in TOP_LAYER:
        sys.exit(f"check_floorplan: unknown design {level}")
    config = args.config or Path(__file__).resolve().parent.parent / "flow" / level / "config.mk"
    check_layers(design, read_config(config), level)
    if level == "fpa_tile":
        check_tile(design, sizes, args.stage)
    else:
        check_top(design, sizes)
    chains = check_scan(design, level)
    print(f"scan chains: " + ", ".join(f"{bit}: {length}" for bit, (length, _) in sorted(chains.items())))

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{level}: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

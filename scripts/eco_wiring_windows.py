#!/usr/bin/env python3
"""DRC windows of a metal-only ECO, found from the wiring that differs between two routed DEFs."""

import argparse
import bisect
import collections
import linecache
import math
import os
import re
import sys

from drc_windows import DrawError, read_draw

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
VALUE_KEYS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY", "SHIELDNET",
              "NONDEFAULTRULE", "VOLTAGE"}
SECTION = re.compile(r"\s*(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS)\s+(\d+)\s*;\s*$")
DIE_LINE = re.compile(r"^die ([\d.]+) x ([\d.]+) um: (\d+) x (\d+) = (\d+) windows")
WINDOW_LINE = re.compile(r"^window \((\d+), (\d+)\): (.+)$")


class DefError(Exception):
    pass


class ParseError(Exception):
    def __init__(self, index, text):
        super().__init__(text)
        self.index = index


# technology

class Tech:
    """Routing layers with their default widths, and via shapes, in DEF units."""

    def __init__(self, routing, vias, dbu):
        self.widths = {name: round(width * dbu) for name, width in routing.items()}
        self.order = list(routing)
        self.vias = {}
        for name, rects in vias.items():
            self.add_via(name, [(layer, *(round(value * dbu) for value in box)) for layer, box in rects])
        self.rules = {}

    def add_via(self, name, rects):
        metals = sorted({layer for layer, *_ in rects if layer in self.widths}, key=self.order.index)
        self.vias[name] = (tuple(rects), tuple(metals))

    def width(self, layer, rule, taper):
        """Width and default end extension of a regular wire."""
        if not taper and rule is not None:
            if rule not in self.rules:
                raise KeyError(f"nondefault rule {rule} is not defined")
            if layer in self.rules[rule]:
                return self.rules[rule][layer]
        if layer not in self.widths:
            raise KeyError(f"{layer} is not a routing layer of the LEF")
        return self.widths[layer], self.widths[layer] / 2


def read_lef(paths):
    """Routing layer widths and fixed via rectangles, in microns, from LEF files."""
    routing, widths, vias = [], {}, {}
    for path in paths:
        block, name, layer, in_quote = None, None, None, False
        with open(path) as handle:
            for line in handle:
                # skip quoted property text, which holds rules of its own
                if not in_quote:
                    line = line.split("#")[0]
                quotes = line.count('"')
                if in_quote or quotes:
                    in_quote ^= quotes % 2 == 1
                    continue
                words = line.split()
                if not words:
                    continue
                if block is None:
                    if words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) >= 2 \
                            and ";" not in words:
                        block, name, layer = words[0], words[1], None
                        if block == "VIA":
                            vias[name] = []
                    elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                        block = name = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [name]:
                    block = None
                elif block == "LAYER":
                    if words[:2] == ["TYPE", "ROUTING"] and name not in routing:
                        routing.append(name)
                    elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                        widths.setdefault(name, float(words[1]))
                elif block == "VIA" and vias[name] is not None:
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and layer is not None:
                        vias[name].append((layer, tuple(float(v) for v in words[1:5])))
                    elif words[0] in ("VIARULE", "POLYGON"):
                        vias[name] = None
    missing = [name for name in routing if name not in widths]
    if not routing or missing:
        raise DefError(f"{', '.join(paths)}: no routing layers, or no WIDTH for {' '.join(missing)}")
    return {name: widths[name] for name in routing}, {name: rects for name, rects in vias.items() if rects}


# DEF reading

def statements(lines, path, section):
    """Each ';'-ended statement of a section as (line numbers, tokens), up to the section's END."""
    tokens, marks = [], []
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not tokens and words[0] == "END":
            if words[1:2] != [section]:
                raise DefError(f"{path}:{number}: expected END {section}: '{line.strip()[:100]}'")
            return
        while ";" in words:
            end = words.index(";") + 1
            tokens.extend(words[:end])
            marks.append((len(tokens), number))
            yield marks, tokens
            tokens, marks, words = [], [], words[end:]
        if words:
            tokens.extend(words)
            marks.append((len(tokens), number))
    raise DefError(f"{path}: no END {section}")


def line_of(marks, index):
    if index is None:
        return marks[0][1]
    ends = [end for end, _ in marks]
    return marks[min(bisect.bisect_right(ends, index), len(marks) - 1)][1]


def point(tokens, i, x, y):
    """A routing point at tokens[i] == '(': returns x, y, extension (-1 if none) and the next index."""
    px, py = tokens[i + 1], tokens[i + 2]
    if tokens[i + 3] == ")":
        ext, i = -1, i + 4
    elif tokens[i + 4] == ")":
        ext, i = int(tokens[i + 3]), i + 5
    else:
        raise ParseError(i, "unparsed routing point")
    x = x if px == "*" else int(px)
    y = y if py == "*" else int(py)
    if x is None or y is None:
        raise ParseError(i, "wire path starts with '*'")
    return x, y, ext, i


def segment(layer, width, half, x0, y0, e0, x1, y1, e1):
    e0 = half if e0 < 0 else e0
    e1 = half if e1 < 0 else e1
    if (x1, y1) < (x0, y0):
        x0, y0, e0, x1, y1, e1 = x1, y1, e1, x0, y0, e0
    return ("W", layer, width, x0, y0, e0, x1, y1, e1)


def regular_wiring(tokens, i, rule, tech, elements):
    """One wiring statement of a regular net, from its layer name to the '+' or ';' after it."""
    while True:
        layer = tokens[i]
        i += 1
        path_rule = rule
        taper = tokens[i] == "TAPER"
        if taper:
            i += 1
        elif tokens[i] == "TAPERRULE":
            path_rule, i = tokens[i + 1], i + 2
        if tokens[i] == "STYLE":
            raise ParseError(i, "STYLE wiring is not read")
        try:
            width, half = tech.width(layer, path_rule, taper)
        except KeyError as error:
            raise ParseError(i - 1, error.args[0])
        x = y = None
        ext = -1
        while True:
            token = tokens[i]
            if token == "(":
                nx, ny, next_ext, i = point(tokens, i, x, y)
                if x is not None:
                    elements.append(segment(layer, width, half, x, y, ext, nx, ny, next_ext))
                x, y, ext = nx, ny, next_ext
            elif token == "NEW":
                i += 1
                break
            elif token == "+" or token == ";":
                return i
            elif token == "MASK":
                i += 2
            elif token == "RECT":
                if x is None or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    raise ParseError(i, "unparsed RECT")
                dx0, dy0, dx1, dy1 = (int(v) for v in tokens[i + 2:i + 6])
                elements.append(("R", layer, x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1),
                                 y + max(dy0, dy1)))
                i += 7
            elif token == "VIRTUAL":
                if tokens[i + 1] != "(" or tokens[i + 4] != ")":
                    raise ParseError(i, "unparsed VIRTUAL point")
                x, y, ext, i = point(tokens, i + 1, x, y)
            else:
                via = tech.vias.get(token)
                if via is None:
                    raise ParseError(i, f"unparsed '{token}' (not a point, keyword or known via)")
                if x is None:
                    raise ParseError(i, f"via {token} before any point")
                i += 1
                orient = "N"
                if tokens[i] in ORIENTS:
                    orient, i = tokens[i], i + 1
                elements.append(("V", token, x, y, orient, 1, 1, 0, 0))
                metals = via[1]
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if layer == metals[0] else metals[0]
                    try:
                        width, half = tech.width(layer, path_rule, taper)
                    except KeyError as error:
                        raise ParseError(i - 1, error.args[0])
                ext = -1


def special_wiring(tokens, i, tech, elements):
    """One wiring statement of a special net, from its layer name to the '+' or ';' after it.

    Special wires end flush with their points unless a point gives an extension."""
    while True:
        layer, width = tokens[i], int(tokens[i + 1])
        i += 2
        x = y = None
        ext = -1
        while True:
            token = tokens[i]
            if token == "(":
                nx, ny, next_ext, i = point(tokens, i, x, y)
                if x is not None:
                    elements.append(segment(layer, width, 0, x, y, ext, nx, ny, next_ext))
                x, y, ext = nx, ny, next_ext
            elif token == "NEW":
                i += 1
                break
            elif token == "+":
                key = tokens[i + 1]
                if key == "SHAPE" or key == "MASK":
                    i += 3
                elif key == "STYLE":
                    raise ParseError(i + 1, "STYLE wiring is not read")
                else:
                    return i
            elif token == ";":
                return i
            elif token == "MASK":
                i += 2
            else:
                if token not in tech.vias:
                    raise ParseError(i, f"unparsed '{token}' (not a point, keyword or known via)")
                if x is None:
                    raise ParseError(i, f"via {token} before any point")
                i += 1
                orient = "N"
                if tokens[i] in ORIENTS:
                    orient, i = tokens[i], i + 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if tokens[i] == "DO":
                    if tokens[i + 2] != "BY" or tokens[i + 4] != "STEP":
                        raise ParseError(i, "unparsed via array")
                    columns, rows, step_x, step_y = (int(tokens[k]) for k in (i + 1, i + 3, i + 5, i + 6))
                    i += 7
                elements.append(("V", token, x, y, orient, columns, rows, step_x, step_y))


def read_points(tokens, i):
    """Points ( x y ) from tokens[i] up to the next '+' or ';'."""
    points = []
    while tokens[i] not in ("+", ";"):
        if tokens[i] == "MASK":
            i += 2
            continue
        if tokens[i] != "(" or tokens[i + 3] != ")":
            raise ParseError(i, "unparsed point")
        points.append((int(tokens[i + 1]), int(tokens[i + 2])))
        i += 4
    return points, i


def parse_net(tokens, special, tech):
    """Connections and wiring elements of one NETS or SPECIALNETS statement.

    A wire segment is (W, layer, width, x0, y0, ext0, x1, y1, ext1) with its ends in order, a via
    (V, name, x, y, orient, columns, rows, step x, step y), a patch or shape (R, layer, x0, y0, x1, y1)."""
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise ParseError(0, "not a net statement")
    connections, elements = [], []
    rule = None
    if "NONDEFAULTRULE" in tokens:
        k = tokens.index("NONDEFAULTRULE")
        rule = tokens[k + 1] if tokens[k - 1] == "+" else None
    i = 2
    try:
        while True:
            token = tokens[i]
            if token == "(":
                end = tokens.index(")", i)
                connections.append(" ".join(tokens[i + 1:end]))
                i = end + 1
            elif token == ";":
                break
            elif token != "+":
                raise ParseError(i, f"unparsed '{token}'")
            else:
                key = tokens[i + 1]
                if key in ROUTE_KEYS:
                    if special:
                        i = special_wiring(tokens, i + 2, tech, elements)
                    else:
                        i = regular_wiring(tokens, i + 2, rule, tech, elements)
                elif key in VALUE_KEYS:
                    i += 3
                elif key == "FIXEDBUMP":
                    i += 2
                elif key == "PROPERTY":
                    i += 2
                    while tokens[i] not in ("+", ";"):
                        i += 1
                elif special and key == "RECT":
                    layer = tokens[i + 2]
                    points, i = read_points(tokens, i + 3)
                    if len(points) != 2:
                        raise ParseError(i, "RECT without two points")
                    (x0, y0), (x1, y1) = points
                    elements.append(("R", layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif special and key == "POLYGON":
                    # the polygon's bounding box, which can only add windows
                    layer = tokens[i + 2]
                    points, i = read_points(tokens, i + 3)
                    xs, ys = [p[0] for p in points], [p[1] for p in points]
                    elements.append(("R", layer, min(xs), min(ys), max(xs), max(ys)))
                elif special and key == "VIA":
                    name = tokens[i + 2]
                    if name not in tech.vias:
                        raise ParseError(i + 2, f"unknown via {name}")
                    i += 3
                    orient = "N"
                    if tokens[i] in ORIENTS:
                        orient, i = tokens[i], i + 1
                    points, i = read_points(tokens, i)
                    elements.extend(("V", name, x, y, orient, 1, 1, 0, 0) for x, y in points)
                else:
                    raise ParseError(i + 1, f"unparsed '+ {key}'")
    except (IndexError, ValueError):
        raise ParseError(None, "incomplete or malformed statement")
    return tuple(sorted(connections)), elements


def parse_via(tokens, tech):
    """A via of the VIAS section: its rectangles by layer."""
    name = tokens[1]
    rects = []
    keys = {}
    i = 2
    while tokens[i] != ";":
        if tokens[i] != "+":
            raise ParseError(i, f"unparsed '{tokens[i]}'")
        key = tokens[i + 1]
        if key in ("RECT", "POLYGON"):
            layer = tokens[i + 2]
            i += 3
            if tokens[i] == "+" and tokens[i + 1] == "MASK":
                i += 3
            points, i = read_points(tokens, i)
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
            continue
        end = i + 2
        while tokens[end] not in ("+", ";"):
            end += 1
        keys[key] = tokens[i + 2:end]
        i = end
    if "VIARULE" in keys:
        cut_w, cut_h = (int(v) for v in keys["CUTSIZE"])
        bottom, cut, top = keys["LAYERS"]
        space_x, space_y = (int(v) for v in keys["CUTSPACING"])
        bx, by, tx, ty = (int(v) for v in keys["ENCLOSURE"])
        rows, columns = (int(v) for v in keys.get("ROWCOL", ["1", "1"]))
        ox, oy = (int(v) for v in keys.get("ORIGIN", ["0", "0"]))
        obx, oby, otx, oty = (int(v) for v in keys.get("OFFSET", ["0", "0", "0", "0"]))
        width = columns * cut_w + (columns - 1) * space_x
        height = rows * cut_h + (rows - 1) * space_y
        rects += [(bottom, ox + obx - width / 2 - bx, oy + oby - height / 2 - by,
                   ox + obx + width / 2 + bx, oy + oby + height / 2 + by),
                  (cut, ox - width / 2, oy - height / 2, ox + width / 2, oy + height / 2),
                  (top, ox + otx - width / 2 - tx, oy + oty - height / 2 - ty,
                   ox + otx + width / 2 + tx, oy + oty + height / 2 + ty)]
    elif keys:
        raise ParseError(2, f"unparsed via keys {' '.join(keys)}")
    if not rects:
        raise ParseError(1, f"via {name} has no shapes")
    return name, rects


def parse_rule(tokens):
    """A nondefault rule: width and default end extension by layer."""
    layers = {}
    for k, token in enumerate(tokens):
        if token == "LAYER" and tokens[k - 1] == "+":
            width = int(tokens[tokens.index("WIDTH", k) + 1])
            ext = width / 2
            end = k + 2
            while tokens[end] not in ("+", ";"):
                if tokens[end] == "WIREEXT":
                    ext = int(tokens[end + 1])
                end += 1
            layers[tokens[k + 1]] = (width, ext)
    return tokens[1], layers


class Design:
    """What the comparison needs of one routed DEF."""

    def __init__(self, path):
        self.path = path
        self.dbu = self.die = None
        self.components, self.pins = {}, {}
        self.nets, self.special = {}, {}
        self.vias = {}
        self.tech = None


def read_def(path, lef, keep_nets=None):
    """Stream a DEF: header, vias, rules, components and pins as text, and each net's text after checking
    that it parses. With keep_nets (net name: text), a net whose text equals the other DEF's is not parsed again."""
    design = Design(path)
    sections = {}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            if line.startswith("UNITS"):
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)\s*;", line)
                if not match:
                    raise DefError(f"{path}:{number}: unparsed UNITS")
                design.dbu = int(match.group(1))
                design.tech = Tech(*lef, design.dbu)
                continue
            if line.startswith("DIEAREA"):
                match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
                if not match:
                    raise DefError(f"{path}:{number}: DIEAREA is not one rectangle")
                design.die = tuple(int(v) for v in match.groups())
                continue
            match = SECTION.match(line)
            if not match:
                continue
            name, declared = match.group(1), int(match.group(2))
            if design.tech is None:
                raise DefError(f"{path}:{number}: {name} before UNITS")
            if name in sections:
                raise DefError(f"{path}:{number}: a second {name} section")
            sections[name] = declared
            read = read_section(design, name, statements(lines, path, name), keep_nets)
            if read != declared:
                raise DefError(f"{path}: {name} declares {declared}, {read} read")
    if design.dbu is None or design.die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    if "NETS" not in sections:
        raise DefError(f"{path}: no NETS section")
    return design


def read_section(design, name, items, keep_nets):
    tech, path = design.tech, design.path
    count = 0
    for marks, tokens in items:
        count += 1
        if len(tokens) < 3 or tokens[0] != "-":
            raise DefError(f"{path}:{marks[0][1]}: unparsed {name} line: "
                           f"'{linecache.getline(path, marks[0][1]).strip()[:100]}'")
        try:
            if name == "VIAS":
                via, rects = parse_via(tokens, tech)
                tech.add_via(via, rects)
                design.vias[via] = " ".join(tokens)
            elif name == "NONDEFAULTRULES":
                rule, layers = parse_rule(tokens)
                tech.rules[rule] = layers
            elif name in ("COMPONENTS", "PINS"):
                (design.components if name == "COMPONENTS" else design.pins)[tokens[1]] = " ".join(tokens)
            else:
                special = name == "SPECIALNETS"
                text = " ".join(tokens)
                if special or keep_nets is None or keep_nets.get(tokens[1]) != text:
                    parse_net(tokens, special, tech)
                (design.special if special else design.nets)[tokens[1]] = text
        except ParseError as error:
            number = line_of(marks, error.index)
            raise DefError(f"{path}:{number}: unparsed {name} line ({error}): "
                           f"'{linecache.getline(path, number).strip()[:100]}'")
        except (IndexError, ValueError, KeyError) as error:
            number = marks[0][1]
            raise DefError(f"{path}:{number}: unparsed {name} statement ({error}): "
                           f"'{linecache.getline(path, number).strip()[:100]}'")
    return count


# geometry

TRANSFORMS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
              "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0)}


def element_boxes(element, tech):
    kind = element[0]
    if kind == "W":
        _, _, width, x0, y0, e0, x1, y1, e1 = element
        half = width / 2
        if not width:
            return []
        if y0 == y1 and x0 != x1:
            return [(x0 - e0, y0 - half, x1 + e1, y1 + half)]
        if x0 == x1 and y0 != y1:
            return [(x0 - half, y0 - e0, x1 + half, y1 + e1)]
        grow = max(half, e0, e1)
        return [(min(x0, x1) - grow, min(y0, y1) - grow, max(x0, x1) + grow, max(y0, y1) + grow)]
    if kind == "R":
        x0, y0, x1, y1 = element[2:]
        return [element[2:]] if x1 > x0 and y1 > y0 else []
    _, name, x, y, orient, columns, rows, step_x, step_y = element
    a, b, c, d = TRANSFORMS[orient]
    boxes = []
    for _, rx0, ry0, rx1, ry1 in tech.vias[name][0]:
        xs = [a * px + b * py for px, py in ((rx0, ry0), (rx1, ry1))]
        ys = [c * px + d * py for px, py in ((rx0, ry0), (rx1, ry1))]
        for column in range(columns):
            for row in range(rows):
                ox, oy = x + column * step_x, y + row * step_y
                boxes.append((ox + min(xs), oy + min(ys), ox + max(xs), oy + max(ys)))
    return boxes


class Grid:
    """The sign-off DRC window grid over a die whose lower-left corner is at the origin."""

    def __init__(self, design, window_um):
        x0, y0, x1, y1 = design.die
        if (x0, y0) != (0, 0):
            raise DefError(f"{design.path}: the die starts at ({x0}, {y0}); the DRC windows are placed from (0, 0)")
        self.dbu = design.dbu
        self.width, self.height = x1, y1
        width_um, height_um = x1 / design.dbu, y1 / design.dbu
        self.columns, self.rows = math.ceil(width_um / window_um), math.ceil(height_um / window_um)
        self.places = max(0, math.ceil(math.log10(design.dbu)))
        self.title = (f"die {width_um:.{self.places}f} x {height_um:.{self.places}f} um: "
                      f"{self.columns} x {self.rows} = {self.columns * self.rows} windows of "
                      f"{width_um / self.columns:.3f} x {height_um / self.rows:.3f} um")

    def windows(self, box):
        """Windows that a box overlaps by some area; a box that only abuts a window edge stays out of it.

        Coordinates are scaled by the window count before dividing by the die size, so that a shape
        ending on a window edge lands exactly on it rather than a rounding error to either side."""
        x0, y0, x1, y1 = box
        W, H, C, R = self.width, self.height, self.columns, self.rows
        first_column = max(0, math.floor(x0 * C / W))
        last_column = min(C - 1, math.ceil(x1 * C / W) - 1)
        first_row = max(0, math.floor(y0 * R / H))
        last_row = min(R - 1, math.ceil(y1 * R / H) - 1)
        return {(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)}


def wire_lengths(elements):
    lengths = {}
    for _, layer, _, x0, y0, _, x1, y1, _ in (element for element in elements if element[0] == "W"):
        lengths[layer] = lengths.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
    return lengths


def length_text(lengths, order, dbu):
    if not lengths:
        return "none"
    layers = sorted(lengths, key=lambda layer: (order.index(layer) if layer in order else len(order), layer))
    return " ".join(f"{layer} {lengths[layer] / dbu:.3f}" for layer in layers) + " um"


def map_lines(grid, marks):
    return ["  " + "".join(marks.get((column, row), ".") for column in range(grid.columns))
            for row in reversed(range(grid.rows))]


# changed

def changed(args):
    lef = read_lef(args.lef)
    start = read_def(args.start, lef)
    final = read_def(args.final, lef, keep_nets=start.nets)
    if (start.dbu, start.die) != (final.dbu, final.die):
        raise DefError(f"{args.start} and {args.final} have different units or dies")
    grid = Grid(final, args.window_um)

    # not a wiring change
    problems = []
    for kind, old, new in (("component", start.components, final.components), ("pin", start.pins, final.pins)):
        differ = sorted(name for name in old.keys() | new.keys() if old.get(name) != new.get(name))
        if differ:
            problems.append(f"{len(differ)} {kind}s differ (first {' '.join(differ[:5])}); a metal-only ECO "
                            f"keeps every cell and pin, and only the wiring's windows are found here")
    redefined = sorted(name for name in start.vias.keys() & final.vias.keys()
                       if start.vias[name] != final.vias[name])
    if redefined:
        problems.append(f"vias defined differently in the two DEFs: {' '.join(redefined)}")

    # nets in one DEF only
    told_new, told_removed = set(args.new_net), set(args.removed_net)
    for names, lists in ((told_new, args.new_net_list), (told_removed, args.removed_net_list)):
        for path in lists:
            with open(path) as handle:
                names.update(line.strip() for line in handle if line.strip() and not line.startswith("#"))
    start_names = start.nets.keys() | start.special.keys()
    final_names = final.nets.keys() | final.special.keys()
    only_final = final_names - start_names
    only_start = start_names - final_names
    for name in sorted(only_final - told_new):
        problems.append(f"net {name} is in the final DEF only (name it with --new-net if it is new)")
    for name in sorted(only_start - told_removed):
        problems.append(f"net {name} is in the start DEF only (name it with --removed-net if it was removed)")
    for name in sorted(told_new - only_final):
        problems.append(f"net {name} is named new but is "
                        f"{'in the start DEF' if name in start_names else 'not in the final DEF'}")
    for name in sorted(told_removed - only_start):
        problems.append(f"net {name} is named removed but is "
                        f"{'in the final DEF' if name in final_names else 'not in the start DEF'}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    # compare each net's whole wiring
    # A changed special net counts with the shapes that differ only: the power grid covers every
    # window, and its unchanged stripes are no change to check.
    found = []
    same_wiring = []
    for special, old_nets, new_nets in ((True, start.special, final.special), (False, start.nets, final.nets)):
        for name in sorted(old_nets.keys() | new_nets.keys()):
            old_text, new_text = old_nets.get(name), new_nets.get(name)
            if old_text == new_text:
                continue
            old_connections, old_elements = (parse_net(old_text.split(), special, start.tech)
                                             if old_text is not None else ((), []))
            new_connections, new_elements = (parse_net(new_text.split(), special, final.tech)
                                             if new_text is not None else ((), []))
            if sorted(old_elements) == sorted(new_elements) and old_text is not None and new_text is not None:
                if old_connections != new_connections:
                    same_wiring.append(name)
                continue
            status = "new" if old_text is None else "removed" if new_text is None else "rerouted"
            old_shapes, new_shapes = old_elements, new_elements
            if special:
                old_count, new_count = collections.Counter(old_elements), collections.Counter(new_elements)
                old_shapes = list((old_count - new_count).elements())
                new_shapes = list((new_count - old_count).elements())
                status += f", special, {len(old_shapes)} shapes removed and {len(new_shapes)} added"
            touched = set()
            for tech, elements in ((start.tech, old_shapes), (final.tech, new_shapes)):
                for element in elements:
                    for box in element_boxes(element, tech):
                        hit = grid.windows(box)
                        if not hit:
                            print(f"FAIL net {name}: a shape at {' '.join(f'{v / grid.dbu:g}' for v in box)} um "
                                  f"lies outside the die")
                            return 1
                        touched |= hit
            found.append((name, special, status, wire_lengths(old_elements), wire_lengths(new_elements), touched))

    report = [f"# scripts/eco_wiring_windows.py: changed wiring from {args.start} to {args.final}", grid.title,
              f"start: {len(start.nets)} nets, {len(start.special)} special nets; "
              f"final: {len(final.nets)} nets, {len(final.special)} special nets"]
    if same_wiring:
        report.append(f"connections differ but wiring is the same on {len(same_wiring)} nets: {' '.join(same_wiring)}")
    if not found:
        print("\n".join(report))
        print(f"FAIL no changed wiring between {args.start} and {args.final}")
        return 1

    order = final.tech.order
    specials = [item for item in found if item[1]]
    report.append(f"changed wiring: {len(found)} nets, {len(specials)} of them special")
    for name, special, status, old, new, touched in found:
        report.append(f"net {name} ({status}): start {length_text(old, order, grid.dbu)}; "
                      f"final {length_text(new, order, grid.dbu)}; {len(touched)} windows")
    for name, *_ in specials:
        report.append(f"WARNING special net {name} changed: power and ground wiring should not change in this ECO")

    by_window = {}
    for name, _, _, _, _, touched in found:
        for window in touched:
            by_window.setdefault(window, []).append(name)
    report.append(f"windows with changed wiring: {len(by_window)}")
    report.append("  " + " ".join(map(str, sorted(by_window))))
    for window in sorted(by_window):
        report.append(f"window {window}: {' '.join(sorted(by_window[window]))}")
    report.append("map, north row first (window with changed wiring: nets that touch it, 9 for nine or more; "
                  "other windows: .)")
    report += map_lines(grid, {window: str(min(len(names), 9)) for window, names in by_window.items()})
    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out + ".part", "w") as handle:
            handle.write(text)
        os.replace(args.out + ".part", args.out)
    return 0


# coverage

def read_windows(path):
    die, windows = None, {}
    with open(path) as handle:
        for line in handle:
            match = DIE_LINE.match(line)
            if match:
                die = match
            match = WINDOW_LINE.match(line)
            if match:
                windows[(int(match.group(1)), int(match.group(2)))] = match.group(3).split()
    if die is None or not windows:
        raise DefError(f"{path}: no die line or no window lines")
    width, height, columns, rows = float(die.group(1)), float(die.group(2)), int(die.group(3)), int(die.group(4))
    return width / columns, height / rows, columns, rows, windows


def coverage(args):
    pitch_x, pitch_y, columns, rows, changed_windows = read_windows(args.windows)
    print(f"{len(changed_windows)} windows with changed wiring on a {columns} x {rows} grid of "
          f"{pitch_x:.3f} x {pitch_y:.3f} um ({args.windows})")
    errors = 0
    checked = {}
    for folder in args.draws:
        try:
            windows, unplaced, violations, markers = read_draw(folder, pitch_x, pitch_y, columns, rows)
        except (OSError, ValueError, DrawError) as error:
            print(f"FAIL draw unreadable: {error}")
            errors += 1
            continue
        label = os.path.basename(os.path.normpath(folder))
        hits = sorted(windows & changed_windows.keys())
        for window in hits:
            checked.setdefault(window, []).append(label)
        print(f"draw {label}: {len(windows)} windows placed, {len(unplaced)} unplaced; drc_violations {violations:g}, "
              f"stock markers {markers}; changed windows {len(hits)}: {' '.join(map(str, hits)) or 'none'}")
        if violations:
            print(f"FAIL {folder}: {violations:g} DRC violations")
            errors += 1

    print("changed window, draws that checked it, nets:")
    for window in sorted(changed_windows):
        print(f"  {str(window):9s} {' '.join(checked.get(window, [])) or '-':40s} {' '.join(changed_windows[window])}")
    print("map, north row first (changed window: draws that checked it, 9 for nine or more, E unchecked; "
          "other windows: .)")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            window = (column, row)
            if window in changed_windows:
                line += str(min(len(checked[window]), 9)) if window in checked else "E"
            else:
                line += "."
        print("  " + line)
    print(f"checked {len(checked)} of {len(changed_windows)} changed windows in {len(args.draws)} draws, at least")
    status = 0
    if errors:
        print(f"FAIL {errors} draw(s) unreadable or with violations")
        status = 1
    missing = sorted(changed_windows.keys() - checked.keys())
    if missing:
        print(f"FAIL {len(missing)} changed windows never checked: {' '.join(map(str, missing))}")
        for window in missing:
            print(f"  unchecked {window}: {' '.join(changed_windows[window])}")
        status = 1
    return status


# unreached

def unreached(args):
    with open(args.def_file) as handle:
        head = handle.read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", head, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", head, re.M)
    if not units or not area:
        raise DefError(f"{args.def_file}: no UNITS or rectangular DIEAREA")
    design = Design(args.def_file)
    design.dbu, design.die = int(units.group(1)), tuple(int(v) for v in area.groups())
    grid = Grid(design, args.window_um)

    with open(args.report) as handle:
        lines = handle.read().splitlines()
    die = [DIE_LINE.match(line) for line in lines if DIE_LINE.match(line)]
    if len(die) != 1 or abs(float(die[0].group(1)) - grid.width / grid.dbu) > 0.0005 \
            or abs(float(die[0].group(2)) - grid.height / grid.dbu) > 0.0005 \
            or (int(die[0].group(3)), int(die[0].group(4))) != (grid.columns, grid.rows):
        raise DefError(f"{args.report}: no die line, or one that does not match {args.def_file} ({grid.title})")
    covered = [re.match(r"^covered (\d+) of (\d+) windows", line) for line in lines]
    covered = [match for match in covered if match]
    starts = [k for k, line in enumerate(lines) if line.startswith("map, north row first")]
    if len(covered) != 1 or len(starts) != 1:
        raise DefError(f"{args.report}: expected one map and one 'covered N of M windows' line")
    rows_text = lines[starts[0] + 1:starts[0] + 1 + grid.rows]
    if len(rows_text) != grid.rows or any(not re.fullmatch(rf"  [0-9m.]{{{grid.columns}}}", row) for row in rows_text):
        raise DefError(f"{args.report}: the map is not {grid.rows} rows of {grid.columns} windows")
    marks = {(column, grid.rows - 1 - k): row[2 + column] for k, row in enumerate(rows_text)
             for column in range(grid.columns)}
    missing = sorted(window for window, mark in marks.items() if mark in "m.")
    total = grid.columns * grid.rows
    if int(covered[0].group(2)) != total or total - int(covered[0].group(1)) != len(missing):
        raise DefError(f"{args.report}: '{covered[0].group(0)}' disagrees with the {len(missing)} unchecked "
                       f"windows of its map")

    # Boxes are rounded outward to the DEF grid, so that each covers its whole window.
    boxes = []
    for column, row in missing:
        x0 = column * grid.width // grid.columns
        x1 = -(-(column + 1) * grid.width // grid.columns)
        y0 = row * grid.height // grid.rows
        y1 = -(-(row + 1) * grid.height // grid.rows)
        boxes.append(((column, row), tuple(v / grid.dbu for v in (x0, y0, x1, y1))))
    places = grid.places
    text = "".join(" ".join(f"{v:.{places}f}" for v in box) + "\n" for _, box in boxes)
    print(grid.title)
    print(f"{len(missing)} of {total} windows unchecked in {args.report}:")
    for window, box in boxes:
        print(f"  {str(window):9s} {marks[window]} {' '.join(f'{v:.{places}f}' for v in box)}")
    with open(args.out + ".part", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".part", args.out)
    print(f"wrote {len(boxes)} boxes to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)

    mode = modes.add_parser("changed", help="nets whose wiring differs, their wire length by layer, and every "
                            "window that an old or new wire, via or patch of theirs touches")
    mode.add_argument("--start", required=True, help="routed DEF before the ECO")
    mode.add_argument("--final", required=True, help="routed DEF after the ECO")
    mode.add_argument("--lef", action="append", required=True, help="technology LEF (layer widths, vias)")
    mode.add_argument("--new-net", action="append", default=[], help="a net that only the final DEF may hold")
    mode.add_argument("--removed-net", action="append", default=[], help="a net that only the start DEF may hold")
    mode.add_argument("--new-net-list", action="append", default=[], help="a file of new nets, one a line")
    mode.add_argument("--removed-net-list", action="append", default=[], help="a file of removed nets, one a line")
    mode.add_argument("--window-um", type=float, default=10.0)
    mode.add_argument("--out", help="write the report here as well (written only on success)")

    mode = modes.add_parser("coverage", help="which windows of the changed mode's report sign-off's DRC draws checked")
    mode.add_argument("--windows", required=True, help="report of the changed mode")
    mode.add_argument("draws", nargs="+", help="output folders of sign-off DRC runs of the ECO layout")

    mode = modes.add_parser("unreached", help="boxes in microns of the windows that a whole-die coverage report "
                            "of scripts/drc_windows.py left unchecked")
    mode.add_argument("--report", required=True, help="output of drc_windows.py over every draw")
    mode.add_argument("--def", dest="def_file", required=True, help="the DEF the draws were made on, for its die")
    mode.add_argument("--window-um", type=float, default=10.0)
    mode.add_argument("--out", required=True, help="one line 'x0 y0 x1 y1' in microns per unchecked window")

    args = parser.parse_args()
    if getattr(args, "out", None) and os.path.exists(args.out):
        os.remove(args.out)
    try:
        return {"changed": changed, "coverage": coverage, "unreached": unreached}[args.mode](args)
    except (OSError, DefError, DrawError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

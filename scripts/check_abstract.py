#!/usr/bin/env python3
"""Hold the block's LEF abstract to its ports, pin plan, M7 reservation, obstructions and supply pins."""

import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

MACRO = "tania_xeq"
FULL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M8")
RESERVED_LAYER = "M7"
SUPPLY_LAYER = "M9"
RESERVED_PHASE, RESERVED_EVERY = 2, 3
CHAINS_PER_LANE = 4
PLAN = (
    (re.compile(r"(clk|rst_n|scan_en)$"), "north", "M5"),
    (re.compile(r"(s\d_axis_\w+|scan_in)(\[\d+\])?$"), "west", "M4"),
    (re.compile(r"(m\d_axis_\w+|scan_out)(\[\d+\])?$"), "east", "M4"),
)
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


def normal(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def to_dbu(value, dbu, where):
    scaled = float(value) * dbu
    if abs(scaled - round(scaled)) > 1e-6:
        raise ParseError(f"{where}: {value} is off the {1 / dbu} um grid")
    return round(scaled)


# tech LEF
class Tech:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'PROPERTY\s+\w+\s+"[^"]*"\s*;', "", text)
        text = re.sub(r"#[^\n]*", "", text)
        units = re.search(r"DATABASE MICRONS (\d+)", text)
        if not units:
            raise ParseError(f"{path}: no DATABASE MICRONS")
        self.dbu = dbu = int(units.group(1))
        self.rules = {}
        for match in re.finditer(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            if not re.search(r"\bTYPE ROUTING\b", body):
                continue
            width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
            simple = re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M)
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH((?:\s+[\d.]+)+)((?:\s+WIDTH(?:\s+[\d.]+)+)+)\s*;", body)
            if not width or not (simple or table):
                raise ParseError(f"{path}: routing layer {match.group(1)} without width or spacing")
            lengths, rows = [0], []
            if table:
                lengths = [round(float(value) * dbu) for value in table.group(1).split()]
                for row in re.findall(r"WIDTH((?:\s+[\d.]+)+)", table.group(2)):
                    values = [round(float(value) * dbu) for value in row.split()]
                    if len(values) != len(lengths) + 1:
                        raise ParseError(f"{path}: ragged spacing table on {match.group(1)}")
                    rows.append((values[0], values[1:]))
            self.rules[match.group(1)] = {
                "width": round(float(width.group(1)) * dbu),
                "spacing": round(float(simple.group(1)) * dbu) if simple else 0,
                "lengths": lengths, "rows": rows}
        self.vias = {}
        for match in re.finditer(r"^\s*VIA (\S+)[^\n]*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
            shapes, layer = [], None
            for statement in match.group(2).split(";"):
                words = statement.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, normal(*(round(float(value) * dbu) for value in words[1:5]))))
            self.vias[match.group(1)] = shapes
        for layer in FULL_LAYERS + (RESERVED_LAYER, SUPPLY_LAYER):
            if layer not in self.rules:
                raise ParseError(f"{path}: no routing layer {layer}")

    # Spacing between two shapes, the wider of them of the given width, running side by side for
    # the given length; the larger row or column applies at a threshold.
    def spacing(self, layer, width, length):
        rule = self.rules[layer]
        value = rule["spacing"]
        if rule["rows"]:
            row = [values for threshold, values in rule["rows"] if width >= threshold][-1]
            column = max([0] + [index for index, threshold in enumerate(rule["lengths"]) if length >= threshold])
            value = max(value, row[column])
        return value

    def widest_spacing(self, layer):
        rule = self.rules[layer]
        return max([rule["spacing"]] + [value for _, values in rule["rows"] for value in values])


# LEF abstract
class Abstract:
    def __init__(self, path, dbu):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'("[^"\n]*")|#[^\n]*', lambda match: match.group(1) or "", text)
        self.path = path
        self.tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.position = 0
        self.dbu = dbu
        self.macros = {}
        self.parse()

    def fail(self, message):
        raise ParseError(f"{self.path}: {message} (token {self.position})")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        self.position += 1
        return self.tokens[self.position - 1]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect_end(self, name):
        if self.next() != "END" or self.next() != name:
            self.fail(f"END {name} expected")

    def parse(self):
        ended = False
        while self.position < len(self.tokens):
            word = self.next()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif word == "UNITS":
                while self.tokens[self.position] != "END":
                    words = self.statement()
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        self.dbu = int(words[2])
                self.expect_end("UNITS")
            elif word == "MACRO":
                name = self.next()
                self.macros[name] = self.macro(name)
            elif word == "END" and self.next() == "LIBRARY":
                ended = True
                break
            else:
                self.fail(f"unexpected {word}")
        if not ended or self.position != len(self.tokens):
            self.fail("no END LIBRARY at the end")

    def macro(self, name):
        macro = {"pins": {}, "obs": [], "class": None, "size": None, "origin": None, "foreign": None}
        while True:
            word = self.next()
            if word == "CLASS":
                macro["class"] = " ".join(self.statement())
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail("bad SIZE")
                macro["size"] = (to_dbu(words[0], self.dbu, self.path), to_dbu(words[2], self.dbu, self.path))
            elif word == "ORIGIN":
                macro["origin"] = tuple(to_dbu(value, self.dbu, self.path) for value in self.statement())
            elif word == "FOREIGN":
                macro["foreign"] = self.statement()
            elif word in ("SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
                self.statement()
            elif word == "PIN":
                pin_name = self.next()
                if pin_name in macro["pins"]:
                    self.fail(f"pin {pin_name} twice")
                macro["pins"][pin_name] = self.pin(pin_name)
            elif word == "OBS":
                macro["obs"].extend(self.geometry())
            elif word == "END":
                if self.next() != name:
                    self.fail(f"END {name} expected")
                return macro
            else:
                self.fail(f"unexpected {word} in MACRO {name}")

    def pin(self, name):
        pin = {"direction": None, "use": None, "shapes": []}
        while True:
            word = self.next()
            if word == "DIRECTION":
                pin["direction"] = " ".join(self.statement())
            elif word == "USE":
                pin["use"] = " ".join(self.statement())
            elif word in ("SHAPE", "TAPERRULE", "PROPERTY", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                    or word.startswith("ANTENNA"):
                self.statement()
            elif word == "PORT":
                pin["shapes"].extend(self.geometry())
            elif word == "END":
                if self.next() != name:
                    self.fail(f"END {name} expected")
                return pin
            else:
                self.fail(f"unexpected {word} in PIN {name}")

    # RECT shapes by layer. A DESIGNRULEWIDTH is read but not used, because the router was seen to
    # space its wires from an obstruction's drawn width all the same.
    def geometry(self):
        shapes, layer = [], None
        while True:
            word = self.next()
            if word == "END":
                return shapes
            words = self.statement()
            if word == "LAYER":
                layer, options = words[0], words[1:]
                if options[:1] == ["EXCEPTPGNET"]:
                    options = options[1:]
                if options and (len(options) != 2 or options[0] != "DESIGNRULEWIDTH"):
                    self.fail(f"LAYER {layer} {' '.join(options)} is not supported")
            elif word == "RECT":
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if layer is None or len(words) != 4:
                    self.fail("bad RECT")
                shapes.append((layer, normal(*(to_dbu(value, self.dbu, self.path) for value in words))))
            elif word in ("WIDTH", "CLASS"):
                continue
            else:
                self.fail(f"{word} geometry is not supported")


# DEF
def section(text, name, path, required=True):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        if required:
            raise ParseError(f"{path}: no {name} section")
        return []
    return [part.strip() for part in re.split(r"\n\s*(?=- )", match.group(1)) if part.strip().startswith("-")]


class Design:
    def __init__(self, path, tech, metal=True):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not design or not units or not die:
            raise ParseError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
        self.name = design.group(1)
        self.dbu = int(units.group(1))
        if self.dbu != tech.dbu:
            raise ParseError(f"{path}: {self.dbu} units a micron, the tech LEF has {tech.dbu}")
        self.die = tuple(int(value) for value in die.groups())
        tracks = set(re.findall(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {RESERVED_LAYER} ;", text, re.M))
        if len(tracks) != 1:
            raise ParseError(f"{path}: {len(tracks)} {RESERVED_LAYER} TRACKS X statements, one expected")
        self.tracks = tuple(int(value) for value in tracks.pop())
        self.blockages = []
        for body in section(text, "BLOCKAGES", path, required=False):
            layer = re.match(r"-\s+LAYER (\S+)", body)
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                self.blockages.append((layer.group(1) if layer else None, normal(*(int(value) for value in rect))))
        if not metal:
            return
        self.core = self.read_core(text)
        self.pins = self.read_pins(text)
        self.vias = dict(tech.vias)
        self.vias.update(self.read_vias(text))
        self.rules = self.read_rules(text)
        self.specials = {}
        self.metal = []
        for body in section(text, "SPECIALNETS", path):
            name = re.match(r"-\s+(\S+)", body).group(1)
            shapes = self.routed(body, tech, special=True)
            self.specials[name] = [rect for layer, rect, kind in shapes if layer == SUPPLY_LAYER and kind != "via"]
            self.metal.extend(rect for layer, rect, _ in shapes if layer == RESERVED_LAYER)
        layer_vias = [name for name, shapes in self.vias.items() if any(layer == RESERVED_LAYER for layer, _ in shapes)]
        for body in section(text, "NETS", path):
            if f" {RESERVED_LAYER} " in body or any(via in body for via in layer_vias):
                self.metal.extend(rect for layer, rect, _ in self.routed(body, tech, special=False)
                                  if layer == RESERVED_LAYER)

    def read_core(self, text):
        rows = [tuple(int(value) for value in row) for row in
                re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        heights = sorted({b - a for a, b in zip(sorted({row[1] for row in rows}), sorted({row[1] for row in rows})[1:])})
        if not heights:
            raise ParseError(f"{self.path}: fewer than two horizontal rows, so no core outline")
        return (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + heights[0])

    def read_pins(self, text):
        pins = {}
        for body in section(text, "PINS", self.path):
            name = re.match(r"-\s+(\S+)", body).group(1)
            if "+ POLYGON" in body or "+ VIA" in body:
                raise ParseError(f"{self.path}: pin {name} has polygon or via shapes")
            shapes = []
            for port in (body.split("+ PORT")[1:] or [body]):
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                if not place or not layers or place.group(3) not in ORIENTS:
                    raise ParseError(f"{self.path}: pin {name} is not placed with a layer shape")
                turn = ORIENTS[place.group(3)]
                x, y = int(place.group(1)), int(place.group(2))
                for layer, *corners in layers:
                    (x0, y0), (x1, y1) = turn(int(corners[0]), int(corners[1])), turn(int(corners[2]), int(corners[3]))
                    shapes.append((layer, normal(x + x0, y + y0, x + x1, y + y1)))
            direction = re.search(r"\+ DIRECTION (\w+)", body)
            use = re.search(r"\+ USE (\w+)", body)
            net = re.search(r"\+ NET (\S+)", body)
            pins[name] = {"special": "+ SPECIAL" in body, "shapes": shapes, "net": net.group(1) if net else name,
                          "direction": direction.group(1) if direction else None, "use": use.group(1) if use else None}
        return pins

    def read_vias(self, text):
        vias = {}
        for body in section(text, "VIAS", self.path, required=False):
            name = re.match(r"-\s+(\S+)", body).group(1)
            rects = re.findall(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            if rects:
                vias[name] = [(layer, normal(*(int(value) for value in corners))) for layer, *corners in rects]
                continue
            fields = {}
            for key, value in re.findall(r"\+ (CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET) ([^+;]+)", body):
                fields[key] = value.split()
            if not {"CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"} <= fields.keys():
                raise ParseError(f"{self.path}: via {name} is neither rectangles nor a complete via rule")
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            enclosure = [int(value) for value in fields["ENCLOSURE"]]
            origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            bottom, _, top = fields["LAYERS"]
            shapes = []
            for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                x, y = origin[0] + ox, origin[1] + oy
                shapes.append((layer, (x - half_x - ex, y - half_y - ey, x + half_x + ex, y + half_y + ey)))
            vias[name] = shapes
        return vias

    def read_rules(self, text):
        rules = {}
        for body in section(text, "NONDEFAULTRULES", self.path, required=False):
            name = re.match(r"-\s+(\S+)", body).group(1)
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
        return rules

    # Shapes of one net's wiring. Regular wires reach half their width past each point and
    # special wires end flush, unless a point gives its own extension.
    def routed(self, body, tech, special):
        shapes = []
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
        widths = self.rules.get(rule.group(1), {}) if rule else {}
        for layer, *corners in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            shapes.append((layer, normal(*(int(value) for value in corners)), "rect"))
        if re.search(rf"\+ POLYGON {RESERVED_LAYER}\b", body):
            raise ParseError(f"{self.path}: {RESERVED_LAYER} polygon in net {body.split()[1]}")
        for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD \S+)\s|\bNEW\s", body)[1:]:
            piece = re.split(r";|\+ (?!SHAPE|STYLE|MASK)", piece)[0]
            words = re.findall(r"\(|\)|[^\s()]+", piece)
            layer, words = words[0], words[1:]
            if special:
                width, words = int(words[0]), words[1:]
            else:
                width = widths.get(layer, tech.rules[layer]["width"] if layer in tech.rules else 0)
            options = {"+", "SHAPE", "STYLE", "MASK", "TAPER", "TAPERRULE"}
            while words and words[0] in options:
                if words[0] == "STYLE":
                    raise ParseError(f"{self.path}: wire STYLE in net {body.split()[1]}")
                if words[0] == "TAPER":
                    width = tech.rules[layer]["width"]
                skip = 1 if words[0] in ("+", "TAPER") else 2
                words = words[skip:]
            default = 0 if special else width // 2
            previous, index = None, 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    index = close + 1
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else default
                    if previous and previous[3]:
                        ax, ay, start, _ = previous
                        if ax == x:
                            shapes.append((layer, (x - width // 2, min(ay, y) - (start if ay < y else extension),
                                                   x + width // 2, max(ay, y) + (extension if ay < y else start)),
                                           "wire"))
                        elif ay == y:
                            shapes.append((layer, (min(ax, x) - (start if ax < x else extension), y - width // 2,
                                                   max(ax, x) + (extension if ax < x else start), y + width // 2),
                                           "wire"))
                        else:
                            raise ParseError(f"{self.path}: diagonal wire in net {body.split()[1]}")
                    previous = (x, y, extension, True)
                elif word == "MASK":
                    index += 2
                elif word == "VIRTUAL":
                    values = words[index + 2:index + 4]
                    previous = (int(values[0]), int(values[1]), default, False)
                    index += 5
                elif word == "RECT":
                    dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                    shapes.append((layer, normal(previous[0] + dx0, previous[1] + dy0,
                                                 previous[0] + dx1, previous[1] + dy1), "rect"))
                    index += 7
                elif word in self.vias:
                    turn = ORIENTS["N"]
                    if index + 1 < len(words) and words[index + 1] in ORIENTS:
                        turn = ORIENTS[words[index + 1]]
                        index += 1
                    for via_layer, (x0, y0, x1, y1) in self.vias[word]:
                        (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                        shapes.append((via_layer, normal(previous[0] + ax, previous[1] + ay,
                                                         previous[0] + bx, previous[1] + by), "via"))
                    index += 1
                else:
                    raise ParseError(f"{self.path}: cannot read {word!r} in net {body.split()[1]}")
        return shapes


# RTL top ports, one name a bit
def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    header = re.search(rf"\bmodule\s+{MACRO}\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ParseError(f"{path}: no ANSI header of module {MACRO}")
    ports, direction = {}, None
    for item in header.group(2).split(","):
        match = re.fullmatch(r"\s*(?:(input|output|inout)\s+)?((?:(?:wire|logic|reg|var|signed|unsigned)\s+)*)"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*", item)
        if not match or not (match.group(1) or direction):
            raise ParseError(f"{path}: cannot read port declaration {item.strip()!r}")
        direction = match.group(1) or direction
        if match.group(3) is None:
            ports[match.group(5)] = direction
        else:
            high, low = sorted((int(match.group(3)), int(match.group(4))), reverse=True)
            for bit in range(low, high + 1):
                ports[f"{match.group(5)}[{bit}]"] = direction
    return ports


def read_inserted(path):
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("inserted", [])
    patterns = [pattern for entry in entries for pattern in entry.get("ports", [])]
    if not patterns:
        raise ParseError(f"{path}: no [[inserted]] ports")
    return patterns


# geometry
def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    inside_x = max(a[0] - b[2], b[0] - a[2])
    inside_y = max(a[1] - b[3], b[1] - a[3])
    if inside_x < 0 and inside_y < 0:
        return -1
    return math.hypot(dx, dy)


def run_length(a, b):
    return max(min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1]), 0)


def uncovered(box, rects):
    """Parts of box that no rectangle covers, as rectangles from a sweep across x."""
    rects = [normal(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3]))
             for r in rects if r[0] < box[2] and r[2] > box[0] and r[1] < box[3] and r[3] > box[1]]
    edges = sorted({box[0], box[2]} | {r[0] for r in rects} | {r[2] for r in rects})
    starts = sorted(rects)
    active, position, holes = [], 0, []
    for low, high in zip(edges, edges[1:]):
        active = [r for r in active if r[2] > low]
        while position < len(starts) and starts[position][0] <= low:
            if starts[position][2] > low:
                active.append(starts[position])
            position += 1
        y = box[1]
        for r in sorted(active, key=lambda r: r[1]):
            if r[1] > y:
                holes.append((low, y, high, r[1]))
            y = max(y, r[3])
        if y < box[3]:
            holes.append((low, y, high, box[3]))
    return holes


class Report:
    def __init__(self):
        self.passed = self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def um(value, dbu):
    return f"{value / dbu:.3f}"


def side_of(rect, die):
    sides = [side for side, touch in (("west", rect[0] == die[0]), ("east", rect[2] == die[2]),
                                      ("south", rect[1] == die[1]), ("north", rect[3] == die[3])) if touch]
    return sides[0] if len(sides) == 1 else "+".join(sides) or "no"


def check(args, report):
    tech = Tech(args.tech_lef)
    abstract = Abstract(args.lef, tech.dbu)
    design = Design(args.final_def, tech)
    reservation = design if args.blockages == args.final_def else Design(args.blockages, tech, metal=False)
    ports = read_ports(args.rtl)
    patterns = read_inserted(args.inserted)
    if abstract.dbu != design.dbu or list(abstract.macros) != [MACRO]:
        raise ParseError(f"{args.lef}: {list(abstract.macros)} at {abstract.dbu} units, "
                         f"{MACRO} at {design.dbu} expected")
    macro = abstract.macros[MACRO]
    dbu, die = design.dbu, design.die
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    obstructions = {}
    for layer, rect in macro["obs"]:
        obstructions.setdefault(layer, []).append(rect)
    report.check("inputs", True, f"{len(macro['pins'])} pins and {len(macro['obs'])} obstruction rectangles in the "
                 f"abstract, {len(design.pins)} pins in {os.path.basename(args.final_def)}, {len(ports)} port bits "
                 f"in the RTL, {sum(1 for layer, _ in reservation.blockages if layer == RESERVED_LAYER)} "
                 f"{RESERVED_LAYER} blockages in {os.path.basename(args.blockages)}")

    # macro header
    problems = []
    if design.name != MACRO:
        problems.append(f"DEF design {design.name}")
    if macro["class"] != "BLOCK":
        problems.append(f"CLASS {macro['class']}")
    if macro["origin"] not in (None, (0, 0)):
        problems.append(f"ORIGIN {macro['origin']}")
    if not macro["foreign"] or macro["foreign"][0] != MACRO:
        problems.append(f"FOREIGN {macro['foreign']}")
    report.check("macro", not problems, "; ".join(problems) or f"MACRO {MACRO}, CLASS BLOCK, FOREIGN {MACRO}")

    die_size = (die[2] - die[0], die[3] - die[1])
    ok = macro["size"] == die_size and die[:2] == (0, 0)
    size = f"{um(macro['size'][0], dbu)} x {um(macro['size'][1], dbu)}" if macro["size"] else "none"
    report.check("size", ok, f"SIZE {size} um, die {um(die_size[0], dbu)} x {um(die_size[1], dbu)} um "
                 f"from ({um(die[0], dbu)}, {um(die[1], dbu)})")

    # ports
    # The scan ports are stitched by placement. Those matching an [[inserted]] pattern are taken
    # from the DEF, whether or not the RTL declares them too.
    def_signals = {name: pin for name, pin in design.pins.items() if not pin["special"]}
    inserted = {name for name in def_signals if any(fnmatch.fnmatchcase(name, p) for p in patterns)}
    expected = set(ports) | inserted
    problems = []
    for label, names in (("abstract", set(signals)), ("DEF", set(def_signals))):
        missing, extra = sorted(expected - names), sorted(names - expected)
        if missing:
            problems.append(f"{plural(len(missing), 'port')} missing from the {label} ({', '.join(missing[:4])})")
        if extra:
            problems.append(f"{plural(len(extra), 'pin')} in the {label} that match no port ({', '.join(extra[:4])})")
    report.check("ports", not problems, "; ".join(problems) or f"{len(signals)} signal pins, one for each port bit")

    problems, notes = [], []
    for pattern in patterns:
        found = sorted(name for name in inserted if fnmatch.fnmatchcase(name, pattern))
        declared = sorted(name for name in ports if fnmatch.fnmatchcase(name, pattern))
        if not found:
            problems.append(f"{pattern} matches no DEF pin")
        elif declared and declared != found:
            problems.append(f"{pattern}: {len(found)} pins in the DEF, {len(declared)} bits in the RTL")
        notes.append(f"{pattern} {len(found)} from the DEF" + (" (RTL agrees)" if declared else " (not in the RTL)"))
    report.check("inserted", not problems, "; ".join(problems) or ", ".join(notes))

    problems = []
    for name, pin in sorted(signals.items()):
        drawn = sorted(pin["shapes"])
        placed = sorted(design.pins[name]["shapes"]) if name in design.pins else None
        if drawn != placed:
            problems.append(f"{name} {drawn[:1]} against {placed[:1] if placed else 'no DEF pin'}")
    report.check("pin_shapes", not problems, f"{len(problems)} unlike the DEF: " + "; ".join(problems[:3]) if problems
                 else f"{len(signals)} pin shapes as placed in the DEF")

    problems = []
    for name, pin in sorted(signals.items()):
        want = ports[name].upper() if name in ports else (design.pins.get(name) or {}).get("direction")
        if pin["direction"] != want or pin["use"] not in ("SIGNAL", "CLOCK"):
            problems.append(f"{name} {pin['direction']} {pin['use']}, {want} SIGNAL expected")
    report.check("pin_directions", not problems, "; ".join(problems[:4]) or "every direction as declared")

    # pin plan
    margins = {"west": design.core[0] - die[0], "south": design.core[1] - die[1],
               "east": die[2] - design.core[2], "north": die[3] - design.core[3]}
    centre_y = (die[1] + die[3]) / 2
    problems = []
    for name, pin in sorted(signals.items()):
        plan = [(edge, layer) for pattern, edge, layer in PLAN if pattern.match(name)]
        if not plan:
            problems.append(f"{name} has no planned edge")
            continue
        edge, layer = plan[0]
        if len(pin["shapes"]) != 1:
            problems.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        shape_layer, rect = pin["shapes"][0]
        side = side_of(rect, die)
        depth = rect[2] - rect[0] if edge in ("west", "east") else rect[3] - rect[1]
        if side != edge:
            problems.append(f"{name} on the {side} edge, {edge} planned")
        if shape_layer != layer:
            problems.append(f"{name} on {shape_layer}, {layer} planned")
        if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3] or depth > margins[edge]:
            problems.append(f"{name} leaves the {um(margins[edge], dbu)} um strip along the {edge} edge")
        lane = re.match(r"[sm](\d)_axis_|scan_(?:in|out)\[(\d+)\]", name)
        if lane:
            number = int(lane.group(1)) if lane.group(1) else int(lane.group(2)) // CHAINS_PER_LANE
            if (number == 0) != ((rect[1] + rect[3]) / 2 < centre_y):
                problems.append(f"{name} outside lane {number}'s half")
    report.check("pin_edges", not problems, f"{len(problems)} off plan: " + "; ".join(problems[:4]) if problems
                 else f"{len(signals)} pins on their planned edge and layer, within the die edge strips")

    # A top-level wire of default width lands on the pin; every obstruction on that layer must keep
    # the spacing that the pair needs.
    problems = []
    for name, pin in sorted(signals.items()):
        for layer, rect in pin["shapes"]:
            wire = tech.rules[layer]["width"]
            for obstruction in obstructions.get(layer, []):
                width = min(obstruction[2] - obstruction[0], obstruction[3] - obstruction[1])
                need = tech.spacing(layer, max(wire, width), run_length(rect, obstruction))
                distance = gap(rect, obstruction)
                if distance < need:
                    problems.append(f"{name} on {layer}: obstruction "
                                    f"{'overlaps' if distance < 0 else 'at ' + um(distance, dbu) + ' um'}, "
                                    f"{um(need, dbu)} um needed")
                    break
    report.check("pin_clearance", not problems, f"{len(problems)} pins crowded: " + "; ".join(problems[:3])
                 if problems else f"every signal pin clear of obstructions by its layer's spacing")

    # M7 reservation from the DEF
    start, count, step = design.tracks
    problems = []
    if reservation.die != die or reservation.tracks != design.tracks:
        problems.append(f"{os.path.basename(args.blockages)} differs from the final DEF in die or tracks")
    reserved = set()
    for layer, rect in reservation.blockages:
        if layer != RESERVED_LAYER:
            continue
        index, offset = divmod((rect[0] + rect[2]) // 2 - start, step)
        if offset or (rect[0] + rect[2]) % 2 or not 0 <= index < count:
            problems.append(f"blockage at x {um(rect[0], dbu)} is off the tracks")
        elif rect[1] > die[1] or rect[3] < die[3]:
            problems.append(f"blockage on track {index} does not span the die")
        else:
            reserved.add(index)
    rule = set(range(RESERVED_PHASE, count, RESERVED_EVERY))
    if reserved != rule:
        problems.append(f"{len(reserved)} tracks blocked, {len(rule)} expected (every third from index "
                        f"{RESERVED_PHASE}; {len(rule - reserved)} missing, {len(reserved - rule)} others)")
    report.check("m7_tracks", not problems, "; ".join(problems[:4]) or
                 f"{len(reserved)} of {count} {RESERVED_LAYER} tracks blocked in {os.path.basename(args.blockages)}")

    # reserved tracks open in the abstract
    wire = tech.rules[RESERVED_LAYER]["width"]
    height = die[3] - die[1]
    reach = wire // 2 + tech.widest_spacing(RESERVED_LAYER)

    def near_tracks(rect):
        first = max(0, -((start + reach - rect[0]) // step))
        last = min(count - 1, (rect[2] + reach - start) // step)
        for index in range(first, last + 1):
            if index in reserved:
                x = start + index * step
                yield index, x, (x - wire // 2, die[1], x + wire // 2, die[3])

    layer_obstructions = obstructions.get(RESERVED_LAYER, [])
    blocked, closest = {}, None
    for obstruction in layer_obstructions:
        for index, x, track in near_tracks(obstruction):
            width = min(obstruction[2] - obstruction[0], obstruction[3] - obstruction[1])
            need = tech.spacing(RESERVED_LAYER, max(wire, width), run_length(track, obstruction))
            distance = gap(track, obstruction)
            closest = distance if closest is None else min(closest, distance)
            if distance < need and index not in blocked:
                found = "overlapped" if distance < 0 else f"{um(distance, dbu)} um"
                blocked[index] = f"track {index} at x {um(x, dbu)}: {found}, {um(need, dbu)} um needed"
    if blocked:
        detail = (f"{len(blocked)} of {len(reserved)} reserved tracks obstructed: "
                  + "; ".join(blocked[index] for index in sorted(blocked)[:3]))
    elif reserved:
        detail = (f"{len(reserved)} reserved tracks open over {um(height, dbu)} um, the nearest obstruction "
                  f"{um(closest or 0, dbu)} um from a {um(wire, dbu)} um wire on them")
    else:
        detail = "no reserved tracks in the DEF"
    report.check("m7_reserved", reserved and not blocked, detail)

    # everything else on M7 obstructed
    # The opening allowed around a reserved track is the wire with the spacing that the layer
    # asks of a wide neighbour; whatever lies beyond it must be obstructed.
    opening = wire // 2 + tech.spacing(RESERVED_LAYER, die[2] - die[0], height)
    strips = [(start + index * step - opening, die[1], start + index * step + opening, die[3]) for index in reserved]
    holes = uncovered(die, layer_obstructions + strips)
    area = sum((h[2] - h[0]) * (h[3] - h[1]) for h in holes) / dbu ** 2
    report.check("m7_obstructed", not holes, f"{plural(len(holes), 'gap')} of {area:.4f} um2 in all, first at "
                 f"({um(holes[0][0], dbu)}, {um(holes[0][1], dbu)})" if holes
                 else f"{plural(len(layer_obstructions), 'rectangle')} over {RESERVED_LAYER}, open only within "
                      f"{um(opening, dbu)} um of the reserved tracks")

    # the block's own M7 metal leaves room for a wire on every reserved track
    problems = []
    widest = 0
    for rect in design.metal:
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        widest = max(widest, width)
        for index, x, track in near_tracks(rect):
            need = tech.spacing(RESERVED_LAYER, max(wire, width), run_length(track, rect))
            if gap(track, rect) < need:
                problems.append(f"shape at ({um(rect[0], dbu)}, {um(rect[1], dbu)}) within {um(need, dbu)} um "
                                f"of track {index} at x {um(x, dbu)}")
                break
    report.check("m7_block_metal", not problems, f"{len(problems)} problems: " + "; ".join(problems[:3]) if problems
                 else f"{len(design.metal)} {RESERVED_LAYER} shapes of the block, at most {um(widest, dbu)} um wide, "
                      f"clear of every reserved track by their spacing")

    # other layers
    for layer in FULL_LAYERS:
        clearance = tech.widest_spacing(layer)
        allowed = [(r[0] - clearance, r[1] - clearance, r[2] + clearance, r[3] + clearance)
                   for pin in signals.values() for shape_layer, r in pin["shapes"] if shape_layer == layer]
        holes = uncovered(die, obstructions.get(layer, []) + allowed)
        area = sum((h[2] - h[0]) * (h[3] - h[1]) for h in holes) / dbu ** 2
        report.check(f"obs_{layer}", not holes, f"{plural(len(holes), 'gap')} of {area:.4f} um2 in all, first at "
                     f"({um(holes[0][0], dbu)}, {um(holes[0][1], dbu)})" if holes else
                     f"{plural(len(obstructions.get(layer, [])), 'rectangle')} over the block"
                     + (f", open only around {plural(len(allowed), 'pin')}" if allowed else ""))

    # supply pins
    problems = []
    def_supplies = {name: pin for name, pin in design.pins.items() if pin["special"]}
    if set(supplies) != set(def_supplies):
        problems.append(f"supply pins {sorted(supplies)}, {sorted(def_supplies)} in the DEF")
    for name, pin in sorted(supplies.items()):
        if name not in def_supplies:
            continue
        straps = sorted(set(design.specials.get(def_supplies[name]["net"], [])))
        shapes = sorted(set(rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER))
        if pin["use"] != def_supplies[name]["use"]:
            problems.append(f"{name} USE {pin['use']}, {def_supplies[name]['use']} in the DEF")
        if any(layer != SUPPLY_LAYER for layer, _ in pin["shapes"]):
            problems.append(f"{name} has shapes off {SUPPLY_LAYER}")
        if not straps or shapes != straps:
            problems.append(f"{name}: {plural(len(shapes), SUPPLY_LAYER + ' shape')}, "
                            f"{plural(len(straps), 'strap')} in the DEF, "
                            f"{len(set(shapes) & set(straps))} alike")
    report.check("power_pins", not problems and supplies, "; ".join(problems[:4]) or ", ".join(
        f"{name} {pin['use']} on {plural(len(pin['shapes']), SUPPLY_LAYER + ' strap')}"
        for name, pin in sorted(supplies.items())))

    problems = []
    straps = [rect for pin in supplies.values() for _, rect in pin["shapes"]]
    for obstruction in obstructions.get(SUPPLY_LAYER, []):
        for strap in straps:
            width = min(obstruction[2] - obstruction[0], obstruction[3] - obstruction[1])
            need = tech.spacing(SUPPLY_LAYER, max(min(strap[2] - strap[0], strap[3] - strap[1]), width),
                                run_length(strap, obstruction))
            distance = gap(strap, obstruction)
            if distance < need:
                problems.append(f"obstruction at ({um(obstruction[0], dbu)}, {um(obstruction[1], dbu)}) "
                                f"{'over' if distance < 0 else 'crowds'} a strap at x {um(strap[0], dbu)}")
                break
    report.check("m9_open", not problems, "; ".join(problems[:3]) or
                 f"{len(obstructions.get(SUPPLY_LAYER, []))} {SUPPLY_LAYER} obstruction rectangles, none near a strap")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--def", dest="final_def", required=True, help="final DEF of the block")
    parser.add_argument("--blockages", help="DEF that still holds the M7 blockages (default: --def)")
    parser.add_argument("--rtl", default="rtl/tania_xeq.sv")
    parser.add_argument("--inserted", default="signoff/tania_xeq.toml", help="sign-off file with [[inserted]] ports")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    args = parser.parse_args()
    args.blockages = args.blockages or args.final_def

    report = Report()
    try:
        check(args, report)
    except (ParseError, OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")
    except Exception as error:
        report.check("run", False, f"stopped by {type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()

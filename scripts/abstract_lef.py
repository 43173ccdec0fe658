#!/usr/bin/env python3
"""Write the block's LEF abstract from the routed DEF, with the reserved M7 tracks left open."""

import argparse
import os
import re
import sys

MACRO = "tania_xeq"
FULL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M8")
RESERVED_LAYER = "M7"
SUPPLY_LAYER = "M9"
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class AbstractError(Exception):
    pass


# tech LEF rules
def read_tech(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'PROPERTY\s+\w+\s+"[^"]*"\s*;', "", text)
    text = re.sub(r"#[^\n]*", "", text)
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    if not units:
        raise AbstractError(f"{path}: no DATABASE MICRONS")
    dbu = int(units.group(1))
    layers = {}
    for match in re.finditer(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"\bTYPE ROUTING\b", body):
            continue
        width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
        simple = re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH((?:\s+[\d.]+)+)((?:\s+WIDTH(?:\s+[\d.]+)+)+)\s*;", body)
        if not width or not (simple or table):
            raise AbstractError(f"{path}: layer {match.group(1)} has no width or spacing")
        rule = {"width": round(float(width.group(1)) * dbu),
                "spacing": round(float(simple.group(1)) * dbu) if simple else 0, "table": None}
        if table:
            lengths = [round(float(value) * dbu) for value in table.group(1).split()]
            rows = []
            for row in re.findall(r"WIDTH((?:\s+[\d.]+)+)", table.group(2)):
                values = [round(float(value) * dbu) for value in row.split()]
                if len(values) != len(lengths) + 1:
                    raise AbstractError(f"{path}: layer {match.group(1)} has a ragged spacing table")
                rows.append((values[0], values[1:]))
            rule["table"] = (lengths, rows)
        layers[match.group(1)] = rule
    return dbu, layers


def spacing(rule, width, length):
    value = rule["spacing"]
    if rule["table"]:
        lengths, rows = rule["table"]
        row = [values for threshold, values in rows if width >= threshold][-1]
        column = max(index for index, threshold in enumerate(lengths) if length >= threshold)
        value = max(value, row[column])
    return value


def widest_spacing(rule):
    if not rule["table"]:
        return rule["spacing"]
    return max([rule["spacing"]] + [value for _, values in rule["table"][1] for value in values])


# DEF
def section(text, name, path, hint=""):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise AbstractError(f"{path}: no {name} section{hint}")
    return [part.strip() for part in re.split(r"\n\s*(?=- )", match.group(1)) if part.strip().startswith("-")]


def read_header(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise AbstractError(f"{path}: no UNITS or no rectangular DIEAREA")
    tracks = set(re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER " + RESERVED_LAYER + r" ;", text, re.M))
    if len(tracks) != 1:
        raise AbstractError(f"{path}: {len(tracks)} distinct {RESERVED_LAYER} TRACKS X statements, one expected")
    start, count, step = (int(value) for value in tracks.pop())
    return int(units.group(1)), tuple(int(value) for value in die.groups()), (start, count, step)


def reserved_tracks(text, path, die, tracks):
    if read_header(text, path)[1:] != (die, tracks):
        raise AbstractError(f"{path}: die or {RESERVED_LAYER} tracks differ from the final DEF")
    start, count, step = tracks
    reserved = set()
    hint = (". The final report deletes routing obstructions before it writes 6_final.def, "
            "so give the routed DEF as --blockages")
    for body in section(text, "BLOCKAGES", path, hint):
        layer = re.match(r"-\s+LAYER (\S+)", body)
        if not layer or layer.group(1) != RESERVED_LAYER:
            continue
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            x0, y0, x1, y1 = (int(value) for value in rect)
            index, offset = divmod((x0 + x1) // 2 - start, step)
            if offset or (x0 + x1) % 2 or not 0 <= index < count or y0 > die[1] or y1 < die[3]:
                raise AbstractError(f"{path}: {RESERVED_LAYER} blockage {rect} is not a track over the die height")
            reserved.add(start + index * step)
    if not reserved:
        raise AbstractError(f"{path}: no {RESERVED_LAYER} blockages{hint}")
    return sorted(reserved)


def read_pins(text, path):
    pins = []
    for body in section(text, "PINS", path):
        name = re.match(r"-\s+(\S+)", body).group(1)
        net = re.search(r"\+ NET (\S+)", body)
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        use = re.search(r"\+ USE (\w+)", body)
        if "+ POLYGON" in body or "+ VIA" in body:
            raise AbstractError(f"{path}: pin {name} has polygon or via shapes")
        shapes = []
        for port in (body.split("+ PORT")[1:] or [body]):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers or place.group(3) not in ORIENTS:
                raise AbstractError(f"{path}: pin {name} is not placed with a layer shape")
            x, y = int(place.group(1)), int(place.group(2))
            turn = ORIENTS[place.group(3)]
            for layer, *corners in layers:
                x0, y0 = turn(int(corners[0]), int(corners[1]))
                x1, y1 = turn(int(corners[2]), int(corners[3]))
                shapes.append((layer, (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))))
        pins.append({"name": name, "net": net.group(1) if net else name, "special": "+ SPECIAL" in body,
                     "direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    return pins


# Stripes of special wiring on one layer. Special wire ends are flush with their points
# unless a point gives its own extension.
def special_stripes(body, layer):
    stripes = []
    for wire in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", body)[1:]:
        wire = re.split(r"\+ (?!SHAPE|STYLE|MASK)|;", wire)[0].split()
        if len(wire) < 2 or wire[0] != layer:
            continue
        half = int(wire[1]) // 2
        points = re.findall(r"\( (\S+) (\S+)(?: (\d+))? \)", " ".join(wire[2:]))
        previous = None
        for x, y, extension in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            extension = int(extension) if extension else 0
            if previous:
                (ax, ay, ae), (bx, by) = previous, (x, y)
                if ax == bx:
                    stripes.append((ax - half, min(ay, by) - ae, ax + half, max(ay, by) + extension))
                elif ay == by:
                    stripes.append((min(ax, bx) - ae, ay - half, max(ax, bx) + extension, ay + half))
                else:
                    raise AbstractError(f"{layer} wire ( {ax} {ay} ) ( {bx} {by} ) is not orthogonal")
            previous = (x, y, extension)
    return stripes


# rectangle sets
def cover(box, holes, axis):
    """Rectangles covering box less the holes, cut into slabs across the given axis."""
    other = 1 - axis
    cuts = sorted({box[axis], box[axis + 2]} | {min(max(hole[side], box[axis]), box[axis + 2])
                                                  for hole in holes for side in (axis, axis + 2)})
    slabs = []
    for low, high in zip(cuts, cuts[1:]):
        spans, position = [], box[other]
        crossing = sorted((hole[other], hole[other + 2]) for hole in holes if hole[axis] < high and hole[axis + 2] > low)
        for start, end in crossing:
            if start > position:
                spans.append((position, min(start, box[other + 2])))
            position = max(position, end)
        if position < box[other + 2]:
            spans.append((position, box[other + 2]))
        if slabs and slabs[-1][1] == low and slabs[-1][2] == spans:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, spans])
    rects = []
    for low, high, spans in slabs:
        for start, end in spans:
            rects.append((low, start, high, end) if axis == 0 else (start, low, end, high))
    return rects


def obstruction(box, holes):
    columns, rows = cover(box, holes, 0), cover(box, holes, 1)
    return columns if len(columns) <= len(rows) else rows


def bloat(rect, amount, box):
    return (max(rect[0] - amount, box[0]), max(rect[1] - amount, box[1]),
            min(rect[2] + amount, box[2]), min(rect[3] + amount, box[3]))


# abstract
def build(final_def, blockage_def, tech_lef):
    tech_dbu, rules = read_tech(tech_lef)
    for layer in FULL_LAYERS + (RESERVED_LAYER, SUPPLY_LAYER):
        if layer not in rules:
            raise AbstractError(f"{tech_lef}: no routing layer {layer}")
    with open(final_def) as handle:
        text = handle.read()
    dbu, die, tracks = read_header(text, final_def)
    if dbu != tech_dbu or die[:2] != (0, 0):
        raise AbstractError(f"{final_def}: units {dbu} (tech {tech_dbu}) or die origin {die[:2]} not supported")
    if blockage_def == final_def:
        reserved = reserved_tracks(text, final_def, die, tracks)
    else:
        with open(blockage_def) as handle:
            reserved = reserved_tracks(handle.read(), blockage_def, die, tracks)
    pins = read_pins(text, final_def)

    supplies = {}
    specials = {re.match(r"-\s+(\S+)", body).group(1): body for body in section(text, "SPECIALNETS", final_def)}
    for pin in pins:
        if not pin["special"]:
            continue
        if pin["use"] not in ("POWER", "GROUND") or pin["net"] not in specials:
            raise AbstractError(f"{final_def}: special pin {pin['name']} is not a supply with special wiring")
        stripes = sorted(set(special_stripes(specials[pin["net"]], SUPPLY_LAYER)))
        declared = sorted(set(rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER))
        if not stripes or stripes != declared:
            raise AbstractError(f"{final_def}: {pin['name']} has {len(stripes)} {SUPPLY_LAYER} straps in its "
                                f"special wiring and {len(declared)} in its pin")
        supplies[pin["name"]] = stripes
    if sorted(pin["use"] for pin in pins if pin["special"]) != ["GROUND", "POWER"]:
        raise AbstractError(f"{final_def}: one power and one ground pin expected")

    signals = [pin for pin in pins if not pin["special"]]
    for pin in signals:
        if pin["direction"] is None or len(pin["shapes"]) != 1:
            raise AbstractError(f"{final_def}: pin {pin['name']} needs a direction and exactly one shape")

    # Each pin keeps the widest spacing of its layer clear around it, because the obstruction is
    # wide and the layer's spacing table asks the most of a wide neighbour.
    obstructions = {}
    for layer in FULL_LAYERS:
        clearance = widest_spacing(rules[layer])
        holes = [bloat(rect, clearance, die) for pin in signals for shape, rect in pin["shapes"] if shape == layer]
        obstructions[layer] = obstruction(die, holes)

    # Each strip keeps the spacing that the table asks of a wide neighbour (0.072 um on M7, the tech
    # sets USEMINSPACING OBS OFF), because the router counts an obstruction at its drawn width and
    # ignores DESIGNRULEWIDTH. Between two strips a 0.016 um sliver is left over the unreserved
    # tracks. It keeps top-level wires off them, since M7 is routed on grid and M6 and M8 are closed.
    rule = rules[RESERVED_LAYER]
    half = rule["width"] // 2 + spacing(rule, die[2] - die[0], die[3] - die[1])
    strips = [(x - half, die[1], x + half, die[3]) for x in reserved]
    obstructions[RESERVED_LAYER] = obstruction(die, strips)
    return {"dbu": dbu, "die": die, "signals": signals, "supplies": supplies, "pins": pins,
            "obstructions": obstructions, "order": [layer for layer in rules if layer in obstructions],
            "reserved": reserved}


def write(abstract, path, source):
    dbu = abstract["dbu"]
    decimals = len(str(dbu)) - 1

    def um(*values):
        return " ".join(f"{value / dbu:.{decimals}f}" for value in values)

    die = abstract["die"]
    lines = [f"# Generated by make views (scripts/abstract_lef.py) from {os.path.basename(source)} of the routed block; do not edit",
             "VERSION 5.8 ;",
             'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", f"  DATABASE MICRONS {dbu} ;", "END UNITS", "",
             f"MACRO {MACRO}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  FOREIGN {MACRO} 0 0 ;",
             f"  SIZE {um(die[2])} BY {um(die[3])} ;", "  SYMMETRY X Y ;"]

    def pin(name, direction, use, shapes):
        lines.extend([f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"])
        layer = None
        for shape_layer, rect in shapes:
            if shape_layer != layer:
                lines.append(f"      LAYER {shape_layer} ;")
                layer = shape_layer
            lines.append(f"        RECT {um(*rect)} ;")
        lines.extend(["    END", f"  END {name}"])

    for signal in abstract["signals"]:
        pin(signal["name"], signal["direction"], signal["use"], signal["shapes"])
    for supply in abstract["pins"]:
        if supply["special"]:
            pin(supply["name"], supply["direction"] or "INOUT", supply["use"],
                [(SUPPLY_LAYER, rect) for rect in abstract["supplies"][supply["name"]]])

    lines.append("  OBS")
    for layer in abstract["order"]:
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"      RECT {um(*rect)} ;" for rect in abstract["obstructions"][layer])
    lines.extend(["  END", f"END {MACRO}", "", "END LIBRARY", ""])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="LEF to write")
    parser.add_argument("--def", dest="final_def", required=True, help="final DEF of the block")
    parser.add_argument("--blockages", help="DEF that still holds the M7 blockages (default: --def)")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    args = parser.parse_args()
    try:
        abstract = build(args.final_def, args.blockages or args.final_def, args.tech_lef)
    except (AbstractError, OSError) as error:
        sys.exit(f"abstract_lef: {error}")
    write(abstract, args.output, args.final_def)
    counts = {layer: len(rects) for layer, rects in abstract["obstructions"].items()}
    print(f"abstract_lef: {args.output}: {len(abstract['signals'])} signal pins, "
          f"{sum(len(rects) for rects in abstract['supplies'].values())} supply straps, "
          f"{len(abstract['reserved'])} {RESERVED_LAYER} tracks open, obstruction rectangles {counts}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Which windows of the DRC grid an ECO changed, and which sign-off DRC draws checked them."""

import argparse
import math
import os
import re
import sys

from drc_windows import DrawError, die_from_def, read_draw

FILL_PREFIXES = ("FILLER", "DECAP")
WIRE_HALF_UM = 0.01
PLACEMENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                       r"(N|S|E|W|FN|FS|FE|FW)(?:\s+\+.*)?", re.S)


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise DrawError(f"{', '.join(paths)}: no MACRO with a SIZE")
    return sizes


def components(path):
    """Every component of a DEF as name: (master, x, y, orientation), in microns."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise DrawError(f"{path}: no UNITS or COMPONENTS")
    dbu = int(units.group(1))
    cells = {}
    for statement in section.group(2).split(";")[:-1]:
        statement = statement.strip()
        match = PLACEMENT.fullmatch(statement)
        if not match:
            raise DrawError(f"{path}: unparsed or unplaced component '{statement[:80]}'")
        name, master, x, y, orientation = match.groups()
        cells[name] = (master, int(x) / dbu, int(y) / dbu, orientation)
    if len(cells) != int(section.group(1)):
        raise DrawError(f"{path}: COMPONENTS declares {section.group(1)}, {len(cells)} read")
    return cells


def box(cell, sizes):
    master, x, y, orientation = cell
    if master not in sizes:
        raise DrawError(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def changes(before, after, sizes):
    """Each changed cell as (kind, name, master, boxes); a moved or resized cell has its old and new box."""
    found = []
    for name, cell in after.items():
        old = before.get(name)
        if old is None:
            found.append(("added", name, cell[0], [box(cell, sizes)]))
        elif old[0] != cell[0]:
            found.append(("resized", name, f"{old[0]} to {cell[0]}", [box(old, sizes), box(cell, sizes)]))
        elif old[1:] != cell[1:]:
            found.append(("moved", name, cell[0], [box(old, sizes), box(cell, sizes)]))
    for name, cell in before.items():
        if name not in after:
            found.append(("removed", name, cell[0], [box(cell, sizes)]))
    return found


def kind_of(kind, master):
    if not master.startswith(FILL_PREFIXES):
        return kind
    return "fill " + ("replaced" if kind in ("resized", "moved") else kind)


def windows_of(boxes, pitch_x, pitch_y, columns, rows):
    """Windows that a box overlaps by some area; a box that only abuts a window edge stays out of it."""
    touched = set()
    for x0, y0, x1, y1 in boxes:
        for column in range(max(0, math.floor(x0 / pitch_x)), min(columns, math.ceil(x1 / pitch_x))):
            for row in range(max(0, math.floor(y0 / pitch_y)), min(rows, math.ceil(y1 / pitch_y))):
                if min(x1, (column + 1) * pitch_x) > max(x0, column * pitch_x) and \
                        min(y1, (row + 1) * pitch_y) > max(y0, row * pitch_y):
                    touched.add((column, row))
    return touched


def net_wiring(path):
    """The routing text of every net of a DEF, by name."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise DrawError(f"{path}: no UNITS or NETS")
    nets = {}
    for statement in section.group(2).split(";")[:-1]:
        match = re.fullmatch(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise DrawError(f"{path}: unparsed net '{statement.strip()[:80]}'")
        nets[match.group(1)] = match.group(2)
    if len(nets) != int(section.group(1)):
        raise DrawError(f"{path}: NETS declares {section.group(1)}, {len(nets)} read")
    return int(units.group(1)), nets


def wire_boxes(text, dbu):
    """Boxes of the wire paths of one net, from their points; vias and RECT patches lie on them.

    A path is a line, so each box is widened by a little to give it an area."""
    boxes = []
    for path in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b", text)[1:]:
        xs, ys, x, y = [], [], None, None
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
            x = x if px == "*" else int(px) / dbu
            y = y if py == "*" else int(py) / dbu
            if x is None or y is None:
                raise DrawError(f"wire path starts with '*': {path.strip()[:80]}")
            xs.append(x)
            ys.append(y)
        if xs:
            boxes.append((min(xs) - WIRE_HALF_UM, min(ys) - WIRE_HALF_UM, max(xs) + WIRE_HALF_UM, max(ys) + WIRE_HALF_UM))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="final DEF before the ECO")
    parser.add_argument("--after", required=True, help="final DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with cell sizes (repeat for each)")
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--wiring", action="store_true",
                        help="also report the windows of rerouted nets' wiring (not required to be checked)")
    parser.add_argument("draws", nargs="*", help="output folders of sign-off DRC runs of the ECO layout")
    args = parser.parse_args()

    # grid and changes
    try:
        die = die_from_def(args.after)
        if die_from_def(args.before) != die:
            raise DrawError(f"{args.before} and {args.after} have different dies")
        sizes = cell_sizes(args.lef)
        found = changes(components(args.before), components(args.after), sizes)
    except (OSError, DrawError) as error:
        print(f"ERROR {error}")
        return 1
    if not found:
        print(f"ERROR no cell differs between {args.before} and {args.after}")
        return 1
    width, height = die
    columns, rows = math.ceil(width / args.window_um), math.ceil(height / args.window_um)
    pitch_x, pitch_y = width / columns, height / rows
    print(f"die {width:.3f} x {height:.3f} um: {columns} x {rows} = {columns * rows} windows "
          f"of {pitch_x:.3f} x {pitch_y:.3f} um")

    by_window = {}
    counts = {}
    for kind, name, master, boxes in found:
        fill = master.startswith(FILL_PREFIXES)
        touched = windows_of(boxes, pitch_x, pitch_y, columns, rows)
        if not touched:
            print(f"ERROR {kind} {name} lies outside the die")
            return 1
        for window in touched:
            by_window.setdefault(window, []).append((kind_of(kind, master), fill))
        counts[kind_of(kind, master)] = counts.get(kind_of(kind, master), 0) + 1
        if not fill:
            spans = "; ".join(f"{b[0]:.3f} {b[1]:.3f} {b[2]:.3f} {b[3]:.3f}" for b in boxes)
            print(f"  {kind:8s} {name} ({master}) at {spans}: {' '.join(map(str, sorted(touched)))}")
    order = ["added", "removed", "resized", "moved", "fill added", "fill removed", "fill replaced"]
    print("changes: " + ", ".join(f"{counts[k]} {k}" for k in order if k in counts))
    eco = set(by_window)
    logic = {w for w, items in by_window.items() if any(not fill for _, fill in items)}
    print(f"ECO windows: {len(eco)}, {len(logic)} with logic cells and {len(eco - logic)} with fill only")
    print("  " + " ".join(map(str, sorted(eco))))

    if args.wiring:
        try:
            dbu, old_nets = net_wiring(args.before)
            _, new_nets = net_wiring(args.after)
            rerouted = [name for name, text in new_nets.items() if old_nets.get(name) != text]
            gone = [name for name in old_nets if name not in new_nets]
            wired = set()
            for name in rerouted:
                wired |= windows_of(wire_boxes(new_nets[name], dbu), pitch_x, pitch_y, columns, rows)
                if name in old_nets:
                    wired |= windows_of(wire_boxes(old_nets[name], dbu), pitch_x, pitch_y, columns, rows)
            for name in gone:
                wired |= windows_of(wire_boxes(old_nets[name], dbu), pitch_x, pitch_y, columns, rows)
        except (OSError, DrawError) as error:
            print(f"ERROR {error}")
            return 1
        print(f"wiring: {len(rerouted)} nets new or rerouted, {len(gone)} gone; their wire paths touch "
              f"{len(wired)} windows, {len(wired - eco)} of them outside the ECO windows (not required)")

    # draws
    errors = 0
    checked = {}
    drawn = set()
    for folder in args.draws:
        try:
            windows, unplaced, violations, markers = read_draw(folder, pitch_x, pitch_y, columns, rows)
        except (OSError, ValueError, DrawError) as error:
            print(f"ERROR {error}")
            errors += 1
            continue
        label = os.path.basename(os.path.normpath(folder))
        hits = sorted(windows & eco)
        drawn |= windows
        for window in hits:
            checked.setdefault(window, []).append(label)
        print(f"draw {label}: {len(windows)} windows placed, {len(unplaced)} unplaced; "
              f"drc_violations {violations:g}, stock markers {markers}; ECO windows {len(hits)}: "
              f"{' '.join(map(str, hits)) or 'none'}")
        if violations:
            print(f"FAIL {folder}: {violations:g} DRC violations")
            errors += 1
    if args.wiring:
        print(f"wiring: {len(wired & drawn)} of its {len(wired)} windows checked, "
              f"{len((wired - eco) & drawn)} of the {len(wired - eco)} outside the ECO windows (not required)")

    print("ECO window, draws that checked it, cells changed:")
    for window in sorted(eco):
        kinds = {}
        for kind, _ in by_window[window]:
            kinds[kind] = kinds.get(kind, 0) + 1
        text = ", ".join(f"{kinds[k]} {k}" for k in order if k in kinds)
        print(f"  {str(window):9s} {' '.join(checked.get(window, [])) or '-':40s} {text}")

    print("map, north row first (ECO window: draws that checked it, 9 for nine or more, E unchecked; "
          "other windows: .)")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            window = (column, row)
            if window in eco:
                line += str(min(len(checked[window]), 9)) if window in checked else "E"
            else:
                line += "."
        print("  " + line)
    print(f"checked {len(checked)} of {len(eco)} ECO windows in {len(args.draws)} draws, at least")
    if errors:
        print(f"FAIL {errors} draw(s) unreadable or with violations")
        return 1
    missing = sorted(eco - set(checked))
    if missing:
        print(f"FAIL {len(missing)} ECO windows never checked: {' '.join(map(str, missing))}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

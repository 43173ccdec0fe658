#!/usr/bin/env python3
"""Which DRC windows a set of sign-off DRC draws checked, and how much of the die they cover.

Each draw is the output folder of one 'signoff run ... --only drc' (or of a whole run). The DRC
check clips the GDS to one window per file, drc/window*.gds, with the shapes that touch the window
and a halo of about 0.6 um. The window is found from the extent of the routing layers: vertical
layers (M3, M5, M7) give its x span and horizontal ones (M2, M4, M6) its y span, and the window
of the die's grid (columns and rows of die / ceil(die / 10 um)) whose span, widened by the halo,
holds them is the one checked. A clip whose shapes fit two windows (they lie within the halo of a
window edge) is left unplaced and counted apart: the coverage is then a lower bound.
A file that does not sit on the grid, a draw without windows or figures, or a window drawn twice in
one draw is an error. With --require-all, windows left unchecked fail the run.
"""

import argparse
import json
import math
import os
import re
import sys

VERTICAL = {(30, 0), (50, 0), (70, 0)}  # M3, M5, M7
HORIZONTAL = {(20, 0), (40, 0), (60, 0)}  # M2, M4, M6
HALO_UM = 0.8  # the clips reach 0.6 to 0.65 um beyond their window


class DrawError(Exception):
    pass


def die_from_def(path):
    with open(path) as handle:
        text = handle.read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not area:
        raise DrawError(f"{path}: no UNITS or rectangular DIEAREA")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(v) / dbu for v in area.groups())
    return x1 - x0, y1 - y0


def macro_boxes(def_path, lef_paths):
    """Placed outlines of the macros named in the LEF files, from the DEF's COMPONENTS."""
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", match.group(2), re.M)
            if not size:
                raise DrawError(f"{path}: macro {match.group(1)} has no SIZE")
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise DrawError(f"{', '.join(lef_paths)}: no MACRO with a SIZE")
    with open(def_path) as handle:
        text = handle.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise DrawError(f"{def_path}: no COMPONENTS")
    boxes = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             components.group(1)):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes.append((name, (x0, y0, x0 + w, y0 + h)))
    if not boxes:
        raise DrawError(f"{def_path}: none of the LEF files' macros is placed")
    return boxes


def macro_share(column, row, pitch_x, pitch_y, boxes):
    x0, y0, x1, y1 = column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y
    area = 0.0
    for _, (bx0, by0, bx1, by1) in boxes:
        area += max(0.0, min(x1, bx1) - max(x0, bx0)) * max(0.0, min(y1, by1) - max(y0, by0))
    return area / (pitch_x * pitch_y)


def locate(low, high, pitch, count, path, axis):
    """The window indices on one axis whose span, widened by the halo, holds the shapes' span.

    Over a macro the routing layers may stop short of the window's edges, so the window is the one
    that holds the shapes rather than the one whose edges they reach. Shapes within a halo of a
    window edge fit two windows; the caller then leaves the clip unplaced."""
    fits = [i for i in range(count) if low >= i * pitch - HALO_UM and high <= (i + 1) * pitch + HALO_UM]
    if not fits:
        raise DrawError(f"{path}: {axis} span {low:.3f} to {high:.3f} um fits no single window")
    return fits


def window_of(path, pitch_x, pitch_y, columns, rows):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DrawError(f"{path}: unreadable GDS ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DrawError(f"{path}: {len(tops)} top cells, expected 1")
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = tops[0].dbbox_per_layer(index)
        if box.empty():
            continue
        if (info.layer, info.datatype) in VERTICAL:
            xs += [box.left, box.right]
        if (info.layer, info.datatype) in HORIZONTAL:
            ys += [box.bottom, box.top]
    if not xs or not ys:
        raise DrawError(f"{path}: no routing shapes to place the window by")
    columns_fit = locate(min(xs), max(xs), pitch_x, columns, path, "x")
    rows_fit = locate(min(ys), max(ys), pitch_y, rows, path, "y")
    if len(columns_fit) > 1 or len(rows_fit) > 1:
        return None
    return columns_fit[0], rows_fit[0]


def read_draw(folder, pitch_x, pitch_y, columns, rows):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise DrawError(f"{folder}: no report.json")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    if not isinstance(figures.get("drc_violations"), (int, float)):
        raise DrawError(f"{folder}: report.json has no drc_violations figure")
    drc = os.path.join(folder, "drc")
    files = sorted(f for f in os.listdir(drc) if re.fullmatch(r"window\d+\.gds", f)) if os.path.isdir(drc) else []
    if not files:
        raise DrawError(f"{folder}: no drc/window*.gds")
    windows, unplaced = {}, []
    for name in files:
        window = window_of(os.path.join(drc, name), pitch_x, pitch_y, columns, rows)
        if window is None:
            unplaced.append(name)
            continue
        if window in windows:
            raise DrawError(f"{folder}: window {window} in both {windows[window]} and {name}")
        windows[window] = name
    return set(windows), unplaced, figures["drc_violations"], figures.get("drc_stock_markers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--require-all", action="store_true", help="fail unless every window was checked")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="a macro LEF (repeat for each), to tell how much of each unchecked window macros cover")
    parser.add_argument("draws", nargs="+", help="output folders of sign-off DRC runs")
    args = parser.parse_args()

    errors = 0
    try:
        width, height = die_from_def(args.def_file)
    except (OSError, DrawError) as error:
        print(f"ERROR {error}")
        return 1
    columns, rows = math.ceil(width / args.window_um), math.ceil(height / args.window_um)
    pitch_x, pitch_y = width / columns, height / rows
    boxes = []
    if args.macro_lef:
        try:
            boxes = macro_boxes(args.def_file, args.macro_lef)
        except (OSError, AttributeError, DrawError) as error:
            print(f"ERROR macros: {error}")
            return 1
    total = columns * rows
    print(f"die {width:.3f} x {height:.3f} um: {columns} x {rows} = {total} windows of {pitch_x:.3f} x {pitch_y:.3f} um")

    counts = {}
    unplaced_all = 0
    for folder in args.draws:
        try:
            windows, unplaced, violations, markers = read_draw(folder, pitch_x, pitch_y, columns, rows)
        except (OSError, ValueError, DrawError) as error:
            print(f"ERROR {error}")
            errors += 1
            continue
        new = len(windows - set(counts))
        for window in windows:
            counts[window] = counts.get(window, 0) + 1
        unplaced_all += len(unplaced)
        print(f"draw {folder}: {len(windows)} windows placed, {len(unplaced)} unplaced, {new} not in earlier draws, "
              f"{len(counts)} of {total} so far; drc_violations {violations:g}, stock markers {markers}")
        if unplaced:
            print(f"  unplaced: {', '.join(unplaced)}")
        if violations:
            print(f"FAIL {folder}: {violations:g} DRC violations")
            errors += 1

    under_macro = {(c, r) for c in range(columns) for r in range(rows)
                   if boxes and macro_share(c, r, pitch_x, pitch_y, boxes) >= 0.5}
    print("map, north row first (digit: draws that checked the window, 9 for nine or more; "
          "unchecked: m at least half under a macro, . otherwise):")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            n = counts.get((column, row), 0)
            line += str(min(n, 9)) if n else ("m" if (column, row) in under_macro else ".")
        print("  " + line)
    covered = len(counts)
    print(f"covered {covered} of {total} windows ({100.0 * covered / total:.1f}%) in {len(args.draws)} draws, "
          f"at least; {unplaced_all} clips left unplaced")
    unchecked = {(c, r) for c in range(columns) for r in range(rows)} - set(counts)
    if boxes:
        print(f"macros: {len(boxes)} placed; {len(under_macro)} windows at least half under one, "
              f"{len(under_macro & set(counts))} of them checked; "
              f"{len(unchecked & under_macro)} of the {len(unchecked)} unchecked windows are at least half under one")
    if errors:
        print(f"FAIL {errors} draw(s) unreadable or with violations")
        return 1
    if args.require_all and covered < total:
        missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - set(counts))
        print(f"FAIL {total - covered} windows never checked, first {missing[:8]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

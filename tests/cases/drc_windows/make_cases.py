#!/usr/bin/env python3
"""Write the inputs of the DRC window coverage script's cases into a build folder.

The die is 30 x 20 um, so the window grid is 3 x 2 windows of 10 um. Each window file holds two
vertical M3 shapes at the ends of its x span and two horizontal M4 shapes at the ends of its y
span; a window's clip reaches 0.6 um beyond it, as the sign-off clips do. The draw 'edge' has a
clip whose shapes lie within the halo of a window edge, which the script leaves unplaced, and
die_macro.def places a 10 um block over the middle window of the north row. Nothing here is committed output:
the folder is rebuilt on every run.
"""

import json
import os
import shutil
import sys

import klayout.db as db

DIE = (30.0, 20.0)
HALO = 0.6


def window_gds(path, x0, y0, x1, y1):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tania_xeq")
    m3 = layout.layer(30, 0)
    m4 = layout.layer(40, 0)
    for x in (x0, x1 - 0.024):
        top.shapes(m3).insert(db.DBox(x, y0, x + 0.024, y1))
    for y in (y0, y1 - 0.024):
        top.shapes(m4).insert(db.DBox(x0, y, x1, y + 0.024))
    layout.write(path)


def draw(folder, windows, violations=0, report=True):
    os.makedirs(os.path.join(folder, "drc"))
    if report is True:
        report = {"figures": {"drc_violations": violations, "drc_stock_markers": 0}}
    if report is not None:
        with open(os.path.join(folder, "report.json"), "w") as handle:
            json.dump(report, handle)
    for number, box in enumerate(windows):
        window_gds(os.path.join(folder, "drc", f"window{number}.gds"), *box)


def cell(column, row):
    """The span of a clip of one window: the window and its halo."""
    return (column * 10.0 - HALO, row * 10.0 - HALO, column * 10.0 + 10.0 + HALO, row * 10.0 + 10.0 + HALO)


def main(out):
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    with open(os.path.join(out, "die.def"), "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN tania_xeq ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     "DIEAREA ( 0 0 ) ( 30000 20000 ) ;\nEND DESIGN\n")
    with open(os.path.join(out, "die_macro.def"), "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN tania_xeq ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     "DIEAREA ( 0 0 ) ( 30000 20000 ) ;\nCOMPONENTS 2 ;\n"
                     "- u_block block + FIXED ( 10000 10000 ) N ;\n"
                     "- u_cell INVx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;\nEND COMPONENTS\nEND DESIGN\n")
    with open(os.path.join(out, "block.lef"), "w") as handle:
        handle.write("VERSION 5.8 ;\nMACRO block\n  CLASS BLOCK ;\n  SIZE 10.000 BY 10.000 ;\nEND block\n"
                     "END LIBRARY\n")
    with open(os.path.join(out, "no_size.lef"), "w") as handle:
        handle.write("VERSION 5.8 ;\nMACRO block\n  CLASS BLOCK ;\nEND block\nEND LIBRARY\n")
    with open(os.path.join(out, "no_die.def"), "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN tania_xeq ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
    draw(f"{out}/south", [cell(0, 0), cell(1, 0), cell(2, 0)])
    draw(f"{out}/north", [cell(0, 1), cell(1, 1), cell(2, 1)])
    draw(f"{out}/no_report", [cell(0, 0)], report=None)
    draw(f"{out}/no_figure", [cell(0, 0)], report={"figures": {}})
    draw(f"{out}/no_windows", [])
    draw(f"{out}/edge", [(9.5, 2.0, 10.5, 8.0)])
    draw(f"{out}/two_windows", [(-0.6, -0.6, 20.6, 10.6)])
    draw(f"{out}/off_grid", [(4.4, 4.4, 15.6, 15.6)])
    draw(f"{out}/outside", [cell(3, 0)])
    draw(f"{out}/twice", [cell(1, 1), cell(1, 1)])
    draw(f"{out}/violations", [cell(2, 1)], violations=2)
    draw(f"{out}/unreadable", [])
    with open(os.path.join(out, "unreadable", "drc", "window0.gds"), "w") as handle:
        handle.write("not a layout\n")


if __name__ == "__main__":
    main(sys.argv[1])

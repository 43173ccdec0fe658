#!/usr/bin/env python3
"""Write the inputs of the ECO window script's cases into a build folder.

The die is 30 x 20 um, a grid of 3 x 2 windows of 10 um, and the draws are made as in the DRC
window cases. Between before.def and after.def a buffer in window (0, 0) gives way to a gate, a
logic cell moves onto the edge of windows (0, 1) and (1, 1), a fill cell in (1, 0) is replaced, and
a cell in (2, 0) moves up to abut (2, 1) without entering it, so the ECO windows are (0, 0), (0, 1),
(1, 0), (1, 1) and (2, 0). One net is rerouted from (0, 0) into the north row.
"""

import importlib.util
import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("drc_cases", os.path.join(HERE, "..", "drc_windows", "make_cases.py"))
drc_cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(drc_cases)

SIZES = {"BUFx8_ASAP7_75t_L": (0.648, 0.27), "ICGx5p33DC_ASAP7_75t_L": (2.592, 0.27),
         "INVx1_ASAP7_75t_L": (0.162, 0.27), "FILLER_ASAP7_75t_L": (0.108, 0.27),
         "DECAPx1_ASAP7_75t_L": (0.216, 0.27)}

BEFORE = [("u_buffer", "BUFx8_ASAP7_75t_L", 2000, 2000), ("u_logic", "INVx1_ASAP7_75t_L", 9000, 12000),
          ("u_edge", "INVx1_ASAP7_75t_L", 25000, 5000), ("u_keep", "INVx1_ASAP7_75t_L", 25000, 15000),
          ("FILLER_1", "FILLER_ASAP7_75t_L", 15000, 3000)]
AFTER = [("u_gate", "ICGx5p33DC_ASAP7_75t_L", 2000, 2000), ("u_logic", "INVx1_ASAP7_75t_L", 9900, 12000),
         ("u_edge", "INVx1_ASAP7_75t_L", 25000, 9730), ("u_keep", "INVx1_ASAP7_75t_L", 25000, 15000),
         ("FILLER_1", "DECAPx1_ASAP7_75t_L", 15000, 3000)]
NET_BEFORE = "- n1 ( u_buffer Y ) ( u_keep A ) + USE SIGNAL\n  + ROUTED M2 ( 1000 1000 ) ( 5000 * ) ;\n"
NET_AFTER = "- n1 ( u_gate GCLK ) ( u_keep A ) + USE SIGNAL\n  + ROUTED M2 ( 1000 15000 ) ( 25000 * ) ;\n"


def write_def(path, cells, nets, die=(30000, 20000), extra="", declared=None):
    lines = ["VERSION 5.8 ;", "DESIGN tania_xeq ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
             f"COMPONENTS {len(cells) + bool(extra) if declared is None else declared} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in cells]
    if extra:
        lines.append(extra)
    lines += ["END COMPONENTS", f"NETS 1 ;\n{nets}END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(out):
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    with open(os.path.join(out, "cells.lef"), "w") as handle:
        handle.write("VERSION 5.8 ;\n")
        for master, (width, height) in SIZES.items():
            handle.write(f"MACRO {master}\n  CLASS CORE ;\n  SIZE {width} BY {height} ;\nEND {master}\n")
        handle.write("END LIBRARY\n")

    write_def(f"{out}/before.def", BEFORE, NET_BEFORE)
    write_def(f"{out}/after.def", AFTER, NET_AFTER)
    write_def(f"{out}/unknown_master.def", AFTER[:-1] + [("u_new", "NOTACELL_ASAP7_75t_L", 5000, 5000)], NET_AFTER)
    write_def(f"{out}/other_die.def", AFTER, NET_AFTER, die=(40000, 20000))
    write_def(f"{out}/unplaced.def", AFTER, NET_AFTER, extra="    - u_loose INVx1_ASAP7_75t_L + UNPLACED ;")
    write_def(f"{out}/count.def", AFTER, NET_AFTER, declared=len(AFTER) + 1)
    write_def(f"{out}/outside.def", AFTER + [("u_far", "INVx1_ASAP7_75t_L", 31000, 5000)], NET_AFTER)
    write_def(f"{out}/star.def", AFTER, NET_AFTER.replace("( 1000 15000 )", "( * 15000 )"))

    cell = drc_cases.cell
    drc_cases.draw(f"{out}/south", [cell(0, 0), cell(1, 0), cell(2, 0)])
    drc_cases.draw(f"{out}/north", [cell(0, 1), cell(1, 1)])
    drc_cases.draw(f"{out}/north_edge", [(9.5, 12.0, 10.5, 18.0), cell(1, 1)])
    drc_cases.draw(f"{out}/north_violations", [cell(0, 1), cell(1, 1)], violations=1)
    drc_cases.draw(f"{out}/no_report", [cell(0, 1), cell(1, 1)], report=None)


if __name__ == "__main__":
    main(sys.argv[1])

#!/usr/bin/env python3
"""Write the inputs of the wiring window script's cases into a build folder.

The die is 50 x 30 um, a DRC window grid of 5 x 3 windows of 10 um, with a made-up technology LEF.
Between start.def and changed.def three nets are rerouted, and six of their 12 windows are each
reached by one feature alone:

  (1, 0)  n_flag's new M2 wire, whose half-width end crosses x = 10 um by 4 nm
  (0, 1)  the M3 enclosure of n_flag's new via, 5 nm past y = 10 um
  (1, 2)  the side of n_flag's new M2 wire at y = 19.995 um
  (0, 2)  n_flag's old wire, which the final DEF no longer has
  (3, 0)  the RECT patch at the end of n_patch's new wire
  (4, 1)  n_clock's new M3 wire at its nondefault width of 36 nm

Two windows must stay out. (2, 1) holds the unchanged n_keep, and new wires of n_flag, n_patch and
n_clock abut each of its four edges. (4, 2) is where n_clock's TAPER wire would reach at the
nondefault width.
same.def lists n_flag's wiring in another order and direction. In power.def one of the two power
stripes moves by 10 nm, so its 100 nm width reaches (1, 1), while its flush ends keep it out of the
north row, and the stripe that stays in column 4 must not be listed.
The coverage draws are made as in the DRC window cases, and the coverage report of the unreached
cases is one that scripts/drc_windows.py writes for the south row alone.
"""

import importlib.util
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("drc_cases", os.path.join(HERE, "..", "drc_windows", "make_cases.py"))
drc_cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(drc_cases)

# The quoted property holds a WIDTH that the reader must not take for M2's.
TECH_LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PROPERTY LEF58_MADEUP "
    WIDTH 0.5 ;
  " ;
  WIDTH 0.018 ; # default
END M2

LAYER V2
  TYPE CUT ;
  WIDTH 0.018 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M3

LAYER V3
  TYPE CUT ;
  WIDTH 0.024 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
END M4

VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.010 -0.012 0.010 0.012 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.015 -0.009 0.015 0.009 ;
END VIA12

VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.015 -0.009 0.015 0.009 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M3 ;
    RECT -0.009 -0.015 0.009 0.015 ;
END VIA23

VIA VIA34 DEFAULT
  LAYER M3 ;
    RECT -0.009 -0.020 0.009 0.020 ;
  LAYER V3 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M4 ;
    RECT -0.020 -0.012 0.020 0.012 ;
END VIA34

END LIBRARY
"""

VIAS = """VIAS 1 ;
    - via34_power + VIARULE M4_M3 + CUTSIZE 24 24  + LAYERS M3 V3 M4  + CUTSPACING 30 30  + ENCLOSURE 10 10 12 12  + ROWCOL 2 2  ;
END VIAS
NONDEFAULTRULES 1 ;
    - NDR_WIDE
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36
    ;
END NONDEFAULTRULES
"""

COMPONENTS = [("u_a", "INVx1_MADEUP", 2000, 1800), ("u_b", "INVx1_MADEUP", 9000, 5000),
              ("u_c", "INVx1_MADEUP", 33000, 5000), ("u_spare", "NAND2x1_MADEUP", 15000, 4800),
              ("u_keep", "INVx1_MADEUP", 25000, 15000)]

PINS = """PINS 1 ;
    - out + NET n_keep + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 29988 15000 ) N ;
END PINS
"""


def power(x):
    return ("    - VDD ( * VDD ) + USE POWER\n"
            f"      + ROUTED M4 100 + SHAPE STRIPE ( {x} 500 ) ( {x} 19960 )\n"
            "      NEW M4 100 + SHAPE STRIPE ( 45000 500 ) ( 45000 19960 )\n"
            f"      NEW M4 0 + SHAPE STRIPE ( {x} 1000 ) via34_power ;\n")


FLAG_START = ("    - n_flag ( u_a Y ) ( u_b A ) + USE SIGNAL\n"
              "      + ROUTED M2 ( 2000 2000 ) ( 8000 * )\n"
              "      NEW M2 ( 2000 25000 ) ( 5000 * )\n"
              "      NEW M1 ( 2000 2000 ) VIA12 ;\n")
FLAG_SAME = ("    - n_flag ( u_b A ) ( u_a Y )\n"
             "      + USE SIGNAL + ROUTED M1 ( 2000 2000 ) VIA12\n"
             "      NEW M2 ( 5000 25000 ) ( 2000 * )\n"
             "      NEW M2 ( 8000 2000 ) ( 2000 * ) ;\n")
FLAG_CHANGED = ("    - n_flag ( u_a Y ) ( u_spare A ) ( u_b A ) + USE SIGNAL\n"
                "      + ROUTED M2 ( 2000 2000 ) ( 9995 * )\n"
                "      NEW M3 ( 5000 2000 ) ( * 9990 )\n"
                "      NEW M2 ( 5000 9990 ) VIA23\n"
                "      NEW M2 ( 12000 19995 ) ( 18000 * )\n"
                "      NEW M2 ( 12000 15000 ) ( 19991 * )\n"
                "      NEW M1 ( 2000 2000 ) VIA12 ;\n")
PATCH_START = ("    - n_patch ( u_spare Y ) ( u_c A ) + USE SIGNAL\n"
               "      + ROUTED M2 ( 22000 5000 ) ( 26000 * ) ;\n")
PATCH_CHANGED = ("    - n_patch ( u_spare Y ) ( u_c A ) + USE SIGNAL\n"
                 "      + ROUTED M2 ( 22000 5000 ) ( 29950 * ) RECT ( 0 -9 60 9 )\n"
                 "      NEW M2 ( 22000 9991 ) ( 26000 * ) ;\n")
KEEP = ("    - n_keep ( u_keep Y ) ( PIN out ) + USE SIGNAL\n"
        "      + ROUTED M2 ( 25000 15000 ) ( 27000 * )\n"
        "      NEW M2 ( 27000 15000 ) VIA23\n"
        "      NEW M3 ( 27000 15000 ) ( * 15000 ) VIA34\n"
        "      NEW M4 ( 27000 15000 ) ( 29988 * ) ;\n")
CLOCK_START = ("    - n_clock ( u_a A ) ( u_c B ) + USE CLOCK + NONDEFAULTRULE NDR_WIDE\n"
               "      + ROUTED M3 ( 32000 13000 ) ( * 16000 )\n"
               "      NEW M2 TAPER ( 32000 13000 ) ( 35000 * ) ;\n")
CLOCK_CHANGED = ("    - n_clock ( u_a A ) ( u_c B ) + USE CLOCK + NONDEFAULTRULE NDR_WIDE\n"
                 "      + ROUTED M3 ( 39985 13000 ) ( * 16000 )\n"
                 "      NEW M3 ( 25000 20018 ) ( * 22000 )\n"
                 "      NEW M2 TAPER ( 30009 13000 ) ( 33000 * )\n"
                 "      NEW M2 TAPER ( 35000 25000 ) ( 39985 * ) ;\n")
NEW_NET = ("    - n_new ( u_spare Y ) ( u_b B ) + USE SIGNAL\n"
           "      + ROUTED M2 ( 22000 3000 ) ( 24000 * ) ;\n")
START = [FLAG_START, PATCH_START, KEEP, CLOCK_START]
CHANGED = [FLAG_CHANGED, PATCH_CHANGED, KEEP, CLOCK_CHANGED]


def write_def(path, nets, power_x=9950, components=COMPONENTS, die=(50000, 30000), declared=None):
    text = ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN tania_xeq ;\n"
            f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;\n" + VIAS +
            f"COMPONENTS {len(components)} ;\n" +
            "".join(f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n" for name, master, x, y in components) +
            "END COMPONENTS\n" + PINS + "SPECIALNETS 1 ;\n" + power(power_x) + "END SPECIALNETS\n" +
            f"NETS {len(nets) if declared is None else declared} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n")
    with open(path, "w") as handle:
        handle.write(text)


def main(out):
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    with open(os.path.join(out, "tech.lef"), "w") as handle:
        handle.write(TECH_LEF)

    # wiring
    write_def(f"{out}/start.def", START)
    write_def(f"{out}/same.def", [KEEP, CLOCK_START, FLAG_SAME, PATCH_START])
    write_def(f"{out}/changed.def", CHANGED)
    write_def(f"{out}/new_net.def", CHANGED + [NEW_NET])
    write_def(f"{out}/removed_net.def", [FLAG_CHANGED, PATCH_CHANGED, CLOCK_CHANGED])
    with open(f"{out}/new_nets.txt", "w") as handle:
        handle.write("# made-up list\nn_new\n\n")
    with open(f"{out}/removed_nets.txt", "w") as handle:
        handle.write("n_keep\n")
    write_def(f"{out}/power.def", START, power_x=9960)
    write_def(f"{out}/unparsed.def", [FLAG_CHANGED.replace("( * 9990 )", "( * 9990 ) BOGUS")] + CHANGED[1:])
    write_def(f"{out}/unparsed_start.def", START[:3] + [CLOCK_START.replace("+ USE CLOCK", "+ USE CLOCK + SUBNET s1")])
    write_def(f"{out}/count.def", CHANGED, declared=5)
    write_def(f"{out}/star.def", [FLAG_CHANGED.replace("ROUTED M2 ( 2000 2000 )", "ROUTED M2 ( * 2000 )")] + CHANGED[1:])
    write_def(f"{out}/outside.def", CHANGED[:1] + [PATCH_CHANGED.replace("( 29950 * )", "( 29950 * ) ( 51000 * )")]
              + CHANGED[2:])
    write_def(f"{out}/moved.def", CHANGED,
              components=COMPONENTS[:1] + [("u_b", "INVx1_MADEUP", 9216, 5000)] + COMPONENTS[2:])
    write_def(f"{out}/other_die.def", CHANGED, die=(60000, 30000))

    # coverage draws
    cell = drc_cases.cell
    south = [cell(column, 0) for column in range(5)]
    north = [cell(column, row) for row in (1, 2) for column in range(5)]
    drc_cases.draw(f"{out}/south", south)
    drc_cases.draw(f"{out}/north", north)
    drc_cases.draw(f"{out}/north_violations", north, violations=1)

    # unreached: a whole-die report of the south row alone, and copies with one fault each
    with open(os.path.join(out, "south_report.txt"), "w") as handle:
        subprocess.run([sys.executable, os.path.join(HERE, "..", "..", "..", "scripts", "drc_windows.py"),
                        "--require-all", "--def", f"{out}/start.def", f"{out}/south"], stdout=handle)
    with open(os.path.join(out, "south_report.txt")) as handle:
        report = handle.read()
    if "covered 5 of 15 windows" not in report:
        sys.exit(f"make_cases: unexpected coverage report\n{report}")
    with open(os.path.join(out, "wrong_count.txt"), "w") as handle:
        handle.write(report.replace("covered 5 of 15", "covered 6 of 15"))
    with open(os.path.join(out, "no_map.txt"), "w") as handle:
        handle.write("".join(line for line in report.splitlines(True) if not line.startswith("  ")))

    # A die of 31.001 um puts the window edges off the DEF grid, so the boxes must round outward.
    write_def(f"{out}/odd_die.def", START, die=(31001, 20000))
    with open(os.path.join(out, "odd_report.txt"), "w") as handle:
        handle.write("die 31.001 x 20.000 um: 4 x 2 = 8 windows of 7.750 x 10.000 um\n"
                     "map, north row first (digit: draws that checked the window, 9 for nine or more; "
                     "unchecked: m at least half under a macro, . otherwise):\n"
                     "  1m.1\n  2111\n"
                     "covered 6 of 8 windows (75.0%) in 2 draws, at least; 0 clips left unplaced\n")


if __name__ == "__main__":
    main(sys.argv[1])

#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed or routed DEF."""

import argparse
import os
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
MACRO = re.compile(r"^fakeram")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--maximum", type=float, default=32.0, help="percent of cells that may be SLVT")
    arguments = parser.parse_args()

    try:
        with open(arguments.def_path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL SLVT share: {error}")
        return 1
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"FAIL SLVT share: no COMPONENTS section in {arguments.def_path}")
        return 1
    declared = int(section.group(1))

    counts = {}
    physical = 0
    macros = 0
    components = 0
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = COMPONENT.match(statement)
        if not match:
            print(f"FAIL SLVT share: unparsed component {statement.strip()[:100]!r}")
            return 1
        components += 1
        master = match.group(2)
        if MACRO.match(master):
            macros += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            print(f"FAIL SLVT share: cell {master} has no threshold flavour")
            return 1
        counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
    if components != declared:
        print(f"FAIL SLVT share: {components} components read, {declared} declared")
        return 1

    cells = sum(counts.values())
    if not cells:
        print("FAIL SLVT share: no standard cells")
        return 1
    share = 100.0 * counts.get("SL", 0) / cells
    flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    figure = (f"{os.path.basename(arguments.def_path)}, {share:.1f}% SLVT of {cells} cells ({flavours}; {physical} tap or fill cells and {macros} macros "
              f"left out), limit {arguments.maximum:.0f}%")
    if share >= arguments.maximum:
        print(f"FAIL SLVT share: {figure}")
        return 1
    print(f"PASS SLVT share: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Table of the flag path class, channel bits, tuser[1] and tready arcs before and after the ECO.

Each report holds lines `lane L <path> <slack ps> <start>` from flow/limit_flags_timing.tcl for
one corner; a report without every line fails. Sign-off's slack check judges setup and hold, so
paths under the margins here are listed as notes, not failures.
"""

import argparse
import re
import sys

PATHS = ["flag 30 slots", "flag 30 pointer", "flag 31 slots", "flag 31 pointer", "channels", "tuser1", "tready"]


def fail(message):
    print(f"FAIL flag timing: {message}")
    sys.exit(1)


def read(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    if f"corner {corner} {'max' if corner == 'ss' else 'min'}" not in lines:
        fail(f"{path} is not a report of corner {corner}")
    values = {}
    for line in lines:
        match = re.match(r"^lane (\d) (.+?) (-?\d+\.\d) (\S+)$", line)
        if match:
            values[(int(match.group(1)), match.group(2))] = (float(match.group(3)), match.group(4))
        elif line.startswith("lane "):
            fail(f"{path}: unparsed line {line}")
    for lane in (0, 1):
        for name in PATHS:
            if (lane, name) not in values:
                fail(f"{path} has no line for lane {lane} {name}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--eco", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--setup-margin", type=float, default=0.0)
    parser.add_argument("--hold-margin", type=float, default=6.0)
    parser.add_argument("--strict", action="store_true", help="fail on a path under a margin")
    args = parser.parse_args()

    before = [read(args.release[0], "ss"), read(args.release[1], "ff")]
    after = [read(args.eco[0], "ss"), read(args.eco[1], "ff")]
    print(f"{'lane':<5}{'path':<18}{'setup SS before':>16}{'after':>8}{'hold FF before':>16}{'after':>8}  (ps)")
    misses = []
    for lane in (0, 1):
        for name in PATHS:
            row = [before[0][(lane, name)][0], after[0][(lane, name)][0], before[1][(lane, name)][0], after[1][(lane, name)][0]]
            print(f"{lane:<5}{name:<18}{row[0]:>16.1f}{row[1]:>8.1f}{row[2]:>16.1f}{row[3]:>8.1f}")
            if name.startswith("flag") and row[1] < args.setup_margin:
                misses.append(f"lane {lane} {name} setup {row[1]:.1f} ps, from {after[0][(lane, name)][1]}")
            if name.startswith("flag") and row[3] < args.hold_margin:
                misses.append(f"lane {lane} {name} hold {row[3]:.1f} ps, from {after[1][(lane, name)][1]}")
    for miss in misses:
        print(f"{'MISS' if args.strict else 'note'} flag timing: {miss}")
    if misses and args.strict:
        return 1
    if not misses:
        print(f"flag timing: every flag path has {args.setup_margin:g} ps of setup at SS and {args.hold_margin:g} ps of hold at FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())

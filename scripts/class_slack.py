#!/usr/bin/env python3
"""Worst setup slack by path class, from a stage's endpoint slack list (flow/stage_slack.tcl).

The classes are the loop stages and units of scripts/worst_paths.py, by endpoint; a path from an
input port is a class of its own, since its budget is the port's.
"""

import argparse
import re
import sys

from worst_paths import stage


def classify(end, start):
    if "/" not in start and not start.startswith("clk"):
        return "from input " + re.sub(r"\[\d+\]$", "", start)
    if "/" not in end:
        return "to output " + re.sub(r"\[\d+\]$", "", end)
    return stage(end)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slacks", help="endpoint slack list")
    args = parser.parse_args()

    worst = {}
    with open(args.slacks) as handle:
        header = handle.readline()
        if not header.startswith("# "):
            sys.exit(f"FAIL class slack: {args.slacks} has no header line")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL class slack: {args.slacks}:{number} is not 'endpoint slack startpoint'")
            end, slack, start = fields[0], float(fields[1]), fields[2]
            name = classify(end, start)
            best = worst.get(name)
            count = (best[2] if best else 0) + (slack < 0)
            if best is None or slack < best[0]:
                worst[name] = (slack, f"{start} -> {end}", count)
            else:
                worst[name] = (best[0], best[1], count)
    if not worst:
        sys.exit(f"FAIL class slack: {args.slacks} lists no endpoint")
    print(header.strip())
    print(f"{'class':40s} {'worst':>8s} {'failing':>8s}  worst path")
    for name, (slack, path, count) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{name:40s} {slack:8.1f} {count:8d}  {path}")


if __name__ == "__main__":
    main()

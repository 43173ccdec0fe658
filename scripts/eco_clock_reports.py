#!/usr/bin/env python3
"""Read the SRAM clock reports of flow/sram_clock_report.tcl, one corner a file."""

import re
import sys

ARRIVAL = re.compile(r"^clock \S+: SRAM (\S+) at ([-0-9.]+) ps")
REGISTERS = re.compile(r"^clock \S+: (\d+) registers, insertion ([-0-9.]+) min ([-0-9.]+) mean ([-0-9.]+) max, skew ([-0-9.]+) ps")
SLEW = re.compile(r"^slew \S+ (\S+): ([-0-9.]+) ps at clk, driven by (\S+)")
HOLD = re.compile(r"^hold \S+ (\S+): worst ([-0-9.]+) ps of (\d+) inputs, at (\S+); (\d+) inputs without a path")
SETUP = re.compile(r"^setup \S+ (\S+): ([-0-9.]+) ps")


def read_report(path):
    """Arrival, slew, hold and setup figures of one report; fails on a report without them."""
    report = {"arrival": {}, "slew": {}, "hold": {}, "setup": {}, "registers": None}
    with open(path) as handle:
        for line in handle:
            if match := ARRIVAL.match(line):
                report["arrival"][match[1]] = float(match[2])
            elif match := REGISTERS.match(line):
                report["registers"] = {"count": int(match[1]), "min": float(match[2]), "mean": float(match[3]),
                                       "max": float(match[4]), "skew": float(match[5])}
            elif match := SLEW.match(line):
                report["slew"][match[1]] = (float(match[2]), match[3])
            elif match := HOLD.match(line):
                report["hold"][match[1]] = (float(match[2]), int(match[3]), match[4], int(match[5]))
            elif match := SETUP.match(line):
                report["setup"][match[1]] = float(match[2])
    macros = set(report["arrival"])
    if len(macros) != 8 or report["registers"] is None or set(report["slew"]) != macros \
            or set(report["hold"]) != macros:
        print(f"FAIL SRAM clocks: {path} lacks arrivals, slews or hold for eight SRAMs")
        sys.exit(1)
    return report

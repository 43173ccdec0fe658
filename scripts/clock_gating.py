#!/usr/bin/env python3
"""Share of flip-flops whose clock comes from a clock gate, traced through the clock tree."""

import argparse
import os
import re
import sys

from netlist import Netlist, NetlistError

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV)")
TIE = re.compile(r"^TIE")


def drivers(netlist):
    outputs = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "H", "L", "QN", "Q", "CON", "SN", "rd_out"):
                outputs[net] = (name, pin)
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--minimum", type=float, default=90.0, help="percent of flops behind a gate")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL clock gating: {error}")
        return 1
    driven_by = drivers(netlist)
    aliases = netlist.aliases

    def source(net):
        """The gate or port at the root of a clock net, through buffers and inverters."""
        for _ in range(100):
            net = aliases.get(net, net)
            if net == arguments.clock:
                return "root", None
            if net not in driven_by:
                return "undriven", net
            instance, pin = driven_by[net]
            master, pins = netlist.instances[instance]
            if GATE.match(master) and pin == "GCLK":
                return "gate", instance
            if BUFFER.match(master):
                net = pins.get("A")
                continue
            return "logic", instance
        return "loop", net

    gated = 0
    ungated = 0
    always_on = 0
    others = {}
    # Spare flops (flow/spare_cells.tcl) have their clock pins tied and are counted apart.
    spares = sum(1 for name, (master, _) in netlist.instances.items() if FLOP.match(master) and name.startswith("spare_"))
    flops = [(name, pins) for name, (master, pins) in netlist.instances.items()
             if FLOP.match(master) and not name.startswith("spare_")]
    if not flops:
        print(f"FAIL clock gating: no flops in {arguments.netlist}")
        return 1
    for name, pins in flops:
        kind, where = source(pins.get("CLK"))
        if kind == "gate":
            enable = aliases.get(netlist.instances[where][1].get("ENA"))
            enable = netlist.instances[where][1].get("ENA") if enable is None else enable
            driver = driven_by.get(enable)
            if enable in ("1'b1", "1'h1") or (driver and TIE.match(netlist.instances[driver[0]][0])
                                             and driver[1] == "H"):
                always_on += 1
            else:
                gated += 1
        elif kind == "root":
            ungated += 1
        else:
            others.setdefault(kind, []).append((name, where))

    for kind, items in others.items():
        print(f"{len(items)} flops with a clock from {kind}, e.g. {items[0][0]} ({items[0][1]})")
    share = 100.0 * gated / len(flops)
    figure = (f"{os.path.basename(arguments.netlist)}, {share:.1f}% of {len(flops)} flops behind a clock gate ({gated} gated, {ungated} on the root, "
              f"{always_on} behind a gate tied on), limit {arguments.minimum:.0f}%"
              + (f", {spares} spare flops apart" if spares else ""))
    if others or share < arguments.minimum:
        print(f"FAIL clock gating: {figure}")
        return 1
    print(f"PASS clock gating: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

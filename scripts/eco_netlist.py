#!/usr/bin/env python3
"""Apply the SRAM clock gating ECO to the synthesized release 1.0 netlist.

Each SRAM macro's clock pin is moved to the output of a new clock gate in its wrapper, named as
synthesis names the RTL patch's gate, with the macro's chip enable as enable and scan_en as test
enable. Everything else stays as synthesis left it, so that the layout, which carries the same
change, can be proved register by register against this netlist.
"""

import argparse
import re
import sys

MACRO = re.compile(r"^(\s*)(fakeram_256x64|fakeram7_64x256) \\(\S+)\.u_macro\s+\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\),?\s*$")


def fail(message):
    print(f"FAIL eco netlist: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate-cell", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.read().split("\n")

    gates = []
    wrapper = None
    for number, line in enumerate(lines):
        if match := MACRO.match(line):
            wrapper = match[3]
            pins = {}
            continue
        if wrapper is None:
            continue
        if match := PIN.match(line):
            pins[match[1]] = (number, match[2])
        if line.strip() == ");":
            if "clk" not in pins or "ce_in" not in pins:
                fail(f"{wrapper}.u_macro has no clk or ce_in connection")
            clock_line, clock_net = pins["clk"]
            gated = f"\\{wrapper}.macro_clk "
            lines[clock_line] = lines[clock_line].replace(f".clk({clock_net})", f".clk({gated})")
            gates.append((wrapper, clock_net, pins["ce_in"][1], gated))
            wrapper = None

    if len(gates) != 8:
        fail(f"{len(gates)} SRAM macros found, 8 expected")
    tops = [number for number, line in enumerate(lines) if line.startswith("module tania_xeq")]
    ends = [number for number, line in enumerate(lines) if line.strip() == "endmodule"]
    if len(tops) != 1 or not ends or ends[-1] < tops[0]:
        fail("no single module tania_xeq")

    # The gated clocks are declared at the head of the module, ahead of their use at the macros.
    header_end = next((number for number in range(tops[0], len(lines)) if lines[number].rstrip().endswith(");")), None)
    if header_end is None:
        fail("the port list of tania_xeq does not end")
    added = []
    for wrapper, clock_net, enable_net, gated in gates:
        added += [f"  {args.gate_cell} \\{wrapper}.u_gate_macro.u_icg  (",
                  f"    .GCLK({gated}),",
                  f"    .CLK({clock_net}),",
                  f"    .ENA({enable_net}),",
                  "    .SE(scan_en)",
                  "  );"]
    lines[ends[-1]:ends[-1]] = added
    lines[header_end + 1:header_end + 1] = [f"  wire {gated};" for _, _, _, gated in gates]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"eco netlist: {len(gates)} clock gates added, written to {args.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the reset hold ECO netlist: release 1.1's final netlist with the ECO's gates and pin moves.

The edit lines are those that the ECO writes:
  cell NAME MASTER PIN=NET ...    a new gate and its connections
  pin INSTANCE PIN OLD_NET NEW_NET  a pin moved from one net to another
A moved pin must be on OLD_NET in the netlist, so that the netlist and the ECO database cannot
drift apart.
"""

import argparse
import re
import sys

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print(f"FAIL reset hold netlist: {message}")
    sys.exit(1)


def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if SIMPLE.match(plain) else f"\\{plain} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = []
    moves = []
    for number, line in enumerate(open(args.edits), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "cell" and len(fields) >= 4 and all("=" in field for field in fields[3:]):
            cells.append((fields[1], fields[2], [field.split("=", 1) for field in fields[3:]]))
        elif fields[0] == "pin" and len(fields) == 5:
            moves.append(fields[1:])
        else:
            fail(f"{args.edits}:{number} is neither a cell nor a pin line")
    if not cells or not moves:
        fail(f"{len(cells)} cells and {len(moves)} pin moves in {args.edits}")

    # pin moves
    wanted = {verilog_name(instance) for instance, _, _, _ in moves}
    spans = {}
    for match in re.finditer(r"(?m)^ *\S+ +(\\\S+ |[A-Za-z_][\w$]*) *\(", text):
        if match.group(1) in wanted:
            spans[match.group(1)] = (match.start(), text.index(";", match.end()))
    statements = {name: text[start:end] for name, (start, end) in spans.items()}
    for instance, pin, old, new in moves:
        name = verilog_name(instance)
        if name not in statements:
            fail(f"instance {instance} not found")
        connection = re.compile(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)")
        found = connection.findall(statements[name])
        if found != [verilog_name(old).strip()]:
            fail(f"{instance}.{pin} is on {found}, not {old}")
        statements[name] = connection.sub(f".{pin}({verilog_name(new)})", statements[name], count=1)
    for name, (start, end) in sorted(spans.items(), key=lambda item: -item[1][0]):
        text = text[:start] + statements[name] + text[end:]

    # new nets and gates
    declared = set(re.findall(r"(?m)^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text))
    new_nets = sorted({net for _, _, pins in cells for pin, net in pins if verilog_name(net).strip() not in declared})
    first_instance = re.search(r"(?m)^\s*[A-Za-z_]\w*\s+\S+\s*\(\.", text)
    if not first_instance:
        fail("no instance in the netlist")
    wires = "".join(f" wire {verilog_name(net)};\n" for net in new_nets)
    text = text[:first_instance.start()] + wires + text[first_instance.start():]
    gates = "".join(
        f" {master} {verilog_name(name)} (" + ",\n    ".join(f".{pin}({verilog_name(net)})" for pin, net in pins) + ");\n"
        for name, master, pins in cells)
    end = text.rindex("endmodule")
    text = text[:end] + gates + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"reset hold netlist: {len(cells)} gates, {len(moves)} pin moves, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()

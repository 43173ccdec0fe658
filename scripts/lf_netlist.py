#!/usr/bin/env python3
"""Write the limit flag ECO netlist: release 2.1's final netlist with the ECO's pin edits.

Each edit line is `instance pin old_net new_net`, with `-` for a pin that had no net. The old
net must be the one the netlist gives, so that the netlist and the ECO database cannot drift.
"""

import argparse
import re
import sys

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print(f"FAIL lf netlist: {message}")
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
    edits = []
    for number, line in enumerate(open(args.edits), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{args.edits}:{number} is not 'instance pin old_net new_net'")
        edits.append(fields)
    if not edits:
        fail("no edits")

    declared = set(re.findall(r"(?m)^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+(?: )?)\s*;", text))
    wanted = {verilog_name(instance) for instance, _, _, _ in edits}
    spans = {}
    for match in re.finditer(r"(?m)^ *\S+ +(\\\S+ |[A-Za-z_][\w$]*) *\(", text):
        if match.group(1) in wanted:
            spans[match.group(1)] = (match.start(), text.index(";", match.end()))
    statements = {name: text[start:end] for name, (start, end) in spans.items()}
    new_nets = []
    for instance, pin, old, new in edits:
        name = verilog_name(instance)
        if name not in statements:
            fail(f"instance {instance} not found")
        statement = statements[name]
        connection = re.compile(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)")
        found = connection.findall(statement)
        if old == "-":
            if found:
                fail(f"{instance}.{pin} is on {found[0]}, not unconnected")
            statement = statement.replace("(", f"(.{pin}({verilog_name(new)}),\n    ", 1)
        else:
            if found != [verilog_name(old).strip()]:
                fail(f"{instance}.{pin} is on {found}, not {old}")
            statement = connection.sub(f".{pin}({verilog_name(new)})", statement, count=1)
        statements[name] = statement
        if verilog_name(new).strip() not in declared and verilog_name(new) not in declared and new not in new_nets:
            new_nets.append(new)
    for name, (start, end) in sorted(spans.items(), key=lambda item: -item[1][0]):
        text = text[:start] + statements[name] + text[end:]

    first_instance = re.search(r"(?m)^\s*[A-Za-z_]\w*\s+\S+\s*\(\.", text)
    if not first_instance:
        fail("no instance in the netlist")
    wires = "".join(f" wire {verilog_name(net)};\n" for net in new_nets)
    text = text[:first_instance.start()] + wires + text[first_instance.start():]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"lf netlist: {len(edits)} pin edits, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()

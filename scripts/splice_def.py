#!/usr/bin/env python3
"""Put the routed nets of one DEF into another.

Each net named in --nets takes its NETS entry (connections and wiring) from --routed, and every
other line of --base stays as it is. Vias that the routed entries use and the base lacks are
added to its VIAS section.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL splice: {message}")
    sys.exit(1)


def sections(lines):
    """Start and end line of each top-level section."""
    found = {}
    start = None
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS)\s+\d+\s*;", line)
        if match:
            start = (match.group(1), number)
        elif start and line.startswith(f"END {start[0]}"):
            found[start[0]] = (start[1], number)
            start = None
    return found


def entries(lines, first, last):
    """Entries between a section's header and its END line, by name."""
    found = {}
    order = []
    current = None
    for number in range(first + 1, last):
        line = lines[number]
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = [match.group(1), number]
        if current is None:
            if line.strip():
                fail(f"line {number + 1} is outside any entry: {line.strip()[:60]}")
            continue
        if line.rstrip().endswith(";"):
            found[current[0]] = (current[1], number)
            order.append(current[0])
            current = None
    if current is not None:
        fail(f"entry {current[0]} has no end")
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [name for name in open(args.nets).read().split() if name]
    if not names:
        fail("no nets to splice")

    base_sections = sections(base)
    routed_sections = sections(routed)
    for name in ("NETS", "VIAS"):
        if name not in base_sections or name not in routed_sections:
            fail(f"a DEF has no {name} section")
    base_nets, _ = entries(base, *base_sections["NETS"])
    routed_nets, _ = entries(routed, *routed_sections["NETS"])
    base_vias, _ = entries(base, *base_sections["VIAS"])
    routed_vias, routed_via_order = entries(routed, *routed_sections["VIAS"])

    replacement = {}
    used_vias = set()
    for name in names:
        if name not in base_nets:
            fail(f"net {name} is not in the base DEF")
        if name not in routed_nets:
            fail(f"net {name} is not routed in {args.routed}")
        first, last = routed_nets[name]
        text = routed[first:last + 1]
        if not any("+ ROUTED" in line for line in text):
            fail(f"net {name} has no wiring in {args.routed}")
        replacement[base_nets[name][0]] = (base_nets[name][1], text)
        for line in text:
            used_vias.update(re.findall(r"\)\s+(\S+)\s*(?:;|$)", line))
    new_vias = [via for via in routed_via_order if via in used_vias and via not in base_vias]

    output = []
    number = 0
    vias_first, vias_last = base_sections["VIAS"]
    while number < len(base):
        line = base[number]
        if number == vias_first and new_vias:
            count = len(base_vias) + len(new_vias)
            output.append(re.sub(r"\d+", str(count), line, count=1))
        elif number == vias_last and new_vias:
            for via in new_vias:
                first, last = routed_vias[via]
                output.extend(routed[first:last + 1])
            output.append(line)
        elif number in replacement:
            last, text = replacement[number]
            output.extend(text)
            number = last + 1
            continue
        else:
            output.append(line)
        number += 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {len(names)} nets from {args.routed}, {len(new_vias)} vias added")


if __name__ == "__main__":
    main()

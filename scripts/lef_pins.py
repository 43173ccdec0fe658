#!/usr/bin/env python3
"""Compare a block abstract's size, signal pins and pin shapes with those of a reference abstract."""

import argparse
import re
import sys


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL lef pins: {path} holds no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        if re.search(r"USE (POWER|GROUND) ;", pin):
            continue
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(line.rstrip(" ;").split()[1:])))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    return macro.group(1), size.groups() if size else None, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    name, size, pins = read_abstract(args.lef)
    reference_name, reference_size, reference_pins = read_abstract(args.reference)
    problems = []
    if name != reference_name:
        problems.append(f"macro {name}, reference {reference_name}")
    if size != reference_size or size is None:
        problems.append(f"size {size}, reference {reference_size}")
    if not pins:
        problems.append("no signal pins")
    for pin in sorted(set(reference_pins) - set(pins)):
        problems.append(f"{pin} missing")
    for pin in sorted(set(pins) - set(reference_pins)):
        problems.append(f"{pin} not in the reference")
    for pin in sorted(set(pins) & set(reference_pins)):
        if pins[pin] != reference_pins[pin]:
            problems.append(f"{pin} {pins[pin]}, reference {reference_pins[pin]}")
    if problems:
        print(f"FAIL lef pins: {len(problems)} differences from {args.reference}: {'; '.join(problems[:8])}")
        sys.exit(1)
    print(f"PASS lef pins: {len(pins)} signal pins and the size {size[0]} x {size[1]} um equal {args.reference}'s")


if __name__ == "__main__":
    main()

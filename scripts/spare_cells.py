#!/usr/bin/env python3
"""Count and check the spare cells (instances named spare_*) of a placed or routed DEF."""

import argparse
import gzip
import os
import re
import sys

from netlist import Netlist, NetlistError

SPARE = re.compile(r"^spare_c(\d+)_\w+$")
TIE = re.compile(r"^TIE(LO|HI)")
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASS = re.compile(r"^(CORE (WELLTAP|SPACER|ANTENNACELL)|ENDCAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$", re.S)
LOCATION = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class SpareError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise SpareError(f"{path}: {error}")


# LEF: sizes and classes of masters, sizes of sites

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None:
                name, kind = words[1], words[0]
                (masters if kind == "MACRO" else sites)[name] = {"class": "", "size": None}
            elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name is not None and words[0] == "CLASS":
                entry = masters[name] if kind == "MACRO" else sites[name]
                entry["class"] = " ".join(words[1:])
            elif name is not None and words[0] == "SIZE" and len(words) >= 4:
                entry = masters[name] if kind == "MACRO" else sites[name]
                entry["size"] = (float(words[1]), float(words[3]))
    return masters, sites


# Liberty: pin directions only

def read_directions(paths):
    directions = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            match = cell_pattern.match(line)
            if match:
                cell, pin = match.group(1), None
                directions.setdefault(cell, {})
                continue
            match = pin_pattern.match(line)
            if match and cell is not None:
                pin = match.group(1)
                continue
            match = direction_pattern.match(line)
            if match and cell is not None and pin is not None:
                directions[cell][pin] = match.group(1)
                pin = None
    return directions


# DEF

def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SpareError(f"no {name} section in {path}")
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    if len(statements) != int(match.group(1)):
        raise SpareError(f"{path}: {len(statements)} entries in {name}, {match.group(1)} declared")
    return statements


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SpareError(f"no UNITS in {path}")
    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = COMPONENT.match(statement)
        if not match:
            raise SpareError(f"{path}: unparsed component {statement[:100]!r}")
        name, master, rest = match.groups()
        place = LOCATION.search(rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    ports = {}
    for statement in section(text, "PINS", path):
        match = re.match(r"-\s+(\S+).*?\+\s*DIRECTION\s+(\w+)", statement, re.S)
        if not match:
            raise SpareError(f"{path}: unparsed pin {statement[:100]!r}")
        ports[match.group(1)] = match.group(2)
    nets = {}
    pins = {}
    for statement in section(text, "NETS", path):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise SpareError(f"{path}: unparsed net {statement[:100]!r}")
        name = words[1]
        connections = CONNECTION.findall(statement.split("+", 1)[0])
        nets[name] = connections
        for instance, pin in connections:
            pins[(instance, pin)] = name
    rows = [tuple(int(value) if value.lstrip("-").isdigit() else value for value in row) for row in ROW.findall(text)]
    if not rows:
        raise SpareError(f"no ROW in {path}")
    return int(units.group(1)), components, ports, nets, pins, rows


def core_box(rows, sites, units, path):
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites or sites[site]["size"] is None:
            raise SpareError(f"{path}: row site {site} is in no LEF")
        width, height = (round(value * units) for value in sites[site]["size"])
        boxes.append((x, y, x + max(across - 1, 0) * step_x + width, y + max(up - 1, 0) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs (sites, sizes, classes)")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files (pin directions)")
    parser.add_argument("--netlist", help="netlist of the same stage, whose spares must match the DEF")
    parser.add_argument("--min-share", type=float, default=0.8, help="percent of the other placed cells")
    parser.add_argument("--max-share", type=float, default=1.5, help="percent of the other placed cells")
    parser.add_argument("--used", help="an ECO's list of the spares it wired (gates.txt), which must drive a load")
    arguments = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)

    try:
        masters, sites = read_lef(arguments.lef)
        directions = read_directions(arguments.liberty)
        units, components, ports, nets, pins, rows = read_def(arguments.def_path)
        core = core_box(rows, sites, units, arguments.def_path)
    except SpareError as error:
        print(f"FAIL spare cells: {error}")
        return 1

    # spares and the other placed cells
    spares = {}
    cells = 0
    physical = 0
    for name, component in components.items():
        master = component["master"]
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                fail(f"{name}: a spare's name must read spare_c<cluster>_<kind>")
                continue
            spares[name] = int(match.group(1))
        elif PHYSICAL_NAME.match(master) or PHYSICAL_CLASS.match(masters.get(master, {}).get("class", "")):
            physical += 1
        elif component["status"] != "UNPLACED":
            cells += 1
    if not spares:
        print(f"FAIL spare cells: no spare cells in {arguments.def_path}")
        return 1
    used = set()
    if arguments.used:
        for line in read_text(arguments.used).splitlines():
            if line.strip() and not line.startswith("#"):
                fields = line.split()
                if len(fields) != 7:
                    print(f"FAIL spare cells: unparsed line in {arguments.used}: {line}")
                    return 1
                used.add(fields[4])
        for name in sorted(used - set(spares)):
            fail(f"{name} is listed as used but is not a spare of the DEF")

    # ties
    def drivers(net):
        found = []
        for instance, pin in nets[net]:
            if instance == "PIN":
                if ports.get(pin) != "OUTPUT":
                    found.append((f"port {pin}", None))
                continue
            master = components.get(instance, {}).get("master")
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                found.append((f"{instance}/{pin} of unknown direction", None))
            elif direction != "input":
                found.append((f"{instance}/{pin} ({master})", master))
        return found

    for name in sorted(spares):
        master = components[name]["master"]
        if master not in directions:
            fail(f"{name}: master {master} is in no Liberty file")
            continue
        if TIE.match(master):
            continue
        if name in used:
            outputs = [pin for pin, direction in directions[master].items() if direction == "output"]
            for pin in outputs:
                net = pins.get((name, pin))
                if net is None or len(nets.get(net, [])) < 2:
                    fail(f"{name} is listed as used but its output {pin} drives nothing")
            continue
        for pin, direction in sorted(directions[master].items()):
            if direction != "input":
                continue
            clock = pin in ("CLK", "CLKN", "CK")
            net = pins.get((name, pin))
            if net is None:
                fail(f"{name} clock pin {pin} is not tied, it is unconnected" if clock
                     else f"{name} input {pin} is unconnected")
                continue
            sources = drivers(net)
            if len(sources) == 1 and sources[0][1] and TIE.match(sources[0][1]):
                continue
            source = ", ".join(text for text, _ in sources) or "nothing"
            fail(f"{name} clock pin {pin} is not tied, net {net} is driven by {source}" if clock
                 else f"{name} input {pin} on net {net} is driven by {source}, not by a tie cell")

    # places
    for name in sorted(spares):
        component = components[name]
        size = masters.get(component["master"], {}).get("size")
        if size is None:
            fail(f"{name}: master {component['master']} is in no LEF")
            continue
        if component["at"] is None:
            fail(f"{name} is not placed")
            continue
        width, height = (round(value * units) for value in size)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"]
        if x < core[0] or y < core[1] or x + width > core[2] or y + height > core[3]:
            fail(f"{name} at ({x / units:.3f}, {y / units:.3f}) um lies outside the core "
                 f"({core[0] / units:.3f}, {core[1] / units:.3f}) to ({core[2] / units:.3f}, {core[3] / units:.3f}) um")

    # netlist of the same stage
    if arguments.netlist:
        try:
            netlist = Netlist(arguments.netlist)
        except (OSError, NetlistError) as error:
            print(f"FAIL spare cells: {error}")
            return 1
        listed = {name for name in netlist.instances if name.startswith("spare_")}
        for name in sorted(listed ^ set(spares)):
            fail(f"{name} is in the {'netlist' if name in listed else 'DEF'} only")
        for name in sorted(listed & set(spares)):
            master, connections = netlist.instances[name]
            if master != components[name]["master"]:
                fail(f"{name} is {master} in the netlist, {components[name]['master']} in the DEF")
            for pin, net in sorted(connections.items()):
                placed_net = pins.get((name, pin))
                if net and (placed_net or "").replace("\\", "") != net.replace("\\", ""):
                    fail(f"{name}/{pin} is on {net} in the netlist, {placed_net} in the DEF")

    # counts
    by_master = {}
    for name in spares:
        master = components[name]["master"]
        by_master[master] = by_master.get(master, 0) + 1
    clusters = len(set(spares.values()))
    share = 100.0 * len(spares) / cells if cells else 0.0
    print(f"Spare cells of {os.path.basename(arguments.def_path)}: {len(spares)} in {clusters} clusters")
    used_by_master = {}
    for name in used & set(spares):
        master = components[name]["master"]
        used_by_master[master] = used_by_master.get(master, 0) + 1
    for master, count in sorted(by_master.items()):
        if used:
            print(f"  {master:<24} {count:5d}  used {used_by_master.get(master, 0):4d}  left {count - used_by_master.get(master, 0):4d}")
        else:
            print(f"  {master:<24} {count:5d}")
    if used:
        print("By cluster (used of the cluster's logic spares; centre, um)")
        for cluster in sorted(set(spares.values())):
            members = [name for name, number in spares.items() if number == cluster]
            points = [components[name]["at"] for name in members if components[name]["at"]]
            x = sum(point[0] for point in points) / len(points) / units
            y = sum(point[1] for point in points) / len(points) / units
            taken = sorted(name.split("_", 2)[2] for name in members if name in used)
            print(f"  spare_c{cluster:<4} {x:8.3f} {y:8.3f}  {len(taken):2d} used  {' '.join(taken)}")
    print(f"Share: {share:.2f}% of {cells} placed cells ({physical} tap, fill and physical cells and the spares "
          f"left out), limits {arguments.min_share:g}% to {arguments.max_share:g}%")
    if not arguments.min_share <= share <= arguments.max_share:
        fail(f"share {share:.2f}% of {cells} cells is outside {arguments.min_share:g}% to {arguments.max_share:g}%")

    for message in failures[:20]:
        print(f"FAIL spare cells: {message}")
    if len(failures) > 20:
        print(f"FAIL spare cells: {len(failures) - 20} more failures")
    if failures:
        return 1
    if used:
        print(f"PASS spare cells: {len(spares)} spares in {clusters} clusters, {len(used)} used and driving loads, "
              f"every other input tied, every spare inside the core")
        return 0
    print(f"PASS spare cells: {len(spares)} spares in {clusters} clusters, {share:.2f}%, every input tied, "
          f"every spare inside the core")
    return 0


if __name__ == "__main__":
    sys.exit(main())

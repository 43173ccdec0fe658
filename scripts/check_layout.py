#!/usr/bin/env python3
"""Hold the floorplan, the placed design and the flow settings to the layout and scan targets."""

import argparse
import glob
import math
import os
import re
import sys

UTILIZATION = (51.0, 53.0)
DIE_UM = (0.0, 0.0, 217.728, 145.26)
CORE_UM = (3.24, 2.16, 214.488, 143.1)
OUTLINE_TOLERANCE_UM = 0.0005
HALO_UM = 2.0
CHANNEL_UM = (9.5, 10.5)
FLUSH_UM = 0.05
LAYERS = ("M2", "M7")
CHAINS = 8
TREE_FANOUT = 32
FOLLOW_THROUGH = re.compile(r"^(BUF|HB|INV)")


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path, sites):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site = match.group(1)
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
            height = round(sites[site][1] * self.dbu)
            self.rows.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y + height))
        self.tracks = {}
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            axis, start, count, step, layer = match.groups()
            self.tracks.setdefault((layer, axis), (int(start), int(count), int(step)))
        self.components = {}
        for body in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", body)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", body)
            self.components[match.group(1)] = {
                "master": match.group(2),
                "location": (int(place.group(1)), int(place.group(2))) if place else None,
                "orient": place.group(3) if place else None,
                "halo": tuple(int(value) for value in halo.groups()) if halo else None,
            }
        self.pins = {}
        for body in self.section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", body).group(1)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", body)
            shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            box = None
            if place and shape:
                x, y = int(place.group(1)), int(place.group(2))
                x0, y0, x1, y1 = (int(value) for value in shape.groups())
                box = (x + x0, y + y0, x + x1, y + y1)
            self.pins[name] = {
                "layers": re.findall(r"\+ LAYER (\S+)", body),
                "location": (int(place.group(1)), int(place.group(2))) if place else None,
                "box": box,
                "special": "+ SPECIAL" in body,
            }
        self.blockages = []
        for body in self.section(text, "BLOCKAGES"):
            layer = re.search(r"LAYER (\S+)", body)
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                self.blockages.append((layer.group(1) if layer else None, tuple(int(v) for v in rect.groups())))
        self.nets = {}
        for body in self.section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", body).group(1)
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [part.strip() for part in re.split(r"\n\s*(?=- )", match.group(1)) if part.strip().startswith("-")]

    def um(self, value):
        return value / self.dbu

    def core(self):
        if not self.rows:
            raise ValueError(f"{self.path} has no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def read_sizes(lef_dir):
    sizes, classes = {}, {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                classes[match.group(1)] = kind.group(1) if kind else ""
    sites = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        with open(path) as handle:
            for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", handle.read(), re.M | re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes, classes, sites


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def lane_of(name, y, centre_y):
    match = re.search(r"u_lane\D*(\d+)", name)
    if match:
        return int(match.group(1))
    return 0 if y < centre_y else 1


def check_floorplan(design, sizes, classes, report, max_utilization=None):
    core = design.core()
    width, height = design.um(core[2] - core[0]), design.um(core[3] - core[1])
    area = 0.0
    for name, component in design.components.items():
        if component["master"] not in sizes:
            report.check("utilization", False, f"{name}: master {component['master']} is in no LEF")
            return
        master_width, master_height = sizes[component["master"]]
        area += master_width * master_height
    utilization = 100.0 * area / (width * height)
    if max_utilization is None:
        report.check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                     f"{utilization:.2f}% of a {width:.3f} x {height:.3f} um core (target 52 +- 1)")
    else:
        report.check("utilization", utilization <= max_utilization,
                     f"{utilization:.2f}% of a {width:.3f} x {height:.3f} um core (at most {max_utilization:g})")

    for label, box, expected in (("core", core, CORE_UM), ("die", design.die, DIE_UM)):
        box_um = tuple(design.um(value) for value in box)
        same = all(abs(value - goal) <= OUTLINE_TOLERANCE_UM for value, goal in zip(box_um, expected))
        report.check(f"outline_{label}", same, f"{label} {box_text(box_um)}, fixed at {box_text(expected)}")


def box_text(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


def macro_boxes(design, sizes, classes):
    boxes = {}
    for name, component in design.components.items():
        if classes.get(component["master"]) != "BLOCK":
            continue
        x, y = component["location"] or (None, None)
        master_width, master_height = sizes[component["master"]]
        boxes[name] = (x, y, x + round(master_width * design.dbu), y + round(master_height * design.dbu))
    return boxes


def check_macros(design, sizes, classes, lanes, report):
    core = design.core()
    centre_x, centre_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    boxes = macro_boxes(design, sizes, classes)
    expected = 4 * lanes
    report.check("macro_count", len(boxes) == expected, f"{len(boxes)} macros, {expected} expected")
    halo = round(HALO_UM * design.dbu)
    buffers = {}
    for name, box in sorted(boxes.items()):
        component = design.components[name]
        lane = lane_of(name, (box[1] + box[3]) / 2, centre_y)
        problems = []
        if component["location"] is None:
            report.check(f"macro {name}", False, "not placed")
            continue
        orient = "N" if lane == 0 else "FS"
        if component["orient"] != orient:
            problems.append(f"orientation {component['orient']}, {orient} expected")
        if component["halo"] != (halo, halo, halo, halo):
            problems.append(f"halo {component['halo']}, {HALO_UM} um expected")
        gap = box[1] - core[1] if lane == 0 else core[3] - box[3]
        if not 0 <= design.um(gap) <= FLUSH_UM:
            problems.append(f"{design.um(gap):.3f} um from the {'south' if lane == 0 else 'north'} core edge")
        if (box[3] > centre_y) if lane == 0 else (box[1] < centre_y):
            problems.append("outside its lane's half")
        buffer = re.search(r"u_line_buffer_(\d)", name)
        if buffer:
            buffers.setdefault(lane, []).append(box)
            if box[2] > centre_x:
                problems.append("line buffer east of the centre")
        elif "u_coef_store" in name:
            if box[0] < centre_x:
                problems.append("coefficient store west of the centre")
        else:
            problems.append("neither a line buffer nor a coefficient store")
        for row in design.rows:
            if row[0] < box[2] + halo and row[2] > box[0] - halo and row[1] < box[3] + halo and row[3] > box[1] - halo:
                problems.append("a row lies inside the halo")
                break
        report.check(f"macro {name}", not problems, "; ".join(problems) or
                     f"{component['master']} {component['orient']} at ({design.um(box[0]):.3f}, {design.um(box[1]):.3f})")
    for lane, row in sorted(buffers.items()):
        row.sort()
        channels = [design.um(right[0] - left[2]) for left, right in zip(row, row[1:])]
        ok = len(row) == 3 and all(CHANNEL_UM[0] <= channel <= CHANNEL_UM[1] for channel in channels)
        report.check(f"channels_lane{lane}", ok, f"{len(row)} line buffers, channels {channels} um")
    return boxes


def check_pins(design, sizes, classes, boxes, report):
    core = design.core()
    centre_y = (core[1] + core[3]) / 2
    problems = []
    placed = 0
    for name, pin in sorted(design.pins.items()):
        if pin["special"]:
            continue
        if pin["box"] is None:
            problems.append(f"{name} unplaced")
            continue
        placed += 1
        x, y = pin["location"]
        box = pin["box"]
        side = ("west" if box[0] == design.die[0] else "east" if box[2] == design.die[2] else
                "south" if box[1] == design.die[1] else "north" if box[3] == design.die[3] else "no")
        base = re.sub(r"\[\d+\]$", "", name)
        if base in ("clk", "rst_n", "scan_en"):
            expected, lane = "north", None
        elif base == "scan_in" or (base.startswith("s") and base != "scan_out"):
            expected, lane = "west", None
        else:
            expected, lane = "east", None
        stream = re.match(r"[sm](\d)_axis_", name)
        scan = re.match(r"scan_(?:in|out)\[(\d+)\]", name)
        if stream:
            lane = int(stream.group(1))
        elif scan:
            lane = int(scan.group(1)) // (CHAINS // 2)
        if side != expected:
            problems.append(f"{name} on the {side} edge, {expected} expected")
        if lane is not None and (lane == 0) != (y < centre_y):
            problems.append(f"{name} outside lane {lane}'s half")
        if expected == "north":
            lane_one = [box for name_, box in boxes.items() if lane_of(name_, (box[1] + box[3]) / 2, centre_y) == 1]
            buffers = [box for name_, box in boxes.items() if box in lane_one and "u_line_buffer" in name_]
            stores = [box for name_, box in boxes.items() if box in lane_one and "u_coef_store" in name_]
            if buffers and stores and not max(b[2] for b in buffers) < x < min(s[0] for s in stores):
                problems.append(f"{name} not between lane 1's line buffers and its store")
        if any(layer not in ("M4", "M5") for layer in pin["layers"]):
            problems.append(f"{name} on {pin['layers']}")
    report.check("pins", not problems and placed > 0, "; ".join(problems[:10]) or f"{placed} pins on their edges")


def check_settings(settings, report):
    problems = []
    for key, expected in (("MIN_ROUTING_LAYER", LAYERS[0]), ("MAX_ROUTING_LAYER", LAYERS[1])):
        if settings.get(key) != expected:
            problems.append(f"{key} = {settings.get(key)}, {expected} expected")
    clock_layer = settings.get("MIN_CLK_ROUTING_LAYER", LAYERS[0])
    if not re.fullmatch(r"M[2-7]", clock_layer):
        problems.append(f"MIN_CLK_ROUTING_LAYER = {clock_layer}")
    report.check("routing_layers", not problems, "; ".join(problems) or f"signals on {LAYERS[0]} to {LAYERS[1]}")

    problems = []
    for key, expected in (("CORE_AREA", CORE_UM), ("DIE_AREA", DIE_UM)):
        try:
            values = tuple(float(value) for value in settings[key].split())
        except (KeyError, ValueError):
            problems.append(f"{key} = {settings.get(key)}, fixed numbers expected")
            continue
        if len(values) != 4 or any(abs(value - goal) > OUTLINE_TOLERANCE_UM for value, goal in zip(values, expected)):
            problems.append(f"{key} = {settings[key]}, {box_text(expected)} expected")
    report.check("outline_settings", not problems, "; ".join(problems) or "core and die fixed in the flow settings")


def check_reference(design, reference, report):
    """The outline, pin shapes and pin order of a layout that this one must drop in for."""
    same = design.die == reference.die and design.core() == reference.core()
    report.check("reference_outline", same, f"die {box_text(tuple(design.um(v) for v in design.die))}, "
                 f"reference {box_text(tuple(reference.um(v) for v in reference.die))}")

    problems = []
    pins = {name: pin for name, pin in design.pins.items() if not pin["special"]}
    wanted = {name: pin for name, pin in reference.pins.items() if not pin["special"]}
    for name in sorted(set(wanted) - set(pins)):
        problems.append(f"{name} missing")
    for name in sorted(set(pins) - set(wanted)):
        problems.append(f"{name} not in the reference")
    for name in sorted(set(pins) & set(wanted)):
        for key in ("layers", "box"):
            if pins[name][key] != wanted[name][key]:
                problems.append(f"{name} {key} {pins[name][key]}, reference {wanted[name][key]}")
    order = [name for name in pins if name in wanted]
    wanted_order = [name for name in wanted if name in pins]
    if order != wanted_order:
        problems.append("pins listed in another order")
    report.check("reference_pins", not problems and len(pins) > 0,
                 "; ".join(problems[:10]) or f"{len(pins)} pins with the reference's shapes, layers and order")


def check_reservation(design, report):
    if ("M7", "X") not in design.tracks:
        report.check("m7_reservation", False, "no M7 tracks")
        return
    start, count, step = design.tracks[("M7", "X")]
    blocked = set()
    problems = []
    for layer, rect in design.blockages:
        if layer != "M7":
            continue
        centre = (rect[0] + rect[2]) / 2
        index = (centre - start) / step
        if index != int(index):
            problems.append(f"blockage at x {design.um(centre):.3f} is off the tracks")
            continue
        if rect[1] > design.die[1] or rect[3] < design.die[3]:
            problems.append(f"blockage at x {design.um(centre):.3f} does not span the die")
        blocked.add(int(index))
    expected = set(range(2, count, 3))
    if blocked != expected:
        problems.append(f"{len(blocked)} tracks blocked, {len(expected)} expected (every third of {count})")
    report.check("m7_reservation", not problems, "; ".join(problems[:5]) or f"{len(blocked)} of {count} M7 tracks reserved")


def loads(design, net, kind=None):
    return [(component, pin) for component, pin in design.nets.get(net, [])
            if component != "PIN" and (kind is None or pin == kind)]


def net_of(design, component, pin, index):
    return index.get((component, pin))


# Spare cells (flow/spare_cells.tcl) carry this prefix. Their flops have tied clock and data pins
# and stay off the chains, so they are counted apart.
SPARE_PREFIX = "spare_"


def check_scan(design, lanes, report):
    index = {}
    for net, connections in design.nets.items():
        for connection in connections:
            index[connection] = net
    flops = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}
    others = [name for name, component in design.components.items()
              if re.match(r"(DFF|DHL|DLL|SDFL)", component["master"]) and not name.startswith(SPARE_PREFIX)]
    spares = [name for name, component in design.components.items()
              if re.match(r"(DFF|SDF)", component["master"]) and name.startswith(SPARE_PREFIX)]
    flops -= set(spares)
    report.check("scan_flops", not others and flops, f"{len(flops)} scan flops, {len(others)} flops without scan"
                 + (f", {len(spares)} spare flops apart" if spares else ""))

    # Follows a net to the next scan input or to the scan output, through buffers and inverters.
    def successors(net):
        found, ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in design.nets.get(current, []):
                if component == "PIN":
                    ports.append(pin)
                elif pin == "SI" and component in flops:
                    found.append(component)
                elif FOLLOW_THROUGH.match(design.components.get(component, {}).get("master", "")) and pin == "A":
                    out = index.get((component, "Y"))
                    if out:
                        todo.append(out)
        return found, ports

    core = design.core()
    centre_y = (core[1] + core[3]) / 2
    on_chain = set()
    lengths = []
    problems = []
    for chain in range(CHAINS):
        net = index.get(("PIN", f"scan_in[{chain}]"))
        length, current = 0, None
        if net is None:
            problems.append(f"scan_in[{chain}] drives nothing")
            lengths.append(0)
            continue
        while net:
            following, ports = successors(net)
            if current is not None and f"scan_out[{chain}]" in ports and not following:
                break
            if len(following) != 1:
                problems.append(f"chain {chain} after {current or 'its input'}: {len(following)} scan inputs follow")
                break
            current = following[0]
            if current in on_chain:
                problems.append(f"chain {chain}: {current} is stitched twice")
                break
            on_chain.add(current)
            length += 1
            expected_lane = chain // (CHAINS // lanes)
            location = design.components[current]["location"]
            if location and lane_of(current, location[1], centre_y) != expected_lane and length == 1:
                problems.append(f"chain {chain} starts in lane {1 - expected_lane}")
            net = index.get((current, "QN"))
        else:
            problems.append(f"chain {chain} ends at {current} without reaching scan_out[{chain}]")
        lengths.append(length)
    missing = len(flops - on_chain)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    spread = (max(lengths) - min(lengths)) if lengths else 0
    if lengths and spread > max(1, math.ceil(0.01 * max(lengths))):
        problems.append(f"chain lengths {lengths} differ by {spread}")
    report.check("scan_chains", not problems, "; ".join(problems[:6]) or f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops")

    # scan enable: every SE pin hangs on a tree of buffers from the port, no net above the fanout bound
    problems = []
    reached, todo, worst = set(), [index.get(("PIN", "scan_en"))], 0
    while todo:
        net = todo.pop()
        if net is None:
            problems.append("scan_en drives nothing")
            break
        worst = max(worst, len(loads(design, net)))
        for component, pin in loads(design, net):
            if pin == "SE" and component in flops:
                reached.add(component)
            elif FOLLOW_THROUGH.match(design.components[component]["master"]) and pin == "A":
                todo.append(index.get((component, "Y")))
    if len(reached) != len(flops):
        problems.append(f"{len(flops) - len(reached)} scan flops without scan_en")
    if worst > TREE_FANOUT:
        problems.append(f"a scan_en net drives {worst} pins")
    report.check("scan_enable", not problems, "; ".join(problems) or f"{len(reached)} SE pins, at most {worst} on a net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, action="append",
                        help="the flow's settings files, later ones overriding earlier ones")
    parser.add_argument("--max-utilization", type=float,
                        help="hold the starting utilization to at most this percentage instead of 52 +- 1")
    parser.add_argument("--reference", help="DEF whose outline, pins and pin order the layout must keep")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef"))
    args = parser.parse_args()

    sizes, classes, sites = read_sizes(args.lef_dir)
    if not sizes:
        sys.exit(f"no LEF macros found in {args.lef_dir}")
    report = Report()
    floorplan = Def(args.floorplan, sites)
    check_floorplan(floorplan, sizes, classes, report, args.max_utilization)
    placed = Def(args.placed, sites)
    boxes = check_macros(placed, sizes, classes, args.lanes, report)
    check_pins(placed, sizes, classes, boxes, report)
    settings = {}
    for path in args.config:
        settings.update(read_settings(path))
    check_settings(settings, report)
    if args.reference:
        check_reference(placed, Def(args.reference, sites), report)
    check_reservation(placed, report)
    check_scan(placed, args.lanes, report)
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()

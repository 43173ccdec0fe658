#!/usr/bin/env python3
"""Standard-cell power of one layout and bench run by unit, lane and kind."""

import argparse
import gzip
import itertools
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s+[\d.]+%)?\s*$")
SOURCE = re.compile(r"^(\w+)\s+(\d+)$")
HEADER = re.compile(r"^(Group\s+Internal\s+Switching\s+Leakage\s+Total|\s+Power\s+Power\s+Power\s+Power \(Watts\)|-+|(\s+[\d.]+%){3}|\s*)$")

UNITS = [
    ("input port", ("u_front_end.u_input_port.",)),
    ("line buffer logic", ("u_front_end.u_line_buffers.", "u_front_end.u_row_tracker.", "head_", "u_gate_head.")),
    ("window", ("u_front_end.u_window.",)),
    ("filter", ("u_filter.",)),
    ("caller and error", ("u_caller.",)),
    ("operand delay", ("u_operand_delay.",)),
    ("LMS update", ("u_lms_update.",)),
    ("coefficient banks", ("u_coef_banks.",)),
    ("coefficient store logic", ("u_coef_store.",)),
    ("configuration", ("u_config.",)),
    ("output port", ("u_output_port.",)),
]
LOOP = "loop control"
TOP = "top level and other"
# spare cells (flow/spare_cells.tcl): tied inputs, no loads
SPARE = "spare cells"
SPARE_PREFIX = "spare_"
UNIT_ORDER = [name for name, _ in UNITS] + [LOOP, TOP, SPARE]
LANES = ["0", "1", "top"]
KINDS = ["register clock pins", "register data", "combinational logic", "clock buffers", "clock gates", "hold cells"]
LANE_NAME = re.compile(r"^(?:g_lane(\d+)\.)?u_lane(\d+)\.(.*)$")


class Failure(Exception):
    pass


def unit_of(name):
    """(unit, lane) that an instance's own name gives, or None."""
    name = name.lstrip("\\")
    if name.startswith(SPARE_PREFIX):
        return SPARE, "top"
    match = LANE_NAME.match(name)
    if not match:
        return None if "." in name.split("$")[0] else (TOP, "top")
    generate, lane, rest = match.groups()
    if generate is not None and generate != lane:
        return None
    for unit, prefixes in UNITS:
        if rest.startswith(prefixes):
            return unit, lane
    if "." not in rest.split("$")[0]:
        return LOOP, lane
    return None


def unit_of_port(name):
    match = re.match(r"^([ms])(\d+)_axis_", name)
    if not match:
        return TOP, "top"
    return ("output port" if match.group(1) == "m" else "input port"), match.group(2)


def register_group(name):
    name = name.lstrip("\\").split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def number(text, line):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"unparsed line {line.strip()[:120]!r}")
    if not math.isfinite(value):
        raise Failure(f"non-finite power in {line.strip()[:120]!r}")
    return value


def read_report(path):
    """Sections of the timer's report, or Failure."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"the power report {path} is missing or empty")
    report = {"groups": {}, "sources": {}, "ports": {}, "instances": {}, "pins": [], "quiet": {},
              "check": None, "check_pins": {}, "parasitics": None, "activity": None, "physical": None, "end": False}
    duplicates = []
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if report["end"]:
                if text.strip():
                    raise Failure(f"text after END in {path}")
                continue
            if inside:
                if text == "POWER END":
                    inside = False
                    continue
                match = GROUP.match(text)
                if match:
                    report["groups"][match.group(1)] = [number(value, text) for value in match.groups()[1:5]]
                elif SOURCE.match(text):
                    name, count = SOURCE.match(text).groups()
                    report["sources"][name] = int(count)
                elif not HEADER.match(text):
                    raise Failure(f"unparsed line in the power section {text.strip()[:120]!r}")
                continue
            fields = text.split()
            if not fields:
                continue
            key = fields[0]
            if text == "POWER BEGIN":
                inside = True
            elif key == "BREAKDOWN" and len(fields) >= 3:
                if fields[1] == "parasitics":
                    report["parasitics"] = " ".join(fields[2:])
                elif fields[1] == "activity":
                    report["activity"] = fields[2]
            elif key == "PORT" and len(fields) == 5:
                report["ports"][fields[1]] = (fields[2], fields[3], fields[4].replace("\\", ""))
            elif key == "INST" and len(fields) == 7:
                name = fields[1]
                if name in report["instances"]:
                    duplicates.append(name)
                report["instances"][name] = {"cell": fields[2], "kind": fields[3],
                                             "power": [number(value, text) for value in fields[4:7]]}
            elif key == "PIN" and len(fields) == 5:
                report["pins"].append((fields[1], fields[2], fields[3], fields[4].replace("\\", "")))
            elif key == "QUIET" and len(fields) == 5:
                if fields[1] in report["quiet"]:
                    duplicates.append(fields[1])
                report["quiet"][fields[1]] = [number(value, text) for value in fields[2:5]]
            elif key == "PHYSICAL" and len(fields) == 2:
                report["physical"] = int(number(fields[1], text))
            elif key == "CHECK" and len(fields) == 4:
                report["check"] = (fields[1], fields[2], number(fields[3], text))
            elif key == "CHECKPIN" and len(fields) == 7:
                report["check_pins"][fields[1]] = {"clock": fields[2] == "1", "density": number(fields[3], text),
                                                   "duty": number(fields[4], text), "rise": number(fields[5], text),
                                                   "fall": number(fields[6], text)}
            elif text == "END":
                report["end"] = True
            else:
                raise Failure(f"unparsed line {text.strip()[:120]!r}")
    if duplicates:
        raise Failure(f"instance {duplicates[0]} reported twice ({len(set(duplicates))} in all)")
    if not report["end"]:
        raise Failure(f"the power report {path} ends before END")
    missing = [name for name in ("Total", "Macro") if name not in report["groups"]]
    if missing or report["parasitics"] is None or report["activity"] is None:
        raise Failure(f"no {', '.join(missing) or 'parasitics or activity line'} in {path}")
    if not report["instances"]:
        raise Failure(f"no instance power in {path}")
    return report


def netlist_instances(path):
    """Instance names of a flat Verilog netlist, unescaped as the timer names them."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"the netlist {path} is missing or empty")
    names = []
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                names.append(match.group(2).lstrip("\\"))
    if not names:
        raise Failure(f"no instances in the netlist {path}")
    return names


# Liberty reading for the hand check
def liberty_groups(text):
    groups = []
    start = 0
    opening = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = opening.search(text, start)
        if not match:
            return groups
        depth = 1
        position = match.end()
        while depth:
            if position >= len(text):
                raise Failure("unbalanced braces in the Liberty cell")
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        groups.append((match.group(1), match.group(2).strip().strip('"'), text[match.end():position - 1]))
        start = position


def liberty_cell(paths, cell):
    """Header attributes and the body of a cell, from the first Liberty file that holds it."""
    pattern = re.compile(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        match = pattern.search(text)
        if not match:
            continue
        header = text[:match.start()]
        units = {}
        for name in ("time_unit", "voltage_unit"):
            found = re.search(name + r"\s*:\s*\"?([\d.]+)\s*([a-zA-Z]+)", header)
            if not found:
                raise Failure(f"no {name} in {path}")
            units[name] = found.groups()
        found = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", header)
        if not found:
            raise Failure(f"no capacitive_load_unit in {path}")
        units["capacitive_load_unit"] = found.groups()
        body = liberty_groups(text[match.start():])[0][2]
        return units, body
    raise Failure(f"cell {cell} is in none of the Liberty files")


SCALE = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15, "v": 1.0, "mv": 1e-3,
         "f": 1.0, "pf": 1e-12, "ff": 1e-15, "nf": 1e-9}


def interpolate(index, values, x):
    if len(values) == 1:
        return values[0]
    for k in range(len(index) - 1):
        if x <= index[k + 1] or k == len(index) - 2:
            return values[k] + (values[k + 1] - values[k]) * (x - index[k]) / (index[k + 1] - index[k])


def probability(expression, duties):
    """Chance that a Liberty when-expression holds, the pins taken as independent at their duties."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    unknown = [name for name in names if name not in duties]
    if unknown:
        raise Failure(f"the when-condition {expression!r} names pins without activity: {', '.join(unknown)}")
    python = expression.replace("*", " and ").replace("&", " and ").replace("+", " or ").replace("|", " or ")
    python = python.replace("!", " not ")
    total = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        state = dict(zip(names, values))
        if eval(python, {"__builtins__": {}}, state):
            weight = 1.0
            for name, value in state.items():
                weight *= duties[name] if value else 1.0 - duties[name]
            total += weight
    return total


def clock_pin_power(report, liberty):
    """Clock-pin internal power of the checked register from its Liberty tables, in watts."""
    name, cell, time_unit = report["check"]
    pins = report["check_pins"]
    clocks = [pin for pin, values in pins.items() if values["clock"]]
    if len(clocks) != 1:
        raise Failure(f"the checked register {name} has {len(clocks)} clock pins in the report")
    clock = pins[clocks[0]]
    units, body = liberty_cell(liberty, cell)
    time_scale = float(units["time_unit"][0]) * SCALE[units["time_unit"][1].lower()]
    voltage = float(units["voltage_unit"][0]) * SCALE[units["voltage_unit"][1].lower()]
    capacitance = float(units["capacitive_load_unit"][0]) * SCALE[units["capacitive_load_unit"][1].lower()]
    energy_unit = capacitance * voltage * voltage
    slews = {"rise_power": clock["rise"] * time_unit / time_scale, "fall_power": clock["fall"] * time_unit / time_scale}
    duties = {pin: values["duty"] for pin, values in pins.items()}
    groups = [group for kind, argument, group in liberty_groups(body) if kind == "pin" and argument == clocks[0]]
    if not groups:
        raise Failure(f"no pin {clocks[0]} in {cell}")
    energy = 0.0
    tables = 0
    for kind, _, group in liberty_groups(groups[0]):
        if kind != "internal_power" or re.search(r"\brelated_pin\s*:", group):
            continue
        when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", group)
        weight = probability(when.group(1), duties) if when else 1.0
        transitions = 0.0
        for table, _, content in liberty_groups(group):
            if table not in slews:
                continue
            index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", content)
            values = re.search(r"values\s*\(\s*\\?\s*\"([^\"]*)\"", content)
            points = [float(value) for value in values.group(1).split(",")]
            axis = [float(value) for value in index.group(1).split(",")] if index else [0.0]
            transitions += interpolate(axis, points, slews[table])
        # The timer averages a group's rise and fall energy, taking a missing table as zero.
        energy += transitions / 2.0 * weight
        tables += 1
    if not tables:
        raise Failure(f"{cell} has no internal power on pin {clocks[0]}")
    return energy * energy_unit * clock["density"], clocks[0], clock


def attribute(report):
    instances = report["instances"]
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for instance, pin, direction, net in report["pins"]:
        if instance not in instances:
            raise Failure(f"pin {instance}/{pin} belongs to an instance without a power line")
        if net == "-":
            continue
        if direction in ("output", "bidirect"):
            outputs[instance].append(net)
        if direction in ("input", "bidirect"):
            loads[net].append(instance)
    port_loads = defaultdict(list)
    for port, (direction, signal, net) in report["ports"].items():
        if signal == "signal" and direction in ("output", "inout") and net != "-":
            port_loads[net].append(unit_of_port(port))

    # Endpoints are found walking forward from each cell to the first registers, macros and
    # output ports. A register or macro is its own endpoint, by name.
    endpoints = {}
    cycles = 0
    for name, record in instances.items():
        if record["kind"] in ("register", "macro"):
            own = unit_of(name)
            endpoints[name] = frozenset([own]) if own else frozenset()
    for start in instances:
        if start in endpoints:
            continue
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, expanded = stack.pop()
            if name in endpoints:
                continue
            successors = [load for net in outputs[name] for load in loads[net]]
            if not expanded:
                if name in visiting:
                    continue
                visiting.add(name)
                stack.append((name, True))
                for load in successors:
                    if load not in endpoints and load not in visiting:
                        stack.append((load, False))
                continue
            found = set()
            for net in outputs[name]:
                found.update(port_loads.get(net, ()))
            for load in successors:
                if load in endpoints:
                    found.update(endpoints[load])
                else:
                    cycles += 1
            if not found:
                own = unit_of(name)
                if own and own[0] != TOP:
                    found.add(own)
            endpoints[name] = frozenset(found)
            visiting.discard(name)

    unattributed = [name for name, record in instances.items()
                    if record["kind"] != "macro" and not endpoints.get(name)]
    if unattributed:
        raise Failure(f"{len(unattributed)} unattributed instances, first {unattributed[0]}")
    return endpoints, cycles, loads, outputs


def clock_levels(report, loads, outputs):
    """Level of each clock buffer and gate: root, upper, leaf, gate, gated sub-tree or other."""
    instances = report["instances"]
    clocking = {name for name, record in instances.items() if record["kind"] in ("clock", "gate")}
    sources = [net for port, (direction, signal, net) in report["ports"].items() if direction == "input" and net != "-"]
    level = {}
    queue = []
    for net in sources:
        for load in loads[net]:
            if load in clocking and load not in level:
                level[load] = "gate" if instances[load]["kind"] == "gate" else "root"
                queue.append((load, instances[load]["kind"] == "gate"))
    while queue:
        name, gated = queue.pop()
        for net in outputs[name]:
            for load in loads[net]:
                if load in clocking and load not in level:
                    if instances[load]["kind"] == "gate":
                        level[load] = "gate"
                        queue.append((load, True))
                    else:
                        level[load] = "gated sub-trees" if gated else "buffer"
                        queue.append((load, gated))
    for name in [name for name, value in level.items() if value == "buffer"]:
        sinks = [load for net in outputs[name] for load in loads[net]]
        level[name] = "leaf buffers" if any(load not in clocking or instances[load]["kind"] == "gate"
                                            for load in sinks) else "upper buffers"
    for name in clocking:
        level.setdefault(name, "other")
    return level


def table(title, columns, rows, notes=()):
    width = max([len(row[0]) for row in rows] + [len(title)])
    lines = [title, "", f"{'':<{width}}" + "".join(f"{column:>13}" for column in columns)]
    for label, *values in rows:
        cells = "".join(f"{value:>13.3f}" if isinstance(value, float) else f"{value:>13}" for value in values)
        lines.append(f"{label:<{width}}{cells}")
    lines.extend(notes)
    lines.append("")
    return lines


def breakdown(report, arguments):
    instances = report["instances"]
    netlist = set(netlist_instances(arguments.netlist))
    reported = set(instances)
    missing = sorted(netlist - reported)
    extra = sorted(reported - netlist)
    problems = []
    if missing:
        problems.append(f"{len(missing)} netlist instances have no power line, first {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} reported instances are not in the netlist, first {extra[0]}")

    groups = report["groups"]
    stdcell = [groups["Total"][i] - groups["Macro"][i] - groups.get("Pad", [0.0] * 4)[i] for i in range(4)]
    pins = sum(report["sources"].values())
    annotated = 100.0 * (pins - report["sources"].get("unannotated", 0)) / pins if pins else 0.0
    if annotated < arguments.annotated_min:
        problems.append(f"{annotated:.1f}% of pins annotated, under {arguments.annotated_min:.0f}%")

    # registers with their data at rest
    quiet = report["quiet"]
    registers = [name for name, record in instances.items() if record["kind"] == "register"]
    without = [name for name in registers if name not in quiet]
    if without:
        raise Failure(f"{len(without)} registers have no power with their data at rest, first {without[0]}")
    moved = [name for name, record in instances.items() if record["kind"] != "register" and name in quiet
             and abs(sum(quiet[name]) - sum(record["power"])) > 1e-6 * abs(sum(record["power"])) + 1e-15]
    if moved:
        problems.append(f"resting the register data changed the power of {len(moved)} other cells, first {moved[0]}")

    endpoints, cycles, loads, outputs = attribute(report)

    # parts in watts
    by_lane = defaultdict(float)
    by_kind = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_unit_kind = defaultdict(float)
    gate_share = defaultdict(float)
    register_groups = defaultdict(lambda: [0, 0.0, 0.0])
    split_power = 0.0
    split_count = 0
    for name, record in instances.items():
        kind = record["kind"]
        if kind == "macro":
            continue
        internal, switching, leakage = record["power"]
        if kind == "register":
            clock_pin = quiet[name][0]
            parts = {"register clock pins": [clock_pin, 0.0, 0.0],
                     "register data": [internal - clock_pin, switching, leakage]}
            group = register_groups[register_group(name)]
            group[0] += 1
            group[1] += clock_pin
            group[2] += internal + switching + leakage - clock_pin
        else:
            label = {"logic": "combinational logic", "clock": "clock buffers", "gate": "clock gates",
                     "hold": "hold cells"}.get(kind)
            if label is None:
                raise Failure(f"unknown kind {kind!r} of {name}")
            parts = {label: [internal, switching, leakage]}
        targets = endpoints[name]
        if len(targets) > 1:
            split_power += internal + switching + leakage
            split_count += 1
        share = 1.0 / len(targets)
        for label, values in parts.items():
            for i, value in enumerate(values):
                by_kind[label][i] += value
            for unit, lane in targets:
                by_unit_kind[(unit, label)] += share * sum(values)
        total = internal + switching + leakage
        for unit, lane in targets:
            row = {"hold": "hold cells", "clock": "clock tree"}.get(kind, unit)
            by_lane[(row, lane)] += share * total
            if kind == "gate":
                gate_share[(unit, lane)] += share * total

    parts_total = sum(sum(values) for values in by_kind.values())
    lane_total = sum(by_lane.values())
    leftover = stdcell[3] - parts_total
    if abs(1e3 * leftover) > arguments.tolerance_mw or abs(1e3 * (lane_total - parts_total)) > arguments.tolerance_mw:
        problems.append(f"the parts add up to {1e3 * parts_total:.3f} mW, report_power gives {1e3 * stdcell[3]:.3f} mW "
                        f"for the standard cells (leftover {1e3 * leftover:+.3f} mW)")
    if arguments.expect_mw is not None and abs(1e3 * stdcell[3] - arguments.expect_mw) > arguments.tolerance_mw:
        problems.append(f"report_power gives {1e3 * stdcell[3]:.3f} mW for the standard cells, the project's figure "
                        f"is {arguments.expect_mw:.2f} mW")

    # hand check of the clock-pin method
    if report["check"] is None:
        raise Failure("no register was checked against its Liberty tables")
    flop = report["check"][0]
    if flop not in quiet:
        raise Failure(f"the checked register {flop} has no power with its data at rest")
    expected, clock_name, clock = clock_pin_power(report, arguments.liberty)
    timer = quiet[flop][0]
    if abs(expected - timer) > 1e-3 * abs(timer) + 1e-12:
        problems.append(f"hand check of {flop}: Liberty gives {1e6 * expected:.4f} uW at {clock_name}, "
                        f"the timer {1e6 * timer:.4f} uW with its data at rest")

    mw = 1e3
    lines = [f"Standard-cell power breakdown of {os.path.basename(arguments.netlist)}",
             f"parasitics {report['parasitics']}, {annotated:.1f}% of {pins} pins annotated", ""]
    rows = []
    for row in UNIT_ORDER + ["hold cells", "clock tree"]:
        values = [mw * by_lane.get((row, lane), 0.0) for lane in LANES]
        gates = sum(gate_share.get((row, lane), 0.0) for lane in LANES)
        rows.append([row, *values, sum(values), mw * gates])
    sums = [sum(row[i] for row in rows) for i in range(1, 6)]
    rows.append(["sum of parts", *sums])
    rows.append(["report_power, standard cells", "", "", "", mw * stdcell[3], ""])
    rows.append(["leftover", "", "", "", mw * leftover, ""])
    lines += table("Power by unit and lane (mW)", ["lane 0", "lane 1", "top", "total", "clock gates"], rows, [
        "Clock gates are inside their units' rows, the last column shows their part. Hold cells and",
        "clock buffers are shown apart, spread over the lanes of the registers they serve."])

    rows = []
    for kind in KINDS:
        values = by_kind.get(kind, [0.0, 0.0, 0.0])
        rows.append([kind, *(mw * value for value in values), mw * sum(values)])
    rows.append(["sum of parts", *(sum(row[i] for row in rows) for i in range(1, 5))])
    rows.append(["report_power, standard cells", *(mw * value for value in stdcell)])
    rows.append(["leftover", *(mw * (stdcell[i] - sum(by_kind[kind][i] for kind in KINDS) if i < 3 else leftover)
                               for i in range(4))])
    sequential = sum(sum(by_kind[kind]) for kind in KINDS[:2])
    clocking = sum(sum(by_kind[kind]) for kind in ("clock buffers", "clock gates"))
    combinational = sum(sum(by_kind[kind]) for kind in ("combinational logic", "hold cells"))
    lines += table("Power by kind (mW)", ["internal", "switching", "leakage", "total"], rows, [
        f"report_power's groups: Sequential {mw * groups.get('Sequential', [0] * 4)[3]:.3f} (registers here "
        f"{mw * sequential:.3f}), Clock {mw * groups.get('Clock', [0] * 4)[3]:.3f} (clock buffers and gates "
        f"{mw * clocking:.3f}), Combinational {mw * groups.get('Combinational', [0] * 4)[3]:.3f} (logic and hold "
        f"{mw * combinational:.3f})."])

    rows = []
    for unit in UNIT_ORDER:
        values = [mw * by_unit_kind.get((unit, kind), 0.0) for kind in KINDS]
        rows.append([unit, *values, sum(values)])
    rows.append(["sum", *(sum(row[i] for row in rows) for i in range(1, 8))])
    lines += table("Power by unit and kind, both lanes (mW)",
                   ["reg clock", "reg data", "logic", "clock bufs", "clock gates", "hold", "total"], rows,
                   ["Here clock buffers and hold cells are spread over the units of the registers they serve."])

    top = sorted(register_groups.items(), key=lambda item: -item[1][1])[:10]
    rows = [[name, count, mw * clock_pin, mw * data, mw * (clock_pin + data)] for name, (count, clock_pin, data) in top]
    lines += table("Register groups by clock-pin power, top 10 (mW)", ["registers", "clock pins", "data", "total"], rows)

    gates = [name for name, record in instances.items() if record["kind"] == "gate"]
    named = sum(1 for name in gates if endpoints[name] == frozenset([unit_of(name)]))

    level = clock_levels(report, loads, outputs)
    rows = []
    for name in ("root", "upper buffers", "leaf buffers", "gate", "gated sub-trees", "other"):
        members = [member for member, value in level.items() if value == name]
        if members or name != "other":
            rows.append(["clock gates" if name == "gate" else name, len(members),
                         mw * sum(sum(instances[member]["power"]) for member in members)])
    rows.append(["sum", sum(row[1] for row in rows), sum(row[2] for row in rows)])
    lines += table("Clock tree by level (mW)", ["cells", "power"], rows, [
        "A buffer that drives a register, macro or clock gate itself is a leaf buffer. Buffers below a",
        "clock gate are its gated sub-tree."])

    lines += [
        "Method",
        "",
        f"Activity comes from {report['activity']}",
        "and every cell's power from the timer's instance power. The timer books a net's switching",
        "power to the cell that drives it, so the register clock pins' capacitance is in the clock",
        "buffers' switching power.",
        "A register's clock-pin part is its internal power when every pin but the clock is held at no",
        "transitions at its own duty, and its data part is the rest of its power, leakage included.",
        "The timer gives each duty to three decimals, and the run with the data at rest reuses them.",
        f"The check on {flop} ({report['check'][1]}) finds {1e6 * expected:.4f} uW from the Liberty tables of",
        f"pin {clock_name} at {clock['density']:.4g} transitions/s against {1e6 * timer:.4f} uW from the timer.",
        "Registers and macros belong to the unit in their names. Every other cell is walked forward",
        "through logic to the first registers, macros and output ports, and its power is split evenly",
        f"among the units found. {split_count} cells ({mw * split_power:.3f} mW) reach more than one unit.",
        f"{named} of {len(gates)} clock gates gate registers of the unit in their own name alone.",
        f"{report['physical']} physical cells have no Liberty power. {cycles} loop edges were cut in the walk.",
        "",
    ]
    return lines, problems, stdcell[3], parts_total, leftover


def run_timer(arguments):
    for path in [arguments.saif] + ([arguments.spef] if arguments.spef else []) + [arguments.def_path, arguments.sdc]:
        if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Failure(f"input {path} is missing or empty")
    report = os.path.join(arguments.build, "instances.rpt")
    environment = dict(os.environ)
    environment.update({
        "POWER_LEFS": " ".join(arguments.lef),
        "POWER_LIBERTY": " ".join(arguments.liberty),
        "POWER_DEF": os.path.abspath(arguments.def_path),
        "POWER_SDC": os.path.abspath(arguments.sdc),
        "POWER_SPEF": os.path.abspath(arguments.spef) if arguments.spef else "",
        "POWER_RC": os.path.abspath(arguments.rc),
        "POWER_SCOPE": arguments.scope,
        "POWER_ACTIVITY": os.path.abspath(arguments.saif),
        "PLATFORM_DIR": arguments.platform,
        "BREAKDOWN_REPORT": os.path.abspath(report),
        "BREAKDOWN_CHECK_FLOP": arguments.check_flop or "",
    })
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(arguments.build, "power_breakdown.log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads),
                                 os.path.join(SCRIPTS, "power_breakdown.tcl")], stdout=handle,
                                stderr=subprocess.STDOUT, env=environment).returncode
    if status:
        raise Failure(f"the timer failed, see {log}")
    with open(log) as handle:
        for line in handle:
            if arguments.spef and "WARNING" in line and os.path.basename(arguments.spef) in line:
                raise Failure(f"the parasitics do not match the layout: {line.strip()[:160]}")
            if re.match(r"^\[?ERROR", line):
                raise Failure(f"the timer reported {line.strip()[:160]}")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--spef", help="extracted parasitics; estimated from placement without it")
    parser.add_argument("--saif", help="the bench run's activity, under the design's scope")
    parser.add_argument("--sdc")
    parser.add_argument("--rc", default="flow/set_rc.tcl")
    parser.add_argument("--platform", default="")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--liberty", nargs="+", required=True, help="the power corner's Liberty")
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--check-flop", help="register whose clock pin is checked against Liberty")
    parser.add_argument("--report", help="a report the timer wrote before, read in place of running it")
    parser.add_argument("--expect-mw", type=float, help="the project's standard-cell figure for this layout")
    parser.add_argument("--tolerance-mw", type=float, default=0.05)
    parser.add_argument("--annotated-min", type=float, default=95.0)
    parser.add_argument("--build", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    try:
        if arguments.report:
            path = arguments.report
        else:
            if not (arguments.def_path and arguments.sdc and arguments.saif and arguments.lef):
                raise Failure("--def, --sdc, --saif and --lef are needed to run the timer")
            path = run_timer(arguments)
        report = read_report(path)
        lines, problems, total, parts, leftover = breakdown(report, arguments)
    except (OSError, ValueError, KeyError, Failure) as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    for problem in problems:
        print(f"FAIL power breakdown: {problem}")
    print(f"{'FAIL' if problems else 'PASS'} power breakdown: parts {1e3 * parts:.3f} mW of report_power's "
          f"{1e3 * total:.3f} mW for the standard cells, leftover {1e3 * leftover:+.3f} mW, table {arguments.output}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

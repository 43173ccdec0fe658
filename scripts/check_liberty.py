#!/usr/bin/env python3
"""Check a block's Liberty model: its pins against the RTL ports, its arcs, and its port timing against the budgets."""

import argparse
import ast
import gzip
import hashlib
import json
import os
import re
import sys

SCAN_PORT = re.compile(r"^(scan_in\[\d+\]|scan_out\[\d+\]|scan_en)$")
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}
FLAG_PS = 5.0


class CheckError(Exception):
    pass


# Liberty reading

class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", "\n", text)
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise CheckError(f"{path}:{line}: unreadable text {gap.strip()[:40]!r}")
        line += gap.count("\n")
        position = match.end()
        word = match.group(0)
        yield word, line
        line += word.count("\n")
    if text[position:].strip():
        raise CheckError(f"{path}:{line}: unreadable text at the end")


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    stream = list(tokens(text, path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise CheckError(f"{path}: file ends inside a group")
        word, line = stream[position]
        if expected is not None and word != expected:
            raise CheckError(f"{path}:{line}: expected {expected!r}, found {word!r}")
        position += 1
        return word, line

    def body(group):
        while True:
            word, line = take()
            if word == "}":
                return
            if word in "(){}:;,":
                raise CheckError(f"{path}:{line}: unexpected {word!r}")
            following, _ = take()
            if following == ":":
                value, _ = take()
                group.attributes[word] = unquote(value)
                if position < len(stream) and stream[position][0] == ";":
                    take()
            elif following == "(":
                arguments = []
                while True:
                    item, item_line = take()
                    if item == ")":
                        break
                    if item != ",":
                        arguments.append(unquote(item))
                after, after_line = take()
                if after == "{":
                    child = Group(word, arguments, line)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.complex.setdefault(word, []).append(arguments)
                else:
                    raise CheckError(f"{path}:{after_line}: expected '{{' or ';' after {word}(...)")
            else:
                raise CheckError(f"{path}:{line}: expected ':' or '(' after {word!r}")

    word, line = take()
    if word != "library":
        raise CheckError(f"{path}:{line}: the file does not start with a library group")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [unquote(name)], line)
    body(library)
    if position != len(stream):
        raise CheckError(f"{path}:{stream[position][1]}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise CheckError(f"{where}: not a list of numbers: {text[:60]!r}")


class Table:
    """One timing table with its axes (variable and index values) in ps and fF."""

    def __init__(self, group, templates, time_scale, load_scale, where):
        self.kind = group.kind
        template = group.name()
        self.axes = []
        if template != "scalar":
            if template not in templates:
                raise CheckError(f"{where}: table {group.kind} uses unknown template {template}")
            variables, indices = templates[template]
            for number, variable in enumerate(variables, 1):
                own = group.complex.get(f"index_{number}")
                index = numbers(own[0][0], where) if own else indices.get(number)
                if index is None:
                    raise CheckError(f"{where}: {group.kind} has no index_{number}")
                scale = load_scale if "capacitance" in variable else time_scale
                self.axes.append((variable, [value * scale for value in index]))
        rows = group.complex.get("values")
        if not rows:
            raise CheckError(f"{where}: {group.kind} has no values")
        self.values = [[value * time_scale for value in numbers(row, where)] for row in rows[0]]
        shape = [len(index) for _, index in self.axes]
        if len(self.axes) == 0 and (len(self.values) != 1 or len(self.values[0]) != 1):
            raise CheckError(f"{where}: scalar {group.kind} holds more than one value")
        if len(self.axes) == 1 and not (len(self.values) == 1 and len(self.values[0]) == shape[0]):
            raise CheckError(f"{where}: {group.kind} has {sum(map(len, self.values))} values for {shape[0]} indices")
        if len(self.axes) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)):
            raise CheckError(f"{where}: {group.kind} values do not fill its {shape[0]} x {shape[1]} table")
        if len(self.axes) > 2:
            raise CheckError(f"{where}: {group.kind} has {len(self.axes)} axes")

    def worst(self, fixed):
        """Largest value, with each axis whose variable is in fixed interpolated at that value and
        the other axes searched; gives the value and the entry in words."""
        if not self.axes:
            return self.values[0][0], "scalar"
        grid = self.values if len(self.axes) == 2 else [self.values[0]]
        axes = self.axes if len(self.axes) == 2 else [("", [0.0])] + self.axes
        choices = []
        for variable, index in axes:
            if variable in fixed:
                choices.append([interpolation(index, fixed[variable])])
            else:
                choices.append([[(position, 1.0)] for position in range(len(index))])
        best = None
        for first in choices[0]:
            for second in choices[1]:
                value = sum(weight_a * weight_b * grid[a][b] for a, weight_a in first for b, weight_b in second)
                if best is None or value > best[0]:
                    best = (value, first, second)
        value, first, second = best
        words = []
        for (variable, index), picked in zip(axes, (first, second)):
            if not variable:
                continue
            if variable in fixed:
                around = " and ".join(f"{index[position]:g}" for position, _ in picked)
                words.append(f"{variable} {fixed[variable]:g} (given; between {around})" if len(picked) > 1
                             else f"{variable} {fixed[variable]:g} (given)")
            else:
                position = picked[0][0]
                words.append(f"{variable} {index[position]:g} (worst, index {position + 1} of {len(index)})")
        return value, ", ".join(words)


def interpolation(index, value):
    """Weights of the two indices around value, linear and extrapolated past the ends as STA does."""
    if len(index) == 1:
        return [(0, 1.0)]
    upper = 1
    while upper < len(index) - 1 and index[upper] < value:
        upper += 1
    lower = upper - 1
    span = index[upper] - index[lower]
    share = (value - index[lower]) / span
    if index[lower] == value:
        return [(lower, 1.0)]
    if index[upper] == value:
        return [(upper, 1.0)]
    return [(lower, 1.0 - share), (upper, share)]


class Model:
    """The cell of a block model: pins with direction, clock flag and timing groups."""

    def __init__(self, path):
        library = read_liberty(path)
        self.path = path
        time_unit = library.attributes.get("time_unit", "").lower()
        if time_unit not in TIME_UNITS:
            raise CheckError(f"{path}: time_unit {time_unit!r} not understood")
        self.time_scale = TIME_UNITS[time_unit]
        load_unit = library.complex.get("capacitive_load_unit")
        if not load_unit or len(load_unit[0]) != 2 or load_unit[0][1].lower() not in LOAD_UNITS:
            raise CheckError(f"{path}: capacitive_load_unit not understood")
        self.load_scale = float(load_unit[0][0]) * LOAD_UNITS[load_unit[0][1].lower()]
        templates = {}
        for group in library.children("lu_table_template"):
            variables = [group.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in group.attributes]
            indices = {n: numbers(group.complex[f"index_{n}"][0][0], f"{path}:{group.line}")
                       for n in (1, 2, 3) if f"index_{n}" in group.complex}
            templates[group.name()] = (variables, indices)
        bus_types = {}
        for group in library.children("type"):
            try:
                bus_types[group.name()] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
            except (KeyError, ValueError):
                raise CheckError(f"{path}:{group.line}: bus type {group.name()} has no bit_from/bit_to")
        cells = library.children("cell")
        if len(cells) != 1:
            raise CheckError(f"{path}: expected one cell, found {len(cells)}")
        self.cell = cells[0].name()
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pin(group, group, templates)
            elif group.kind == "bus":
                members = group.children("pin")
                if members:
                    for member in members:
                        self.add_pin(member, group, templates, inherited=group)
                else:
                    kind = group.attributes.get("bus_type")
                    if kind not in bus_types:
                        raise CheckError(f"{path}:{group.line}: bus {group.name()} has no known bus_type")
                    first, last = bus_types[kind]
                    step = 1 if last >= first else -1
                    for bit in range(first, last + step, step):
                        self.add_pin(group, group, templates, name=f"{group.name()}[{bit}]")

    def add_pin(self, group, owner, templates, inherited=None, name=None):
        name = name or group.name()
        where = f"{self.path}:{group.line} pin {name}"
        direction = group.attributes.get("direction") or (inherited.attributes.get("direction") if inherited else None)
        if direction is None:
            raise CheckError(f"{where}: no direction")
        arcs = []
        for source in ([inherited] if inherited else []) + [group]:
            for timing in source.children("timing"):
                tables = [Table(table, templates, self.time_scale, self.load_scale, f"{where} timing line {timing.line}")
                          for table in timing.groups
                          if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
                arcs.append({"related": timing.attributes.get("related_pin", ""),
                             "type": timing.attributes.get("timing_type", "combinational"),
                             "early": "sdf_cond" in timing.attributes,
                             "tables": tables, "line": timing.line})
        if name in self.pins:
            raise CheckError(f"{where}: pin defined twice")
        self.pins[name] = {"direction": direction, "clock": group.attributes.get("clock") == "true", "arcs": arcs}


# RTL and SDC

def rtl_ports(path, module):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    position = match.end()
    parameters = re.match(r"\s*#\s*\(", text[position:])
    if parameters:
        position = closing(text, position + parameters.end() - 1, path)
    opening = re.match(r"\s*\(", text[position:])
    if not opening:
        raise CheckError(f"{path}: module {module} has no port list")
    start = position + opening.end() - 1
    header = text[start + 1:closing(text, start, path) - 1]
    ports = {}
    direction = None
    width = None
    declaration = re.compile(r"^(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|var)\s+)?(?:signed\s+|unsigned\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$")
    for item in header.split(","):
        item = " ".join(item.split())
        found = declaration.match(item)
        if not found:
            raise CheckError(f"{path}: port declaration not understood: {item!r}")
        if found.group(1):
            direction = found.group(1)
            width = (int(found.group(2)), int(found.group(3))) if found.group(2) else None
        elif direction is None:
            raise CheckError(f"{path}: port {found.group(4)} has no direction (non-ANSI header?)")
        name = found.group(4)
        if width is None:
            ports[name] = direction
        else:
            high, low = width
            step = 1 if high >= low else -1
            for bit in range(low, high + step, step):
                ports[f"{name}[{bit}]"] = direction
    return ports


def closing(text, start, path):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    raise CheckError(f"{path}: unbalanced parentheses")


def calculate(node):
    """Value of a Tcl expr of numbers and the four operations, parsed as Python."""
    operations = {ast.Add: lambda a, b: a + b, ast.Sub: lambda a, b: a - b,
                  ast.Mult: lambda a, b: a * b, ast.Div: lambda a, b: a / b}
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return float(node.value)
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
        return -calculate(node.operand)
    if isinstance(node, ast.BinOp) and type(node.op) in operations:
        return operations[type(node.op)](calculate(node.left), calculate(node.right))
    raise ValueError("not plain arithmetic")


def read_sdc(path):
    """The few figures the budgets need, from an SDC written as plain commands."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    text = re.sub(r"\\\n", " ", text)
    variables = {}
    found = {"clock": None, "period": None, "uncertainty": None, "input_delay": None, "output_delay": None,
             "load": None, "clock_transition": None, "data_transition": None, "driving_cell": False,
             "input_delay_ports": {}}

    def value(word, line):
        word = word.strip()
        arithmetic = re.fullmatch(r"\[expr\s*\{(.*)\}\s*\]", word)
        if arithmetic:
            word = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), "?"), arithmetic.group(1))
            try:
                return calculate(ast.parse(word, mode="eval").body)
            except (SyntaxError, ValueError):
                raise CheckError(f"{path}: arithmetic {word!r} not understood in: {line}")
        word = word.strip("{}")
        if word.startswith("$"):
            word = variables.get(word[1:], "")
        try:
            return float(word)
        except ValueError:
            raise CheckError(f"{path}: value {word!r} not understood in: {line}")

    def option(line, name):
        found = re.search(r"(?:^|\s)" + name + r"\s+(\[[^\]]*\]|\{[^}]*\}|\S+)", line)
        return found.group(1) if found else None

    def store(key, number, line):
        if found[key] is not None and found[key] != number:
            raise CheckError(f"{path}: two values for {key.replace('_', ' ')} ({found[key]:g}, {number:g}); "
                             f"per-port values are not handled: {line}")
        found[key] = number

    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        command = words[0]
        if command == "set" and len(words) >= 3:
            variables[words[1]] = " ".join(words[2:])
        elif command == "create_clock":
            period = option(line, "-period")
            port = re.search(r"get_ports\s+\{?(\w+)", line)
            if not period or not port:
                raise CheckError(f"{path}: create_clock not understood: {line}")
            if found["clock"] is not None:
                raise CheckError(f"{path}: more than one clock")
            found["clock"] = port.group(1)
            found["period"] = value(period, line)
        elif command == "set_clock_uncertainty" and "-hold" not in words:
            amount = re.match(r"set_clock_uncertainty\s+(?:-setup\s+)?([^-\s]\S*)", line)
            if not amount:
                raise CheckError(f"{path}: set_clock_uncertainty not understood: {line}")
            store("uncertainty", value(amount.group(1), line), line)
        elif command in ("set_input_delay", "set_output_delay"):
            maximum = option(line, "-max")
            ports = re.search(r"\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\s*\]\s*$", line)
            if ports and command == "set_input_delay" and maximum:
                # a later delay on named ports overrides the one on every input
                for port in ports.group(1).strip("{}").split():
                    found["input_delay_ports"][port] = value(maximum, line)
            elif ports:
                raise CheckError(f"{path}: {command} on named ports is not handled: {line}")
            elif maximum:
                store(command[4:], value(maximum, line), line)
            elif "-min" not in words:
                store(command[4:], value(words[-2], line), line)
        elif command == "set_load":
            store("load", value(words[-2], line), line)
        elif command == "set_input_transition":
            target = words[-1]
            if target.startswith("$"):
                target = variables.get(target[1:], target)
            number = value(words[-2], line)
            if "all_inputs" in target and "-no_clocks" not in target:
                store("clock_transition", number, line)
                store("data_transition", number, line)
            elif "all_inputs" in target:
                store("data_transition", number, line)
            else:
                raise CheckError(f"{path}: set_input_transition on {target} is not handled: {line}")
        elif command == "set_driving_cell":
            found["driving_cell"] = True
    for key in ("clock", "period", "input_delay", "output_delay"):
        if found[key] is None:
            raise CheckError(f"{path}: no {key.replace('_', ' ')}")
    if found["uncertainty"] is None:
        found["uncertainty"] = 0.0
    return found


# sign-off figures

def signoff_ports(directory, mode, corner, ports):
    """Worst sign-off setup slack (ps) of each port's input-to-register or register-to-output paths, with the
    path, and the mean clock arrival that the port delays count from."""
    report_path = os.path.join(directory, "report.json")
    table_path = os.path.join(directory, "timing", mode, corner, "sta.tsv")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{report_path}: {error}")
    try:
        arrival = report["figures"][f"clock_arrival_clk_{mode}_{corner}_ns"] * 1000.0
        items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
        output_item = items[f"output_setup/{mode}/{corner}"]
        overall_item = items[f"setup/{mode}/{corner}"]
    except (KeyError, TypeError) as error:
        raise CheckError(f"{report_path}: no figure or slack item {error}")
    stated = re.match(r"([-\d.eE+]+) ns", output_item["text"])
    overall = re.match(r"([-\d.eE+]+) ns", overall_item["text"])
    if not stated or not overall:
        raise CheckError(f"{report_path}: slack text not understood: {output_item['text']!r}")
    worst = {}
    rows = 0
    try:
        handle = open(table_path)
    except OSError as error:
        raise CheckError(f"{table_path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise CheckError(f"{table_path}:{number}: slack row with {len(fields)} fields")
            _, side, check, _, slack, end, start = fields
            if side != "max":
                continue
            try:
                slack = float(slack) * 1000.0
            except ValueError:
                raise CheckError(f"{table_path}:{number}: slack {slack!r} not a number")
            if check == "output setup":
                port = end
            elif check == "setup":
                port = start
            else:
                raise CheckError(f"{table_path}:{number}: setup check kind {check!r} not known")
            rows += 1
            if port in ports and (port not in worst or slack < worst[port][0]):
                worst[port] = (slack, f"{start} to {end}")
    if not rows:
        raise CheckError(f"{table_path}: no setup slack rows")
    outputs = [worst[port][0] for port in worst if ports[port] == "output"]
    if not outputs or abs(min(outputs) - float(stated.group(1)) * 1000.0) > 0.5:
        raise CheckError(f"{table_path}: worst output slack {min(outputs, default=float('nan')):.1f} ps disagrees "
                         f"with the report's {output_item['text']!r}")
    return worst, arrival, report, float(overall.group(1)) * 1000.0


# checks

def group_of(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", default="tania_xeq")
    parser.add_argument("--sdc", required=True, help="the functional constraints the model was written from")
    parser.add_argument("--budgets", action="store_true", help="compare the ports with their budgets (slow corner)")
    parser.add_argument("--signoff", help="a sign-off run's folder, to compare the budget margins with its port slack")
    parser.add_argument("--transition", type=float,
                        help="clock and data transition (ps) for the table lookup, in place of the SDC's or the worst")
    parser.add_argument("--layout", help="the GDS the model was written from, which the sign-off run must have judged")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--from-arrival", action="store_true",
                        help="count the budgets from the mean register clock arrival of the --signoff run, as the "
                             "constraints do, rather than from the clock pin")
    arguments = parser.parse_args()
    if arguments.from_arrival and not (arguments.budgets and arguments.signoff):
        parser.error("--from-arrival needs --budgets and --signoff")

    label = os.path.basename(arguments.liberty)
    try:
        model = Model(arguments.liberty)
        ports = rtl_ports(arguments.rtl, arguments.top)
        sdc = read_sdc(arguments.sdc)
    except CheckError as error:
        print(f"FAIL unreadable: {error}")
        return 1
    failures = []
    clock = sdc["clock"]

    # pins against the RTL
    scan_added = sorted(pin for pin in model.pins if pin not in ports and SCAN_PORT.match(pin))
    expected = dict(ports)
    for pin in scan_added:
        expected[pin] = "output" if pin.startswith("scan_out") else "input"
    missing = [port for port in expected if port not in model.pins]
    extra = [pin for pin in model.pins if pin not in expected]
    turned = [port for port in expected if port in model.pins and model.pins[port]["direction"] != expected[port]]
    for port in missing:
        failures.append(f"FAIL pins: {port} ({expected[port]}) is missing from {label}")
    for pin in extra:
        failures.append(f"FAIL pins: {pin} in {label} is no port of {arguments.top}")
    for port in turned:
        failures.append(f"FAIL pins: {port} is {model.pins[port]['direction']} in {label}, {expected[port]} in the RTL")
    scan = [port for port in expected if SCAN_PORT.match(port)]
    print(f"{label}: cell {model.cell}, {len(model.pins)} pins; RTL {arguments.top}: {len(ports)} port bits; "
          f"{len(scan)} scan ports ({len(scan) - len(scan_added)} declared in the RTL, {len(scan_added)} added by "
          f"stitching alone), checked like the other ports")

    # arcs
    def arcs(pin, kind):
        return [arc for arc in model.pins[pin]["arcs"] if arc["type"] == kind and arc["related"] == clock]

    if clock not in model.pins or not model.pins[clock]["clock"] or model.pins[clock]["direction"] != "input":
        failures.append(f"FAIL arcs: {clock} is not a clock input pin of {label}")
    inputs = [port for port in expected if expected[port] == "input" and port != clock and port in model.pins]
    outputs = [port for port in expected if expected[port] == "output" and port in model.pins]
    for port in inputs:
        for kind in ("setup_rising", "hold_rising"):
            if not arcs(port, kind):
                failures.append(f"FAIL arcs: {port} has no {kind} arc to {clock}")
            elif not all(arc["tables"] for arc in arcs(port, kind)):
                failures.append(f"FAIL arcs: {port} has a {kind} arc without a table")
    for port in outputs:
        if not arcs(port, "rising_edge"):
            failures.append(f"FAIL arcs: {port} has no rising_edge arc from {clock}")
        elif not all(arc["tables"] for arc in arcs(port, "rising_edge")):
            failures.append(f"FAIL arcs: {port} has a rising_edge arc without a table")
    others = sorted({arc["type"] for pin in model.pins for arc in model.pins[pin]["arcs"]
                     if pin != clock and arc["type"] not in ("setup_rising", "hold_rising", "rising_edge")})
    if others:
        print(f"note: {label} also holds arcs of type {', '.join(others)}")
    if not any(line.startswith(("FAIL pins", "FAIL arcs")) for line in failures):
        print(f"PASS pins and arcs: {label} has every port of {arguments.top}, {clock} is a clock, "
              f"{len(inputs)} inputs have setup_rising and hold_rising to {clock}, "
              f"{len(outputs)} outputs a rising_edge arc from {clock}")

    # budgets
    if arguments.budgets:
        period = sdc["period"]
        uncertainty = sdc["uncertainty"]
        fixed_check = {}
        fixed_output = {}
        if sdc["clock_transition"] is not None:
            fixed_check["related_pin_transition"] = sdc["clock_transition"] * model.time_scale
            fixed_output["input_net_transition"] = sdc["clock_transition"] * model.time_scale
        if sdc["data_transition"] is not None:
            fixed_check["constrained_pin_transition"] = sdc["data_transition"] * model.time_scale
        if arguments.transition is not None:
            fixed_check["related_pin_transition"] = arguments.transition
            fixed_check["constrained_pin_transition"] = arguments.transition
            fixed_output["input_net_transition"] = arguments.transition
        if sdc["load"] is not None:
            fixed_output["total_output_net_capacitance"] = sdc["load"] * model.load_scale
        input_budget = (period - uncertainty - sdc["input_delay"]) * model.time_scale
        output_budget = (period - uncertainty - sdc["output_delay"]) * model.time_scale
        port_budgets = {port: (period - uncertainty - delay) * model.time_scale
                        for port, delay in sdc["input_delay_ports"].items()}
        unknown = sorted(set(port_budgets) - set(inputs))
        if unknown:
            print(f"FAIL budgets: the SDC delays inputs that {label} does not have: {', '.join(unknown)}")
            return 1

        # From the mean arrival, an input's setup arc grows by the arrival and an output's
        # clock-to-output arc shrinks by it.
        shift = {"input": 0.0, "output": 0.0}
        if arguments.from_arrival:
            try:
                _, mean_arrival, _, _ = signoff_ports(arguments.signoff, arguments.mode, arguments.corner, expected)
            except CheckError as error:
                print(f"FAIL unreadable: {error}")
                return 1
            shift = {"input": -mean_arrival, "output": mean_arrival}
            print(f"budgets counted from the mean clock arrival, {mean_arrival:.1f} ps after the clock pin "
                  f"({arguments.mode} {arguments.corner}, {arguments.signoff})")
        print(f"budgets: input setup arc within {period:g} - {uncertainty:g} - {sdc['input_delay']:g} = "
              f"{input_budget:g} ps, output clock-to-output arc within {period:g} - {uncertainty:g} - "
              f"{sdc['output_delay']:g} = {output_budget:g} ps")
        for port, budget in sorted(port_budgets.items()):
            print(f"budgets: {port} setup arc within {period:g} - {uncertainty:g} - "
                  f"{sdc['input_delay_ports'][port]:g} = {budget:g} ps")
        if arguments.transition is not None:
            transitions = f"{arguments.transition:g} ps (--transition)"
        elif sdc["clock_transition"] is not None or sdc["data_transition"] is not None:
            transitions = "from set_input_transition, else worst"
        else:
            transitions = "worst (no set_input_transition)"
        print(f"table entry: load {'from set_load' if sdc['load'] is not None else 'worst'}, transitions {transitions}"
              f"{'; set_driving_cell is left out, as the model was written without it' if sdc['driving_cell'] else ''}")
        groups = {}
        for port in inputs + outputs:
            kinds = ("setup_rising",) if port in inputs else ("rising_edge",)
            budget = port_budgets.get(port, input_budget) if port in inputs else output_budget
            fixed = fixed_check if port in inputs else fixed_output
            worst = None
            for kind in kinds:
                for arc in arcs(port, kind):
                    for table in arc["tables"]:
                        value, entry = table.worst(fixed)
                        if worst is None or value > worst[0]:
                            group = "early group" if arc["early"] else "group"
                            worst = (value, f"{port} {table.kind} ({kind} {group} at line {arc['line']}), {entry}")
            if worst is None:
                continue
            margin = budget - worst[0] + shift[expected[port]]
            name = group_of(port)
            if name not in groups:
                groups[name] = {"direction": expected[port], "bits": 0, "worst": None, "margin": None, "entry": "",
                                "budget": budget}
            record = groups[name]
            record["bits"] += 1
            if record["margin"] is None or margin < record["margin"]:
                record.update(worst=worst[0], margin=margin, entry=worst[1], budget=budget)
            if margin < 0:
                moved = f", {-shift[expected[port]]:+.1f} ps from the clock pin to the mean arrival" if arguments.from_arrival else ""
                failures.append(f"FAIL budget: {port} {'setup' if port in inputs else 'clock-to-output'} "
                                f"{worst[0]:.1f} ps{moved} is over its {budget:g} ps budget by {-margin:.1f} ps "
                                f"({worst[1]})")
        print()
        print(f"{'port group':<16} {'dir':<4} {'bits':>4} {'worst arc':>10} {'budget':>7} {'margin':>7}  entry")
        for name, record in groups.items():
            budget = record["budget"]
            print(f"{name:<16} {record['direction'][:3]:<4} {record['bits']:>4} {record['worst']:>10.1f} "
                  f"{budget:>7g} {record['margin']:>7.1f}  {record['entry']}")
        print()
        if not any(line.startswith("FAIL budget") for line in failures):
            tightest = min(groups, key=lambda name: groups[name]["margin"])
            print(f"PASS budgets: every port of {label} within its budget; least margin {tightest} "
                  f"{groups[tightest]['margin']:.1f} ps")

        # against sign-off
        if arguments.signoff:
            try:
                slack, arrival, report, overall = signoff_ports(arguments.signoff, arguments.mode, arguments.corner,
                                                                expected)
                if arguments.layout:
                    digest = hashlib.sha256()
                    with open(arguments.layout, "rb") as handle:
                        for block in iter(lambda: handle.read(1 << 20), b""):
                            digest.update(block)
            except (CheckError, OSError) as error:
                print(f"FAIL unreadable: {error}")
                return 1
            if arguments.layout and digest.hexdigest() not in dict(report.get("inputs", {})).values():
                failures.append(f"FAIL sign-off: {arguments.layout} is not the layout that {arguments.signoff} judged, "
                                f"so the comparison would mix two layouts")
            print(f"sign-off {arguments.signoff}: verdict {report.get('verdict')}, worst setup {overall:.1f} ps, "
                  f"port delays from the mean clock arrival {arrival:.1f} ps ({arguments.mode} {arguments.corner})")
            if arguments.from_arrival:
                print("estimate: the model margin, already counted from the mean arrival; residual: estimate less "
                      "sign-off slack")
            else:
                print("estimate: the model margin moved to sign-off's reference, less the mean arrival for inputs "
                      "and plus it for outputs; residual: estimate less sign-off slack")
            print()
            print(f"{'port group':<16} {'dir':<4} {'model':>7} {'sign-off':>9} {'diff':>7} {'estimate':>9} "
                  f"{'residual':>9}  flag  sign-off worst path")
            flagged = 0
            missing_groups = []
            for name, record in groups.items():
                bits = [port for port in expected if group_of(port) == name and port in slack]
                if not bits:
                    missing_groups.append(name)
                    print(f"{name:<16} {record['direction'][:3]:<4} {record['margin']:>7.1f} {'-':>9} {'-':>7} "
                          f"{'-':>9} {'-':>9}        no setup path from this group in the sign-off report")
                    continue
                port = min(bits, key=lambda bit: slack[bit][0])
                value, path = slack[port]
                difference = record["margin"] - value
                estimate = record["margin"]
                if not arguments.from_arrival:
                    estimate += -arrival if record["direction"] == "input" else arrival
                residual = estimate - value
                flag = "FLAG" if abs(difference) > FLAG_PS else ""
                flagged += bool(flag)
                print(f"{name:<16} {record['direction'][:3]:<4} {record['margin']:>7.1f} {value:>9.1f} "
                      f"{difference:>7.1f} {estimate:>9.1f} {residual:>9.1f}  {flag:<4}  {path}")
            print()
            print(f"comparison: {flagged} of {len(groups) - len(missing_groups)} port groups differ from sign-off by "
                  f"more than {FLAG_PS:g} ps"
                  + (f"; not timed in sign-off: {', '.join(missing_groups)}" if missing_groups else ""))

    for line in failures:
        print(line)
    if failures:
        print(f"FAIL check liberty: {label}, {len(failures)} problems")
        return 1
    print(f"PASS check liberty: {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold cells of a routed block by cause: launch and capture unit, clock gate, leaf buffer and skew."""

import argparse
import collections
import math
import os
import re
import statistics
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)

import netlist as netlist_reader  # noqa: E402

# hold cells of the repair, and the low-power variant's operand delay branch buffers
# (flow/operand_delay_branches.tcl), which give the entries' write paths their hold delay
HOLD_NAME = re.compile(r"^(hold|operand_branch_)\d+$")
# spare cells (flow/spare_cells.tcl), whose inputs and clock pins are tied, are on no path or tree
SPARE_PREFIX = "spare_"
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TREE_CELL = re.compile(r"^(BUF|CKINV|INV)")
TIE = re.compile(r"^TIE")
CONSTANT = re.compile(r"^\d*'[bhdo][0-9a-fA-FxXzZ_]+$")
LANE = re.compile(r"^(?:g_lane\d+\.)?u_lane(\d+)$")


class Failure(Exception):
    pass


def lef_pins(paths):
    """Pin directions of every macro in the LEF files, and the names of block macros."""
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bus_bits(pin, value):
    """(pin bit, net) pairs of a connection, a concatenation split most significant bit first."""
    if not value.startswith("{"):
        return [(pin, value)]
    items = [netlist_reader.net_name(item) for item in value.strip("{}").split(",")]
    width = len(items)
    return [(f"{pin}[{width - 1 - index}]", item) for index, item in enumerate(items)]


class Design:
    """Connectivity of a flat netlist, with the clock tree above every clocked cell."""

    def __init__(self, netlist_path, lef_paths):
        try:
            source = netlist_reader.Netlist(netlist_path)
        except (OSError, netlist_reader.NetlistError) as error:
            raise Failure(f"cannot read the netlist: {error}")
        directions, blocks = lef_pins(lef_paths)
        self.master = {}
        self.connections = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = source.ports
        self.blocks = blocks
        for name, (master, pins) in source.instances.items():
            name = plain(name)
            if master not in directions:
                raise Failure(f"{name}: the LEF files have no macro {master}")
            self.master[name] = master
            bits = {}
            for pin, value in pins.items():
                for bit, net in bus_bits(pin, value):
                    if not net or CONSTANT.match(net):
                        continue
                    bits[bit] = net
                    direction = directions[master].get(bit, directions[master].get(re.sub(r"\[\d+\]$", "", bit)))
                    if direction is None:
                        raise Failure(f"{name}: {master} has no pin {bit} in the LEF files")
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise Failure(f"net {net} has two drivers")
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
            self.connections[name] = bits
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for target, value in source.aliases.items():
            if self.ports.get(target) != "output":
                raise Failure(f"assign to {target}, which is no output port")
            self.loads[value].append((None, target))
        self.tree_memo = {}

    # cell kinds
    def kind(self, name):
        if name is None:
            return "port"
        if name.startswith(SPARE_PREFIX):
            return "spare"
        master = self.master[name]
        if master in self.blocks:
            return "sram"
        if CLOCK_GATE.match(master):
            return "gate"
        if REGISTER.match(master):
            return "register"
        if TIE.match(master):
            return "tie"
        return "logic"

    def clock_pin(self, name):
        return "clk" if self.kind(name) == "sram" else "CLK"

    def output_nets(self, name):
        return [net for pin, net in self.connections[name].items() if (name, pin) == self.driver.get(net)]

    # clock tree
    def tree_above(self, net):
        """(gate, leaf, cells) above a clock net: the nearest clock gate, the cell driving the net and
        every tree cell and gate up to the clock port, nearest first."""
        if net in self.tree_memo:
            return self.tree_memo[net]
        chain = []
        seen = set()
        current = net
        while True:
            if current in seen:
                raise Failure(f"the clock net {net} lies on a loop")
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                raise Failure(f"the clock net {current} has no driver")
            name, pin = driver
            if name is None:
                break
            master = self.master[name]
            if CLOCK_GATE.match(master):
                chain.append(name)
                current = self.connections[name].get("CLK")
            elif TREE_CELL.match(master):
                chain.append(name)
                current = self.connections[name].get("A")
            else:
                raise Failure(f"the clock net {current} is driven by {name} ({master}), no tree cell")
            if current is None:
                raise Failure(f"the clock input of {name} is unconnected")
        gates = [name for name in chain if CLOCK_GATE.match(self.master[name])]
        result = (gates[0] if gates else "", chain[0] if chain else driver[1], chain)
        self.tree_memo[net] = result
        return result

    def clock_of(self, name):
        net = self.connections[name].get(self.clock_pin(name))
        if net is None:
            raise Failure(f"{name} has no clock")
        return self.tree_above(net)


# data paths
class Tracer:
    """Launch points behind a net and capture pins ahead of it, through logic and hold cells."""

    def __init__(self, design):
        self.design = design
        self.back_memo = {}
        self.forward_memo = {}
        self.undriven = {}

    def launches(self, net):
        if net in self.back_memo:
            return self.back_memo[net]
        self.back_memo[net] = frozenset()
        design = self.design
        driver = design.driver.get(net)
        if driver is None:
            self.undriven[net] = True
            result = frozenset()
        else:
            name, pin = driver
            kind = design.kind(name)
            if kind == "port":
                result = frozenset([("port", pin)])
            elif kind in ("register", "sram", "gate"):
                result = frozenset([(kind, name)])
            elif kind == "tie":
                result = frozenset()
            else:
                found = set()
                for input_pin, input_net in design.connections[name].items():
                    if (name, input_pin) != design.driver.get(input_net):
                        found |= self.launches(input_net)
                result = frozenset(found)
        self.back_memo[net] = result
        return result

    def captures(self, net):
        if net in self.forward_memo:
            return self.forward_memo[net]
        self.forward_memo[net] = frozenset()
        design = self.design
        found = set()
        for name, pin in design.loads.get(net, []):
            kind = design.kind(name)
            if kind in ("port", "register", "sram", "gate"):
                found.add((name, pin))
            else:
                for output_net in design.output_nets(name):
                    found |= self.captures(output_net)
        result = frozenset(found)
        self.forward_memo[net] = result
        return result

    def undriven_in(self, net):
        """Undriven nets in the fan-in of a net, for the failure message."""
        found = []
        stack = [net]
        seen = set()
        while stack and len(found) < 3:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.design.driver.get(current)
            if driver is None:
                found.append(current)
            elif self.design.kind(driver[0]) == "logic":
                name = driver[0]
                stack.extend(value for pin, value in self.design.connections[name].items()
                             if (name, pin) != self.design.driver.get(value))
        return found


def unit_of(name):
    """Lane and module path of a register or macro name (its own last part dropped)."""
    name = re.sub(r"\$.*$", "", plain(name))
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    lane = ""
    for count in (2, 1):
        match = LANE.match(".".join(parts[:count]))
        if len(parts) > count and match:
            lane = f"lane{match.group(1)}"
            parts = parts[count:]
            break
    module = ".".join(parts[:-1]) or "(top)"
    return f"{lane} {module}".strip()


def generic(unit):
    """A unit with its lane and generate indices folded, except the operand delay's stages."""
    unit = re.sub(r"^lane\d+ ", "", unit)
    return re.sub(r"(?<!g_stage)\[\d+\]", "[*]", unit)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def count_def_holds(path):
    count = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s", line)
                if match and HOLD_NAME.match(plain(match.group(1))):
                    count += 1
    if not inside:
        raise Failure(f"{path} has no COMPONENTS section")
    return count


VALUE_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*)$")
TIME_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
PIN_LINE = re.compile(r"^[\^v] (\S+) \((.+)\)$")


def parse_path(name, lines):
    """Launch, capture and the parts of a hold check from a full clock-expanded path report."""
    path = {"hold_delay": 0.0, "uncertainty": 0.0, "crpr": 0.0, "launch_cells": [], "capture_cells": []}
    section = "head"
    data_pins = []
    for line in lines:
        text = line.strip()
        if not text or set(text) <= {"-"} or text.startswith(("Path Group:", "Path Type:", "Delay ")) \
                or text.startswith("(") and section == "head":
            continue
        if text.startswith("Startpoint:"):
            path["start"] = text.split()[1]
            path["start_port"] = "(input port" in text
            continue
        if text.startswith("Endpoint:"):
            path["end"] = text.split()[1]
            path["end_port"] = "(output port" in text
            continue
        time_match = TIME_LINE.match(text)
        if time_match:
            value, label = float(time_match.group(1)), time_match.group(2)
            if label == "data arrival time" and section == "data":
                path["arrival"] = value
                section = "between"
            elif label == "data required time" and section == "capture":
                path["required"] = value
                section = "summary"
            elif label.startswith("slack"):
                path["slack"] = value
            continue
        value_match = VALUE_LINE.match(text)
        if not value_match:
            raise Failure(f"{name}: unparsed line of its path report {text!r}")
        delay, time, label = float(value_match.group(1)), float(value_match.group(2)), value_match.group(3)
        if section == "summary":
            continue
        if label == "clock clk (rise edge)":
            section = "data" if section == "head" else "capture"
            continue
        if label == "clock source latency":
            continue
        if label == "v input external delay" or label == "^ input external delay":
            path["launch_clock"] = time
            continue
        if label == "clock uncertainty":
            path["uncertainty"] = delay
            continue
        if label == "clock reconvergence pessimism":
            path["crpr"] = -delay
            continue
        if label == "library hold time":
            path["library_hold"] = delay
            continue
        pin_match = PIN_LINE.match(label)
        if not pin_match:
            raise Failure(f"{name}: unparsed line of its path report {text!r}")
        pin, cell = pin_match.groups()
        if section == "data":
            data_pins.append((pin, cell, delay, time))
        elif section == "capture":
            path["capture_clock"] = time
            path["capture_cells"].append(pin.split("/")[0])
    required = ("start", "end", "arrival", "required", "slack", "library_hold")
    if any(key not in path for key in required) or not data_pins or "capture_clock" not in path:
        raise Failure(f"{name}: no complete hold path in its report")

    # launch clock, first data step and the delay cells on the data path
    if not path["start_port"]:
        clock_pins = [index for index, (pin, cell, delay, time) in enumerate(data_pins)
                      if pin.rsplit("/", 1)[0] == path["start"] and pin.endswith(("/CLK", "/clk"))]
        if not clock_pins:
            raise Failure(f"{name}: its path report shows no clock pin of {path['start']}")
        index = clock_pins[0]
        path["launch_clock"] = data_pins[index][3]
        path["launch_cells"] = [pin.split("/")[0] for pin, cell, delay, time in data_pins[:index]]
        data_pins = data_pins[index + 1:]
    elif "launch_clock" not in path:
        raise Failure(f"{name}: its path report starts at a port without an input delay")
    else:
        ports = [index for index, (pin, cell, delay, time) in enumerate(data_pins) if pin == path["start"]]
        if not ports:
            raise Failure(f"{name}: its path report never reaches the port {path['start']}")
        data_pins = data_pins[ports[0]:]
    path["first_step"] = data_pins[0][2] if data_pins else 0.0
    path["hold_delay"] = sum(delay for pin, cell, delay, time in data_pins if HOLD_NAME.match(pin.split("/")[0]))
    path["end_pin"] = data_pins[-1][0]
    return path


def run_timer(arguments, holds):
    os.makedirs(arguments.build, exist_ok=True)
    cells = os.path.join(arguments.build, "hold_cells.txt")
    with open(cells, "w") as handle:
        handle.write("\n".join(holds) + "\n")
    output = os.path.join(arguments.build, "hold_timing.txt")
    if os.path.exists(output):
        os.remove(output)
    log = os.path.join(arguments.build, "hold_timing.log")
    environment = dict(os.environ, HOLD_LEFS=" ".join(os.path.abspath(path) for path in arguments.lef),
                       HOLD_LIBERTY=" ".join(os.path.abspath(path) for path in arguments.liberty),
                       HOLD_DEF=os.path.abspath(arguments.def_path), HOLD_SDC=os.path.abspath(arguments.sdc),
                       HOLD_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "",
                       HOLD_CELLS=os.path.abspath(cells), HOLD_OUT=os.path.abspath(output))
    environment.pop("SIGNOFF_MODE", None)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads),
               os.path.join(SCRIPTS, "hold_causes.tcl")]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"the timer ran out of time ({arguments.timeout} s), see {log}")
    except OSError as error:
        raise Failure(f"the timer did not start: {error}")
    with open(log) as handle:
        done = "HOLD DONE" in handle.read()
    if status != 0 or not done or not os.path.exists(output):
        raise Failure(f"the timer stopped (status {status}), see {log}")
    return read_timing(output)


def read_timing(output):
    arrivals = {}
    paths = {}
    report = None
    with open(output) as handle:
        for line in handle:
            words = line.split()
            if report is not None:
                if words[:2] == ["end", report[0]]:
                    paths[report[0]] = parse_path(report[0], report[1])
                    report = None
                else:
                    report[1].append(line)
                continue
            if not words:
                continue
            if words[0] == "clock" and len(words) == 4:
                try:
                    arrivals[words[1]] = (float(words[2]), float(words[3]))
                except ValueError:
                    raise Failure(f"no clock arrival at {words[1]} ({' '.join(words[2:])})")
            elif words[0] == "path" and len(words) == 2:
                report = (words[1], [])
            elif words[0] == "nopin":
                raise Failure(f"{words[1]}: the timer has no pin {words[1]}/Y")
            elif words[0] == "noclock":
                raise Failure(f"{words[1]}: the timer found no clock pin")
            else:
                raise Failure(f"unparsed timer line {line.strip()!r}")
    if report is not None:
        raise Failure(f"{report[0]}: its path report is cut off")
    return arrivals, paths


def point(text):
    """(instance, pin) of a timer pin name, (None, port) of a port."""
    if "/" in text:
        name, pin = text.rsplit("/", 1)
        return name, pin
    return None, text


def classify(design, launch, capture):
    launch_kind = launch[0]
    capture_name, capture_pin = capture
    capture_kind = design.kind(capture_name)
    if capture_kind == "sram":
        return "SRAM inputs"
    if capture_kind == "register" and capture_pin == "SI":
        return "scan chain (SI)"
    if launch_kind == "port":
        return "input ports"
    if capture_kind == "port":
        return "output ports"
    if capture_kind == "gate":
        return "clock gate enables"
    if launch_kind == "sram":
        return "SRAM outputs"
    launch_unit = unit_of(launch[1])
    capture_unit = unit_of(capture_name)
    if "u_operand_delay" in launch_unit and "u_operand_delay" in capture_unit:
        return "operand-delay stages"
    if launch_unit == capture_unit:
        return "within one unit"
    return "between units"


CATEGORIES = ["operand-delay stages", "within one unit", "between units", "scan chain (SI)", "SRAM inputs",
              "SRAM outputs", "clock gate enables", "input ports", "output ports"]


def scan_predecessor(design, name):
    """The register whose output reaches a scan flop's SI through single-input cells only."""
    net = design.connections[name].get("SI")
    while net is not None:
        driver = design.driver.get(net)
        if driver is None or driver[0] is None:
            return driver[1] if driver else None
        inputs = [value for pin, value in design.connections[driver[0]].items() if (driver[0], pin) != design.driver.get(value)]
        kind = design.kind(driver[0])
        if kind in ("register", "sram"):
            return driver[0]
        if kind != "logic" or len(inputs) != 1:
            return None
        net = inputs[0]
    return None


def driver_name(design, net):
    driver = design.driver.get(net)
    return driver[0] if driver else None


def analyse(arguments):
    inputs = [("netlist", arguments.netlist), ("DEF", arguments.def_path), ("SDC", arguments.sdc)]
    inputs += [("LEF", path) for path in arguments.lef] + [("Liberty", path) for path in arguments.liberty]
    if arguments.spef:
        inputs.append(("SPEF", arguments.spef))
    missing = [f"{kind} {path}" for kind, path in inputs if not os.path.isfile(path)]
    if missing:
        raise Failure(f"missing input: {', '.join(missing)}")

    design = Design(arguments.netlist, arguments.lef)
    holds = sorted((name for name in design.master if HOLD_NAME.match(name)),
                   key=lambda text: (HOLD_NAME.match(text).group(1), int(text[len(HOLD_NAME.match(text).group(1)):])))
    if not holds:
        raise Failure(f"{arguments.netlist} has no hold cells (hold<N>)")
    placed = count_def_holds(arguments.def_path)
    if placed != len(holds):
        raise Failure(f"the DEF has {placed} hold cells and the netlist {len(holds)}")

    # structure: chains, launch points and capture pins
    tracer = Tracer(design)
    structure = {}
    for name in holds:
        input_net = design.connections[name].get("A")
        output_net = design.connections[name].get("Y")
        if input_net is None or output_net is None:
            raise Failure(f"{name} cannot be traced: its input or output is unconnected")
        launches = tracer.launches(input_net)
        captures = tracer.captures(output_net)
        if not launches:
            undriven = tracer.undriven_in(input_net)
            reason = f"undriven net {', '.join(undriven)}" if undriven else "only constants"
            raise Failure(f"{name} cannot be traced back to a register, SRAM or port ({reason})")
        if not captures:
            raise Failure(f"{name} cannot be traced forward to a register, SRAM or port (net {output_net})")
        chain = [name]
        previous = driver_name(design, input_net)
        while previous and HOLD_NAME.match(previous):
            chain.insert(0, previous)
            previous = driver_name(design, design.connections[previous].get("A"))
        loads = design.loads.get(output_net, [])
        while len(loads) == 1 and loads[0][0] and HOLD_NAME.match(loads[0][0]):
            chain.append(loads[0][0])
            loads = design.loads.get(design.connections[loads[0][0]].get("Y"), [])
        structure[name] = (launches, captures, len(chain))

    # clock tree of every launch and capture
    clock = {}
    for name, kind in ((name, design.kind(name)) for name in design.master):
        if kind in ("register", "sram", "gate"):
            clock[name] = design.clock_of(name)

    arrivals, paths = run_timer(arguments, holds)
    middle = {name: (early + late) / 2 for name, (early, late) in arrivals.items()}
    registers = [middle[name] for name in middle if design.kind(name) == "register"]
    if not registers:
        raise Failure("the timer gave no register clock arrival")
    mean_arrival = statistics.fmean(registers)

    rows = []
    for name in holds:
        if name not in paths:
            raise Failure(f"{name}: the timer gave no hold path")
        path = paths[name]
        launches, captures, chain = structure[name]
        if path["start_port"]:
            launch = ("port", path["start"])
        elif path["start"] in design.master:
            launch = (design.kind(path["start"]), path["start"])
        else:
            raise Failure(f"{name}: the timer's startpoint {path['start']} is no cell of the netlist")
        capture = (None, path["end"]) if path["end_port"] else point(path["end_pin"])
        if launch not in launches:
            raise Failure(f"{name}: the timer's startpoint {path['start']} is not among its {len(launches)} "
                          f"traced launch points")
        if capture not in captures:
            raise Failure(f"{name}: the timer's endpoint {path['end_pin']} is not among its {len(captures)} "
                          f"traced capture pins")
        category = classify(design, launch, capture)
        for point_name in (launch[1] if launch[0] != "port" else None, capture[0]):
            if point_name and point_name not in middle:
                raise Failure(f"{name}: no clock arrival at {point_name}")
        launch_clock = middle[launch[1]] if launch[0] != "port" else mean_arrival
        capture_clock = middle[capture[0]] if capture[0] else mean_arrival
        launch_tree = clock.get(launch[1]) if launch[0] != "port" else None
        capture_tree = clock.get(capture[0]) if capture[0] else None
        if launch_tree and capture_tree:
            same_gate = launch_tree[0] == capture_tree[0]
            same_leaf = launch_tree[1] == capture_tree[1]
            launch_cells = list(reversed(launch_tree[2]))
            capture_cells = list(reversed(capture_tree[2]))
            common = 0
            while common < min(len(launch_cells), len(capture_cells)) and \
                    launch_cells[common] == capture_cells[common]:
                common += 1
            apart = (len(launch_cells) - common, len(capture_cells) - common)
        else:
            same_gate = same_leaf = None
            common = 0
            apart = None
        predecessor = None
        if category == "scan chain (SI)":
            predecessor = scan_predecessor(design, capture[0]) == launch[1]

        # the hold check in parts: effective skew (late capture less reconvergence credit less early
        # launch), uncertainty and library hold against the data path without the delay cells
        effective_skew = path["capture_clock"] - path["crpr"] - path["launch_clock"]
        rows.append({
            "hold": name, "master": re.sub(r"_ASAP7.*", "", design.master[name]), "chain": chain,
            "launch": launch[1], "launch_kind": launch[0], "capture": path["end_pin"],
            "launch_unit": "port" if launch[0] == "port" else unit_of(launch[1]),
            "capture_unit": "port" if capture[0] is None else unit_of(capture[0]),
            "category": category, "slack": path["slack"], "skew": capture_clock - launch_clock,
            "effective_skew": effective_skew, "uncertainty": path["uncertainty"],
            "library_hold": path["library_hold"], "first_step": path["first_step"],
            "data_without": path["arrival"] - path["launch_clock"] - path["hold_delay"],
            "hold_delay": path["hold_delay"], "slack_without": path["slack"] - path["hold_delay"],
            "common": common, "apart": apart,
            "same_gate": same_gate, "same_leaf": same_leaf, "launches": len(launches), "captures": len(captures),
            "launch_gate": launch_tree[0] if launch_tree else "", "capture_gate": capture_tree[0] if capture_tree else "",
            "launch_leaf": launch_tree[1] if launch_tree else "", "capture_leaf": capture_tree[1] if capture_tree else "",
            "predecessor": predecessor,
        })

    counts = collections.Counter(row["category"] for row in rows)
    if sum(counts.values()) != len(holds) or len(rows) != len(holds):
        raise Failure(f"the categories hold {sum(counts.values())} cells, the block {len(holds)}")
    unknown = set(counts) - set(CATEGORIES)
    if unknown:
        raise Failure(f"categories outside the table: {', '.join(sorted(unknown))}")
    other_delay_cells = sum(1 for name, master in design.master.items()
                            if master.startswith("HB") and not HOLD_NAME.match(name))
    return design, rows, mean_arrival, other_delay_cells


def cells_needed(rows, drop, margin):
    """Delay cells left on the paths of these rows if the effective skew fell by drop and the repair aimed
    at margin."""
    paths = collections.defaultdict(list)
    for row in rows:
        paths[(row["launch"], row["capture"])].append(row)
    total = 0
    for members in paths.values():
        row = members[0]
        if row["hold_delay"] <= 0:
            total += len(members)
            continue
        need = max(0.0, margin - row["slack_without"] - drop)
        total += min(len(members), math.ceil(len(members) * need / row["hold_delay"] - 1e-9))
    return total


def share(rows, key):
    known = [row[key] for row in rows if row[key] is not None]
    if not known:
        return "-"
    return f"{100.0 * sum(known) / len(known):.0f}%"


def report(arguments, design, rows, mean_arrival, other_delay_cells):
    lines = []
    total = len(rows)
    masters = collections.Counter(row["master"] for row in rows)
    lines.append(f"Hold cells of {arguments.netlist}")
    lines.append(f"Timing: {arguments.corner} corner, {arguments.sdc}, {arguments.spef or 'no parasitics'}, propagated clock, "
                 f"scan_en free; register mean clock arrival {mean_arrival:.1f} ps")
    lines.append(f"{total} hold cells ({', '.join(f'{master} {count}' for master, count in sorted(masters.items()))}); "
                 f"{other_delay_cells} delay cells under other names are not counted")
    lines.append("Each cell is classed by the worst hold path through it. Skew is the capture clock arrival less "
                 "the launch one, each the mean of early and late (a port counts from the register mean).")
    lines.append("")
    lines.append(f"{'category':<22} {'cells':>6} {'ends':>5} {'chain':>6} {'skew p10':>8} {'median':>7} {'p90':>6} "
                 f"{'same gate':>9} {'same leaf':>9} {'slack min':>9}")
    for category in CATEGORIES:
        members = [row for row in rows if row["category"] == category]
        if not members:
            lines.append(f"{category:<22} {0:>6}")
            continue
        skews = [row["skew"] for row in members]
        ends = len({row["capture"] for row in members})
        chain = statistics.fmean(row["chain"] for row in members)
        lines.append(f"{category:<22} {len(members):>6} {ends:>5} {chain:>6.2f} {percentile(skews, 0.1):>8.1f} "
                     f"{statistics.median(skews):>7.1f} {percentile(skews, 0.9):>6.1f} "
                     f"{share(members, 'same_gate'):>9} {share(members, 'same_leaf'):>9} "
                     f"{min(row['slack'] for row in members):>9.1f}")
    lines.append(f"{'total':<22} {total:>6} {len({row['capture'] for row in rows}):>5}")
    lines.append("")

    # the hold check in parts
    lines.append("The worst hold check through each cell in parts (medians, ps). Effective skew is the late capture "
                 "clock less the reconvergence credit less the early launch clock; it adds the derates on the clock "
                 "paths below their last common cell to the skew above. Needed is effective skew + uncertainty + "
                 "library hold; the data path is counted from the launch clock pin without the delay cells, its "
                 "first step being clock to output (or the port's driver). Depth is the tree cells on each side "
                 "below the last common one.")
    lines.append(f"{'category':<22} {'skew':>6} {'eff.':>6} {'unc.':>5} {'hold':>6} {'needed':>7} {'first':>6} "
                 f"{'data':>6} {'cells':>6} {'w/o':>6} {'depth':>6} {'<0':>5} {'0-10':>5} {'>=10':>5}")
    for category in CATEGORIES:
        members = [row for row in rows if row["category"] == category]
        if not members:
            continue
        def median(key):
            return statistics.median(row[key] for row in members)
        needed = statistics.median(row["effective_skew"] + row["uncertainty"] + row["library_hold"] for row in members)
        depths = [sum(row["apart"]) / 2 for row in members if row["apart"]]
        depth = f"{statistics.median(depths):.1f}" if depths else "-"
        lines.append(f"{category:<22} {median('skew'):>6.1f} {median('effective_skew'):>6.1f} "
                     f"{median('uncertainty'):>5.1f} {median('library_hold'):>6.1f} {needed:>7.1f} "
                     f"{median('first_step'):>6.1f} {median('data_without'):>6.1f} {median('hold_delay'):>6.1f} "
                     f"{median('slack_without'):>6.1f} {depth:>6} "
                     f"{sum(1 for row in members if row['slack_without'] < 0):>5} "
                     f"{sum(1 for row in members if 0 <= row['slack_without'] < 10):>5} "
                     f"{sum(1 for row in members if row['slack_without'] >= 10):>5}")
    lines.append("(w/o: slack of the check with the delay cells' own delay taken out; the last three columns count "
                 "cells whose check would miss, keep under 10 ps or keep 10 ps and more without them)")
    lines.append("")

    # what the cells would be with less effective skew or a smaller repair margin
    lines.append(f"Delay cells needed on this layout's paths (now), and if the effective skew fell by 5 or 10 ps, "
                 f"or the repair aimed at {arguments.margin / 2:.0f} ps in place of {arguments.margin:.0f} ps: each "
                 f"path keeps the share of its cells that its remaining need bears to their delay now")
    scenarios = [(0.0, arguments.margin), (5.0, arguments.margin), (10.0, arguments.margin), (0.0, arguments.margin / 2)]
    lines.append(f"  {'category':<22} {'cells':>6} {'now':>6} {'-5 ps':>6} {'-10 ps':>6} {'margin':>6}")
    for category in CATEGORIES:
        members = [row for row in rows if row["category"] == category]
        if not members:
            continue
        left = [cells_needed(members, drop, margin) for drop, margin in scenarios]
        lines.append(f"  {category:<22} {len(members):>6} " + " ".join(f"{count:>6}" for count in left))
    left = [cells_needed(rows, drop, margin) for drop, margin in scenarios]
    lines.append(f"  {'total':<22} {len(rows):>6} " + " ".join(f"{count:>6}" for count in left))
    lines.append("")

    # gate and leaf sharing
    lines.append("Launch and capture clocks of register and SRAM pairs (cells; skew and effective skew, median ps)")
    lines.append(f"  {'relation':<42} {'cells':>6} {'skew':>6} {'p90':>6} {'eff.':>6} {'p90':>6}")
    relations = collections.defaultdict(list)
    for row in rows:
        if row["same_gate"] is None:
            continue
        if row["same_leaf"]:
            relation = "same leaf"
        elif row["same_gate"] and row["launch_gate"]:
            relation = "same gate, different leaves"
        elif row["same_gate"]:
            relation = "both on the free tree, different leaves"
        elif not row["launch_gate"] or not row["capture_gate"]:
            relation = "one gated, one on the free tree"
        else:
            relation = "different gates"
        relations[relation].append(row)
    for relation, members in sorted(relations.items(), key=lambda item: -len(item[1])):
        skews = [row["skew"] for row in members]
        effective = [row["effective_skew"] for row in members]
        lines.append(f"  {relation:<42} {len(members):>6} {statistics.median(skews):>6.1f} "
                     f"{percentile(skews, 0.9):>6.1f} {statistics.median(effective):>6.1f} "
                     f"{percentile(effective, 0.9):>6.1f}")
    lines.append("")
    lines.append("Last common tree cell of launch and capture (level from the clock port; cells, effective skew)")
    by_common = collections.defaultdict(list)
    for row in rows:
        if row["apart"] is not None:
            by_common[row["common"]].append(row["effective_skew"])
    for common, effective in sorted(by_common.items()):
        lines.append(f"  level {common}: {len(effective):>5} cells, effective skew median {statistics.median(effective):5.1f}")
    lines.append("")

    # unit pairs
    lines.append("Launch unit -> capture unit (lanes and generate indices folded; operand-delay stages kept)")
    pairs = collections.defaultdict(list)
    for row in rows:
        pairs[(row["category"], generic(row["launch_unit"]), generic(row["capture_unit"]))].append(row)
    lines.append(f"  {'cells':>5} {'skew':>6}  {'category':<22} pair")
    for (category, launch, capture), members in sorted(pairs.items(), key=lambda item: -len(item[1]))[:arguments.pairs]:
        skew = statistics.median(row["skew"] for row in members)
        lines.append(f"  {len(members):>5} {skew:>6.1f}  {category:<22} {launch} -> {capture}")
    lines.append(f"  ({len(pairs)} pairs in all)")
    lines.append("")

    # SRAM inputs
    sram = [row for row in rows if row["category"] == "SRAM inputs"]
    lines.append(f"SRAM inputs: {len(sram)} cells at {len({row['capture'] for row in sram})} pins")
    by_macro = collections.defaultdict(list)
    for row in sram:
        by_macro[row["capture"].rsplit("/", 1)[0]].append(row)
    for macro, members in sorted(by_macro.items()):
        pins = collections.Counter(re.sub(r"\[\d+\]$", "", row["capture"].rsplit("/", 1)[1]) for row in members)
        lines.append(f"  {len(members):>4} cells, skew {statistics.median(row['skew'] for row in members):6.1f}, "
                     f"{', '.join(f'{pin} {count}' for pin, count in sorted(pins.items()))}  {macro}")
    lines.append("")

    # scan chain
    scan = [row for row in rows if row["category"] == "scan chain (SI)"]
    from_chain = sum(1 for row in scan if row["predecessor"])
    lines.append(f"Scan chain: {len(scan)} cells at {len({row['capture'] for row in scan})} SI pins, "
                 f"{from_chain} launched by the previous flop of the chain")
    crossings = collections.Counter((row["launch_unit"] != row["capture_unit"], row["same_gate"], row["same_leaf"])
                                    for row in scan)
    for (unit_change, same_gate, same_leaf), count in sorted(crossings.items(), key=lambda item: -item[1]):
        lines.append(f"  {count:>5}  {'across units' if unit_change else 'within a unit':<14} "
                     f"{'same gate' if same_gate else 'other gate':<10} {'same leaf' if same_leaf else 'other leaf'}")
    lines.append("")
    return lines


def write_table(path, rows):
    keys = ["hold", "master", "chain", "category", "slack", "skew", "effective_skew", "uncertainty",
            "library_hold", "first_step", "data_without", "hold_delay", "slack_without", "common", "launch", "capture", "launch_unit",
            "capture_unit", "launch_gate", "capture_gate", "launch_leaf", "capture_leaf", "same_gate", "same_leaf",
            "launches", "captures"]
    with open(path, "w") as handle:
        handle.write(",".join(keys) + "\n")
        for row in rows:
            values = []
            for key in keys:
                value = row[key]
                if isinstance(value, float):
                    value = f"{value:.2f}"
                values.append(f'"{value}"' if "," in str(value) else str(value))
            handle.write(",".join(values) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="one corner's views")
    parser.add_argument("--corner", default="FF", help="name of the corner of --liberty, for the report")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--pairs", type=int, default=30, help="unit pairs listed")
    parser.add_argument("--margin", type=float, default=10.0, help="the hold repair's slack margin (ps)")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        design, rows, mean_arrival, other_delay_cells = analyse(arguments)
    except Failure as error:
        print(f"FAIL hold causes: {error}")
        return 1
    lines = report(arguments, design, rows, mean_arrival, other_delay_cells)
    os.makedirs(arguments.build, exist_ok=True)
    with open(os.path.join(arguments.build, "hold_causes.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_table(os.path.join(arguments.build, "hold_causes.csv"), rows)
    print("\n".join(lines))
    categories = sum(1 for category in CATEGORIES if any(row["category"] == category for row in rows))
    print(f"PASS hold causes: {len(rows)} hold cells traced and timed, in {categories} categories")
    return 0


if __name__ == "__main__":
    sys.exit(main())

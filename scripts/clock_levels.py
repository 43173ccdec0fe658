#!/usr/bin/env python3
"""Clock tree power of a routed block by level and part, for one bench run's activity."""

import argparse
import collections
import os
import re
import statistics
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)

from hold_causes import CLOCK_GATE, TREE_CELL, Design, Failure  # noqa: E402

PARTS = ["trunk", "free leaves", "clock gates", "below gates", "gated leaves"]
PART_NAMES = {
    "trunk": "trunk buffers above the gates",
    "free leaves": "leaf buffers of the free tree",
    "clock gates": "clock gates",
    "below gates": "buffers below gates, not leaves",
    "gated leaves": "leaf buffers below gates",
}
POWER_LINE = re.compile(r"^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+(\S+)$")
GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+"
                        r"([-\d.e+]+)\s+([-\d.e+]+)")
CAP_LINE = re.compile(r"^(Pin|Wire|Total) capacitance: ([\d.]+)(?:-([\d.]+))?$")
LOAD_LINE = re.compile(r"^(\S+) input \((\S+)\) ([\d.]+)(?:-([\d.]+))? \(")


def walk(design):
    """Every cell of the tree from the clock port: level, part, gate above and the loads of its net."""
    port_nets = [net for net, driver in design.driver.items() if driver == (None, "clk")]
    if not port_nets:
        raise Failure("the netlist has no clock port clk")
    cells = {}
    nets = {}
    front = [(port_nets[0], None, 0, "")]
    while front:
        following = []
        for net, driver, level, gate in front:
            if net in nets:
                raise Failure(f"the clock net {net} is reached twice")
            sinks = collections.Counter()
            children = []
            for name, pin in design.loads.get(net, []):
                kind = design.kind(name)
                if kind == "port":
                    raise Failure(f"the clock net {net} reaches the port {pin}")
                master = design.master[name]
                if kind == "register" and pin == "CLK":
                    sinks["registers"] += 1
                elif kind == "sram" and pin == "clk":
                    sinks["SRAMs"] += 1
                elif kind == "gate" and pin == "CLK":
                    sinks["gates"] += 1
                    children.append((name, gate))
                elif TREE_CELL.match(master) and pin == "A":
                    children.append((name, gate))
                else:
                    raise Failure(f"the clock net {net} reaches {name}/{pin} ({master}), no clock pin")
            nets[net] = {"driver": driver, "level": level, "gate": gate, "sinks": sinks}
            if driver is not None:
                cells[driver]["sinks"] = sinks
            for name, above in children:
                is_gate = bool(CLOCK_GATE.match(design.master[name]))
                output = design.connections[name].get("GCLK" if is_gate else "Y")
                if output is None:
                    raise Failure(f"the tree cell {name} drives nothing")
                cells[name] = {"level": level + 1, "gate": above, "is_gate": is_gate, "net": output,
                               "master": re.sub(r"_ASAP7.*", "", design.master[name]), "sinks": collections.Counter()}
                following.append((output, name, level + 1, name if is_gate else above))
        front = following
    for name, cell in cells.items():
        if cell["is_gate"]:
            cell["part"] = "clock gates"
        elif cell["sinks"]["registers"] + cell["sinks"]["SRAMs"]:
            cell["part"] = "gated leaves" if cell["gate"] else "free leaves"
        else:
            cell["part"] = "below gates" if cell["gate"] else "trunk"
    return cells, nets


def run_timer(arguments, cells, nets):
    os.makedirs(arguments.build, exist_ok=True)
    cell_list = os.path.join(arguments.build, "clock_cells.txt")
    net_list = os.path.join(arguments.build, "clock_nets.txt")
    with open(cell_list, "w") as handle:
        handle.write("\n".join(sorted(cells)) + "\n")
    with open(net_list, "w") as handle:
        handle.write("\n".join(sorted(nets)) + "\n")
    output = os.path.join(arguments.build, "clock_power.txt")
    if os.path.exists(output):
        os.remove(output)
    log = os.path.join(arguments.build, "clock_power.log")
    environment = dict(os.environ, CLOCK_LEFS=" ".join(os.path.abspath(path) for path in arguments.lef),
                       CLOCK_LIBERTY=" ".join(os.path.abspath(path) for path in arguments.liberty),
                       CLOCK_DEF=os.path.abspath(arguments.def_path), CLOCK_SDC=os.path.abspath(arguments.sdc),
                       CLOCK_SPEF=os.path.abspath(arguments.spef), CLOCK_ACTIVITY=os.path.abspath(arguments.activity),
                       CLOCK_SCOPE=arguments.scope, CLOCK_CELLS=os.path.abspath(cell_list),
                       CLOCK_NETS=os.path.abspath(net_list), CLOCK_OUT=os.path.abspath(output),
                       SIGNOFF_MODE="func")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads),
               os.path.join(SCRIPTS, "clock_levels.tcl")]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"the timer ran out of time ({arguments.timeout} s), see {log}")
    except OSError as error:
        raise Failure(f"the timer did not start: {error}")
    with open(log) as handle:
        text = handle.read()
    if status != 0 or "CLOCK DONE" not in text or not os.path.exists(output):
        raise Failure(f"the timer stopped (status {status}), see {log}")
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    if not annotated or int(annotated.group(1)) == 0:
        raise Failure(f"the activity file {arguments.activity} annotated no pin, see {log}")
    return read_power(output)


def groups_of(lines):
    groups = {}
    for line in lines:
        match = GROUP_LINE.match(line.strip())
        if match:
            groups[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
    if "Clock" not in groups or "Sequential" not in groups:
        raise Failure("a power report has no Clock or Sequential group")
    return groups


def read_power(output):
    sections = {}
    activity = {}
    current = None
    with open(output) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if current is not None:
                if text == f"end {current}":
                    current = None
                else:
                    sections[current].append(text)
                continue
            words = text.split()
            if not words:
                continue
            if words[0] == "begin":
                current = text[len("begin "):]
                sections[current] = []
            elif words[0] == "activity":
                if words[2] == "none":
                    raise Failure(f"the clock net {words[1]} has no driver in the timer")
                activity[words[1]] = (float(words[2]), float(words[3]), words[4])
            elif words[0] in ("cells", "nets"):
                if words[1] != words[3]:
                    raise Failure(f"the timer found {words[1]} of the {words[3]} clock {words[0]}")
            elif words[0] == "held":
                continue
            else:
                raise Failure(f"unparsed timer line {text!r}")
    for name in ("design", "cells", "held"):
        if name not in sections:
            raise Failure(f"the timer's output has no {name} section")

    cell_power = {}
    for line in sections["cells"]:
        match = POWER_LINE.match(line)
        if match:
            # The report escapes the brackets of instance names.
            name = match.group(5).replace("\\[", "[").replace("\\]", "]")
            cell_power[name] = [float(value) * 1e3 for value in match.groups()[:4]]
    net_caps = {}
    for key, lines in sections.items():
        if not key.startswith("net "):
            continue
        caps = {}
        loads = []
        for line in lines:
            line = line.strip()
            match = CAP_LINE.match(line)
            if match:
                low = float(match.group(2))
                high = float(match.group(3) or low)
                caps[match.group(1)] = (low + high) / 2
                continue
            match = LOAD_LINE.match(line)
            if match:
                low = float(match.group(3))
                high = float(match.group(4) or low)
                loads.append((match.group(1), match.group(2), (low + high) / 2))
        if "Pin" not in caps or "Wire" not in caps:
            raise Failure(f"no capacitance in the timer's report of {key}")
        net_caps[key[4:]] = (caps["Pin"], caps["Wire"], loads)
    return groups_of(sections["design"]), groups_of(sections["held"]), cell_power, net_caps, activity


def analyse(arguments):
    inputs = [("netlist", arguments.netlist), ("DEF", arguments.def_path), ("SDC", arguments.sdc),
              ("SPEF", arguments.spef), ("activity", arguments.activity)]
    inputs += [("LEF", path) for path in arguments.lef] + [("Liberty", path) for path in arguments.liberty]
    missing = [f"{kind} {path}" for kind, path in inputs if not os.path.isfile(path)]
    if missing:
        raise Failure(f"missing input: {', '.join(missing)}")
    if os.path.getsize(arguments.activity) == 0:
        raise Failure(f"the activity file {arguments.activity} is empty")

    design = Design(arguments.netlist, arguments.lef)
    cells, nets = walk(design)
    registers = sum(1 for name in design.master if design.kind(name) == "register")
    clocked = sum(net["sinks"]["registers"] for net in nets.values())
    if clocked != registers:
        raise Failure(f"the tree reaches {clocked} of the {registers} register clock pins")

    groups, held, cell_power, net_caps, activity = run_timer(arguments, cells, nets)
    missing_cells = [name for name in cells if name not in cell_power]
    if missing_cells:
        raise Failure(f"no power for {len(missing_cells)} tree cells, such as {missing_cells[0]}")
    missing_nets = [name for name in nets if name not in net_caps or name not in activity]
    if missing_nets:
        raise Failure(f"no capacitance or activity for {len(missing_nets)} clock nets, such as {missing_nets[0]}")
    tree_total = sum(cell_power[name][3] for name in cells)
    if abs(tree_total - groups["Clock"][3]) > 0.01 * groups["Clock"][3]:
        raise Failure(f"the tree cells draw {tree_total:.3f} mW and the Clock group {groups['Clock'][3]:.3f} mW")
    return design, cells, nets, groups, held, cell_power, net_caps, activity


def net_split(net_caps, activity, net, switching, free_density):
    """Switching power of a net split over wire and each kind of load pin, by capacitance."""
    pin, wire, loads = net_caps[net]
    total = pin + wire
    kinds = collections.Counter()
    for name, cell, cap in loads:
        if cell.startswith(("SDF", "DFF")):
            kinds["register pins"] += cap
        elif cell.startswith("ICG"):
            kinds["gate pins"] += cap
        elif cell.startswith("fakeram"):
            kinds["SRAM pins"] += cap
        else:
            kinds["buffer pins"] += cap
    kinds["wire"] = wire
    share = {kind: switching * cap / total if total else 0.0 for kind, cap in kinds.items()}
    return kinds, share, activity[net][0] / free_density


def report(arguments, design, cells, nets, groups, held, cell_power, net_caps, activity):
    lines = []
    free_density = max(value[0] for value in activity.values())
    lines.append(f"Clock tree of {arguments.netlist}")
    lines.append(f"Power: {arguments.corner}, {arguments.spef}, activity {arguments.activity}; mW for one block. "
                 f"A cell's switching power is that of the net it drives, split over wire and load pins by "
                 f"capacitance; activity is the nets' toggle rate against the free clock's "
                 f"({free_density / 1e9:.2f} G transitions/s).")
    lines.append("")

    # parts
    header = (f"{'part':<34} {'cells':>5} {'int.':>6} {'switch':>6} {'leak.':>6} {'total':>6} {'act.':>5} "
              f"{'wire fF':>8} {'pin fF':>7} {'reg fF':>7}  sizes")
    lines.append(header)
    totals = collections.Counter()
    split_totals = collections.Counter()
    for part in PARTS:
        members = [name for name, cell in cells.items() if cell["part"] == part]
        power = [sum(cell_power[name][index] for name in members) for index in range(4)]
        wire = pin = register_pins = 0.0
        weighted = 0.0
        for name in members:
            net = cells[name]["net"]
            kinds, share, rate = net_split(net_caps, activity, net, cell_power[name][1], free_density)
            wire += kinds["wire"]
            pin += sum(value for kind, value in kinds.items() if kind != "wire")
            register_pins += kinds["register pins"]
            weighted += rate
            split_totals.update(share)
        masters = collections.Counter(cells[name]["master"] for name in members)
        sizes = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
        rate = weighted / len(members) if members else 0.0
        lines.append(f"{PART_NAMES[part]:<34} {len(members):>5} {power[0]:>6.3f} {power[1]:>6.3f} {power[2]:>6.3f} "
                     f"{power[3]:>6.3f} {rate:>5.2f} {wire:>8.1f} {pin:>7.1f} {register_pins:>7.1f}  {sizes}")
        for index, key in enumerate(("internal", "switching", "leakage", "total")):
            totals[key] += power[index]
        totals["cells"] += len(members)
        totals["wire"] += wire
        totals["pin"] += pin
        totals["register"] += register_pins
    lines.append(f"{'tree':<34} {totals['cells']:>5} {totals['internal']:>6.3f} {totals['switching']:>6.3f} "
                 f"{totals['leakage']:>6.3f} {totals['total']:>6.3f} {'':>5} {totals['wire']:>8.1f} "
                 f"{totals['pin']:>7.1f} {totals['register']:>7.1f}")
    clock_group = groups["Clock"]
    lines.append(f"{'Clock group of the power report':<34} {'':>5} {clock_group[0]:>6.3f} {clock_group[1]:>6.3f} "
                 f"{clock_group[2]:>6.3f} {clock_group[3]:>6.3f}")
    port_net = [net for net, entry in nets.items() if entry["driver"] is None][0]
    pin, wire, loads = net_caps[port_net]
    lines.append(f"The port's own net ({port_net}, {wire:.1f} fF wire and {pin:.1f} fF pins) is driven from outside "
                 f"the block and counted in no group.")
    lines.append("")

    # switching by load
    switching = sum(split_totals.values())
    lines.append("Switching power of the tree's nets by load (mW, share)")
    for kind in ("wire", "register pins", "buffer pins", "gate pins", "SRAM pins"):
        lines.append(f"  {kind:<14} {split_totals[kind]:>6.3f}  {100 * split_totals[kind] / switching:5.1f}%")
    lines.append("")

    # register clock pins
    register_internal = held["Sequential"][0]
    register_switching = split_totals["register pins"]
    registers = sum(net["sinks"]["registers"] for net in nets.values())
    lines.append(f"Register clock pins ({registers}): {register_internal:.3f} mW inside the flops with their data "
                 f"held still (of {groups['Sequential'][0]:.3f} mW internal in the Sequential group), and "
                 f"{register_switching:.3f} mW switching their pins' {totals['register']:.0f} fF, "
                 f"{100 * totals['register'] / (totals['wire'] + totals['pin']):.0f}% of the tree's capacitance.")
    whole = clock_group[3] + register_internal
    lines.append(f"Clock power with the flops' own clock-pin power: {whole:.3f} mW, of which the flops "
                 f"{100 * register_internal / whole:.0f}% and their pin load another "
                 f"{100 * register_switching / whole:.0f}%.")
    lines.append("")

    # levels
    lines.append("By level (tree cells from the port, the cell included)")
    lines.append(f"  {'level':>5} {'buffers':>7} {'gates':>5} {'leaves':>6} {'total mW':>8} {'act.':>5} "
                 f"{'wire fF':>8} {'pin fF':>7} {'fanout':>6}  sizes")
    for level in sorted({cell["level"] for cell in cells.values()}):
        members = [name for name, cell in cells.items() if cell["level"] == level]
        buffers = sum(1 for name in members if not cells[name]["is_gate"])
        gates = len(members) - buffers
        leaves = sum(1 for name in members if cells[name]["part"] in ("free leaves", "gated leaves"))
        total = sum(cell_power[name][3] for name in members)
        wire = sum(net_caps[cells[name]["net"]][1] for name in members)
        pin = sum(net_caps[cells[name]["net"]][0] for name in members)
        fanout = statistics.fmean(len(net_caps[cells[name]["net"]][2]) for name in members)
        rate = statistics.fmean(activity[cells[name]["net"]][0] / free_density for name in members)
        masters = collections.Counter(cells[name]["master"] for name in members)
        sizes = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
        lines.append(f"  {level:>5} {buffers:>7} {gates:>5} {leaves:>6} {total:>8.3f} {rate:>5.2f} {wire:>8.1f} "
                     f"{pin:>7.1f} {fanout:>6.1f}  {sizes}")
    lines.append("")

    # leaves
    lines.append("Sinks per leaf buffer (registers and SRAMs, and gates on the same net)")
    bins = [(1, 4), (5, 8), (9, 12), (13, 16), (17, 20), (21, 24), (25, 28), (29, 32), (33, 40), (41, 64),
            (65, 10 ** 6)]
    for part in ("free leaves", "gated leaves"):
        members = [cells[name] for name in cells if cells[name]["part"] == part]
        counts = [sum(cell["sinks"].values()) for cell in members]
        lines.append(f"  {PART_NAMES[part]}: {len(members)}, median {statistics.median(counts):.0f}, "
                     f"mean {statistics.fmean(counts):.1f}, largest {max(counts)}")
        for low, high in bins:
            number = sum(1 for count in counts if low <= count <= high)
            if number:
                label = f"{low}-{high}" if high < 10 ** 6 else f"{low} and over"
                lines.append(f"    {label:<10} {number:>5}  {'#' * ((number + 4) // 5)}")
    direct = [name for name, cell in cells.items() if cell["is_gate"]
              and cell["sinks"]["registers"] + cell["sinks"]["SRAMs"]]
    lines.append(f"  clock gates driving registers or SRAMs directly: {len(direct)}")
    leaf_masters = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["part"] in ("free leaves", "gated leaves"):
            leaf_masters[cell["master"]].append(sum(cell["sinks"].values()))
    lines.append("  sinks by leaf size: " + ", ".join(
        f"{master} {len(counts)} leaves, median {statistics.median(counts):.0f}"
        for master, counts in sorted(leaf_masters.items())))
    lines.append("")

    # gates
    gates = [name for name, cell in cells.items() if cell["is_gate"]]
    below = collections.Counter()
    gate_power = collections.Counter()
    for name, cell in cells.items():
        if cell["gate"] and not cell["is_gate"]:
            below[cell["gate"]] += 1
            gate_power[cell["gate"]] += cell_power[name][3]
    counts = [below[name] for name in gates]
    lines.append(f"Clock gates: {len(gates)}, buffers below each: median {statistics.median(counts):.0f}, "
                 f"largest {max(counts)}; none below {sum(1 for count in counts if count == 0)}")
    rates = [activity[cells[name]["net"]][0] / free_density for name in gates]
    lines.append(f"  gated clock activity: median {statistics.median(rates):.2f}, "
                 f"{sum(1 for rate in rates if rate > 0.9)} gates open over 90% of the run, "
                 f"{sum(1 for rate in rates if rate < 0.1)} under 10%")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--activity", required=True, help="SAIF of one bench run on the final netlist")
    parser.add_argument("--scope", default="dut", help="the design's instance in the activity file")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    try:
        results = analyse(arguments)
    except Failure as error:
        print(f"FAIL clock levels: {error}")
        return 1
    lines = report(arguments, *results)
    with open(os.path.join(arguments.build, "clock_levels.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS clock levels: {len(results[1])} tree cells on {len(results[2])} nets, "
          f"{results[3]['Clock'][3]:.3f} mW in the Clock group")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write the scan chain description for test: ports, lengths, end flops, polarity along each chain, scan enable and
shift clock."""

import argparse
import os
import re
import sys

from check_liberty import CheckError, read_liberty, read_sdc
from netlist import Netlist, NetlistError
from scan_shift import BUFFER, CHAINS, FLOP, INVERTER, SCAN_FLOP, SPARE_PREFIX, follow, trace_chains

CLOCK_INVERTER = re.compile(r"^CKINV")


class ChainError(Exception):
    pass


# Liberty functions

def evaluate(expression, values):
    """Value of a Liberty function (! ' * & + | ^, parentheses, 0 and 1) for the given pin values."""
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    if "".join(words) != re.sub(r"\s+", "", expression):
        raise ChainError(f"function {expression!r} not understood")
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() | value
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&"):
            take()
            value = exclusive() & value
        return value

    def exclusive():
        value = single()
        while peek() == "^":
            take()
            value ^= single()
        return value

    def single():
        word = take() if peek() is not None else None
        if word == "!":
            value = 1 - single()
        elif word == "(":
            value = either()
            if take() != ")":
                raise ChainError(f"function {expression!r}: unbalanced parentheses")
        elif word in ("0", "1"):
            value = int(word)
        elif word is not None and word in values:
            value = values[word]
        else:
            raise ChainError(f"function {expression!r}: unknown term {word!r}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = either()
    if position != len(words):
        raise ChainError(f"function {expression!r}: text left over")
    return result


def scan_flop_behaviour(cell):
    """Active level of SE, whether QN inverts SI in shift, and the clock edge, from a scan flop's Liberty cell."""
    flops = cell.children("ff")
    pins = {pin.name(): pin for pin in cell.children("pin")}
    if len(flops) != 1 or len(flops[0].arguments) != 2 or "QN" not in pins:
        raise ChainError(f"{cell.name()}: expected one ff group and a QN pin")
    state, inverse = flops[0].arguments
    next_state = flops[0].attributes.get("next_state")
    clocked_on = flops[0].attributes.get("clocked_on", "")
    output = pins["QN"].attributes.get("function")
    if next_state is None or output is None or clocked_on not in ("CLK", "!CLK", "CLK'"):
        raise ChainError(f"{cell.name()}: no next_state, QN function or plain clocked_on")
    active = None
    inverting = None
    for level in (0, 1):
        captured = {}
        for data in (0, 1):
            for scan in (0, 1):
                stored = evaluate(next_state, {"D": data, "SI": scan, "SE": level})
                captured[data, scan] = evaluate(output, {state: stored, inverse: 1 - stored})
        if all(captured[0, scan] == captured[1, scan] for scan in (0, 1)) and captured[0, 0] != captured[0, 1]:
            active = level
            inverting = captured[0, 0] == 1
    if active is None:
        raise ChainError(f"{cell.name()}: no level of SE selects SI")
    return active, inverting, "rising" if clocked_on == "CLK" else "falling"


def gate_pins(cell):
    """Clock, output and test pins of an integrated clock gate, from their Liberty attributes."""
    found = {}
    for pin in cell.children("pin"):
        for role in ("clock_gate_clock_pin", "clock_gate_out_pin", "clock_gate_test_pin"):
            if pin.attributes.get(role) == "true":
                found[role] = pin.name()
    if len(found) != 3:
        raise ChainError(f"{cell.name()}: clock gate without clock, output and test pins")
    return found["clock_gate_clock_pin"], found["clock_gate_out_pin"], found["clock_gate_test_pin"]


# netlist tracing

def spread(port, netlist, loads, gates):
    """Every (instance, pin) that a port reaches through buffers, inverters and clock gates, with its inversions."""
    aliases = {}
    for alias, source in netlist.aliases.items():
        aliases.setdefault(source, []).append(alias)
    reached = {}
    pending = [(port, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for alias in aliases.get(net, []):
            pending.append((alias, inversions))
        for instance, pin in loads.get(net, []):
            master, pins = netlist.instances[instance]
            reached.setdefault((instance, pin), set()).add(inversions % 2)
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master) or CLOCK_INVERTER.match(master)):
                flip = 0 if BUFFER.match(master) else 1
                if "Y" in pins:
                    pending.append((pins["Y"], inversions + flip))
            elif master in gates and pin == gates[master][0] and gates[master][1] in pins:
                pending.append((pins[gates[master][1]], inversions))
    return reached


def describe_chains(netlist, chains):
    """Inversions from the scan input to each flop's SI, and from the last flop's stored value to the scan output."""
    loads = netlist.loads()
    port_nets = {}
    for alias, source in netlist.aliases.items():
        if alias.startswith("scan_out["):
            port_nets.setdefault(source, []).append(alias)
    for port in netlist.ports:
        if port.startswith("scan_out["):
            port_nets.setdefault(port, []).append(port)
    described = []
    for chain, (flops, total) in enumerate(chains):
        net = f"scan_in[{chain}]"
        inversions = 0
        positions = []
        for flop in flops:
            found = follow(net, netlist, loads, port_nets)
            if len(found) != 1 or found[0][0] != flop:
                raise ChainError(f"chain {chain}: {net} does not lead to {flop} alone")
            inversions += found[0][2]
            positions.append((flop, inversions))
            inversions += 1
            net = netlist.instances[flop][1]["QN"]
        found = follow(net, netlist, loads, port_nets)
        if len(found) != 1 or found[0][1] != f"scan_out[{chain}]":
            raise ChainError(f"chain {chain}: the last flop does not lead to scan_out[{chain}] alone")
        tail = 1 + found[0][2]
        if positions and positions[-1][1] + tail != total:
            raise ChainError(f"chain {chain}: {positions[-1][1] + tail} inversions counted here, {total} by the tracer")
        described.append((positions, tail))
    return described


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the scan flops and clock gates")
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        sdc = read_sdc(arguments.shift_sdc)
        cells = {}
        for path in arguments.liberty:
            for cell in read_liberty(path).children("cell"):
                cells.setdefault(cell.name(), cell)
    except (OSError, NetlistError, CheckError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    # chains
    problems = []
    scan_inputs = [port for port, direction in netlist.ports.items() if port.startswith("scan_in[")]
    scan_outputs = [port for port, direction in netlist.ports.items() if port.startswith("scan_out[")]
    if len(scan_inputs) != CHAINS or len(scan_outputs) != CHAINS:
        problems.append(f"{len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs for {CHAINS} chains")
    chains, faults = trace_chains(netlist)
    problems += faults
    spares = [name for name, (master, _) in netlist.instances.items()
              if FLOP.match(master) and name.startswith(SPARE_PREFIX)]
    flops = [name for name, (master, _) in netlist.instances.items()
             if FLOP.match(master) and not name.startswith(SPARE_PREFIX)]
    unscanned = [name for name in flops if not SCAN_FLOP.match(netlist.instances[name][0])]
    stitched = sum(len(chain) for chain, _ in chains)
    if unscanned:
        problems.append(f"{len(unscanned)} flops without scan, e.g. {unscanned[0]}")
    if stitched != len(flops):
        problems.append(f"{stitched} of {len(flops)} flops on the chains")
    if problems:
        for problem in problems:
            print(f"FAIL scan chains: {problem}")
        return fail(arguments.output)

    try:
        described = describe_chains(netlist, chains)

        # scan flop behaviour from Liberty
        masters = sorted({netlist.instances[flop][0] for chain, _ in chains for flop in chain})
        behaviour = {}
        for master in masters:
            if master not in cells:
                raise ChainError(f"no Liberty cell {master}")
            behaviour[master] = scan_flop_behaviour(cells[master])
        if len(set(behaviour.values())) != 1:
            raise ChainError(f"the scan flops differ in behaviour: {behaviour}")
        active, inverting, edge = next(iter(behaviour.values()))
        if not inverting:
            raise ChainError(f"{masters[0]} does not invert from SI to QN, which the chain tracer assumes")
        gates = {name: gate_pins(cell) for name, cell in cells.items()
                 if cell.attributes.get("clock_gating_integrated_cell")}
    except ChainError as error:
        print(f"FAIL scan chains: {error}")
        return fail(arguments.output)

    # scan enable and shift clock
    loads = netlist.loads()
    chained = [flop for chain, _ in chains for flop in chain]
    enable = spread(arguments.scan_enable, netlist, loads, {})
    clock = spread(sdc["clock"], netlist, loads, gates)
    enable_levels = set()
    for flop in chained:
        levels = enable.get((flop, "SE"))
        if levels is None or len(levels) != 1:
            problems.append(f"SE of {flop} is {'not reached' if levels is None else 'reached both ways'} "
                            f"from {arguments.scan_enable}")
            continue
        enable_levels |= levels
    port_level = {(active + parity) % 2 for parity in enable_levels}
    if len(port_level) > 1:
        problems.append(f"{arguments.scan_enable} reaches the scan flops both inverted and not")
    clock_parities = set()
    for flop in chained:
        parities = clock.get((flop, "CLK"))
        if parities is None or len(parities) != 1:
            problems.append(f"CLK of {flop} is {'not reached' if parities is None else 'reached both ways'} "
                            f"from {sdc['clock']}")
            continue
        clock_parities |= parities
    if len(clock_parities) > 1:
        problems.append(f"{sdc['clock']} reaches the scan flops on both edges")
    # The kit's gates are of the precontrol kind, whose test pin, high, opens the gate as the enable does.
    gate_instances = [name for name, (master, _) in netlist.instances.items() if master in gates]
    for name in gate_instances:
        test_pin = gates[netlist.instances[name][0]][2]
        if enable.get((name, test_pin)) != {0}:
            problems.append(f"test pin {test_pin} of clock gate {name} is not driven by {arguments.scan_enable} "
                            f"through buffers alone, so its flops may not shift")
    if problems:
        for problem in problems[:20]:
            print(f"FAIL scan chains: {problem}")
        if len(problems) > 20:
            print(f"FAIL scan chains: {len(problems) - 20} more problems")
        return fail(arguments.output)
    level = "high" if port_level.pop() == 1 else "low"
    port_edge = edge if clock_parities.pop() == 0 else ("falling" if edge == "rising" else "rising")

    # description
    # Instance names drop the netlist's escape character, as in the DEF and the timing reports.
    def plain(instance):
        return instance[1:] if instance.startswith("\\") else instance

    name = os.path.basename(arguments.netlist)
    lines = [f"Scan chains of {netlist.top} in {name}",
             f"Written by scripts/scan_chains.py from {arguments.netlist} and {arguments.shift_sdc}; do not edit.",
             "",
             f"Scan enable: {arguments.scan_enable}, active {level}. It reaches SE of every scan flop and the test "
             f"pin of all {len(gate_instances)} clock gates, which it holds open.",
             f"Shift clock: {sdc['clock']}, {port_edge} edge, {sdc['period']:g} ps period in the shift constraints.",
             f"Scan flops: {stitched} on {len(chains)} chains, every flop of the netlist ({', '.join(masters)})"
             + (f" but {len(spares)} spare flops ({SPARE_PREFIX}*), whose clock and data pins are tied." if spares else "."),
             "",
             "Every flop inverts from SI to QN, and a chain also passes through some inverters of the logic",
             "that hang off a QN. Inversions are counted from the scan input to each flop's SI pin, so a flop",
             "captures the scan input's bit, inverted when its count is odd. The last flop's bit reaches the scan",
             "output through its own QN and any inverters after it (last to out). After L shift cycles the first",
             "bit shifted in leaves at the scan output, equal or inverted as the total count is even or odd.",
             "Position 1 is next to the scan input.",
             "",
             f"{'chain':<6}{'scan in':<13}{'scan out':<13}{'length':>7}  {'to last SI':>10}  {'last to out':>11}  "
             f"{'total':>5}  out after L"]
    for chain, ((flops, total), (positions, tail)) in enumerate(zip(chains, described)):
        lines.append(f"{chain:<6}{f'scan_in[{chain}]':<13}{f'scan_out[{chain}]':<13}{len(flops):>7}  "
                     f"{positions[-1][1]:>10}  {tail:>11}  {total:>5}  {'inverted' if total % 2 else 'equal'}")
    width = max(len(plain(flops[0])) for flops, _ in chains) + 2
    lines += ["", f"{'chain':<6}{'first flop':<{width}}last flop"]
    for chain, (flops, _) in enumerate(chains):
        lines.append(f"{chain:<6}{plain(flops[0]):<{width}}{plain(flops[-1])}")
    for chain, (positions, tail) in enumerate(described):
        lines += ["", f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {len(positions)} flops",
                  f"{'position':>8}  {'inversions':>10}  flop"]
        for position, (flop, inversions) in enumerate(positions, 1):
            lines.append(f"{position:>8}  {inversions:>10}  {plain(flop)}")
        lines.append(f"{'out':>8}  {positions[-1][1] + tail:>10}  scan_out[{chain}]")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.output + ".new", arguments.output)
    lengths = [len(chain) for chain, _ in chains]
    relations = ", ".join(f"{chain}:{'inv' if total % 2 else 'eq'}" for chain, (_, total) in enumerate(chains))
    print(f"PASS scan chains: {stitched} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}, "
          f"{arguments.scan_enable} active {level}, shift clock {sdc['clock']} {port_edge}; out after L: {relations}; "
          f"written to {arguments.output}")
    return 0


def fail(output):
    # A description left from an earlier netlist would pass for this one, so it goes.
    if os.path.exists(output):
        os.remove(output)
    return 1


if __name__ == "__main__":
    sys.exit(main())

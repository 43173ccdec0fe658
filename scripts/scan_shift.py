#!/usr/bin/env python3
"""Flush random bits through every scan chain of a netlist in Verilator and compare each chain's output."""

import argparse
import os
import re
import subprocess
import sys

from netlist import Netlist, NetlistError

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
# Spare cells (flow/spare_cells.tcl) carry this prefix; their flops have tied clock and data pins
# and stay off the chains.
SPARE_PREFIX = "spare_"
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def follow(net, netlist, loads, port_nets):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters, with inversions."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in port_nets.get(current, []):
            found.append((None, port, inversions))
        for instance, pin in loads.get(current, []):
            master, pins = netlist.instances[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((instance, "SI", inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                pending.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace_chains(netlist):
    """Each chain's flops in shift order and its number of inversions, from the netlist's connections."""
    loads = netlist.loads()
    port_nets = {}
    for alias, source in netlist.aliases.items():
        if alias.startswith("scan_out["):
            port_nets.setdefault(source, []).append(alias)
    for port, direction in netlist.ports.items():
        if port.startswith("scan_out["):
            port_nets.setdefault(port, []).append(port)
    chains = []
    faults = []
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            found = follow(net, netlist, loads, port_nets)
            if len(found) != 1:
                places = ", ".join(f"{instance or port}" for instance, port, _ in found) or "nothing"
                faults.append(f"chain {chain} after {len(flops)} flops: net {net} reaches {places}")
                break
            instance, port, path_inversions = found[0]
            inversions += path_inversions
            if instance is None:
                if port != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {port}")
                break
            if instance in flops:
                faults.append(f"chain {chain} loops at {instance}")
                break
            flops.append(instance)
            inversions += 1
            net = netlist.instances[instance][1].get("QN")
            if net is None:
                faults.append(f"chain {chain}: {instance} has no QN connection")
                break
        chains.append((flops, inversions))
    return chains, faults


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--compiler", required=True, help="the two-state simulator's build command, with Verilator's options")
    parser.add_argument("--margin", type=int, default=200, help="cycles shifted beyond twice the longest chain")
    arguments = parser.parse_args()

    # chains in the netlist
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL scan shift: {error}")
        return 1
    chains, faults = trace_chains(netlist)
    flops = [name for name, (master, _) in netlist.instances.items()
             if FLOP.match(master) and not name.startswith(SPARE_PREFIX)]
    unscanned = [name for name in flops if not SCAN_FLOP.match(netlist.instances[name][0])]
    stitched = sum(len(chain) for chain, _ in chains)
    if unscanned:
        faults.append(f"{len(unscanned)} flops without scan, e.g. {unscanned[0]}")
    if not faults and stitched != len(flops):
        faults.append(f"{stitched} of {len(flops)} flops on the chains")
    for fault in faults:
        print(f"netlist: {fault}")

    # models and bench
    os.makedirs(arguments.build, exist_ok=True)
    models = os.path.join(arguments.build, "cell_models.v")
    status = subprocess.run([sys.executable, os.path.join(SCRIPTS, "cell_models.py"), "--macro-stubs",
                             "--liberty", *arguments.liberty, "--netlist", arguments.netlist, "--output", models])
    if status.returncode:
        print("FAIL scan shift: cell models could not be written")
        return 1
    longest = max([len(chain) for chain, _ in chains] + [1])
    cycles = 2 * longest + arguments.margin
    objects = os.path.join(arguments.build, "obj")
    command = [arguments.compiler, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "--x-assign", "unique", "--x-initial", "unique", "-Mdir", objects,
               os.path.join(SCRIPTS, "scan_shift_tb.sv"), models, os.path.abspath(arguments.netlist)]
    if run(command, os.path.join(arguments.build, "verilator.log")):
        print(f"FAIL scan shift: the bench did not build, see {arguments.build}/verilator.log")
        return 1

    # simulation from a random state
    log = os.path.join(arguments.build, "shift.log")
    if run([os.path.join(objects, "Vscan_shift_tb"), f"+cycles={cycles}", "+verilator+rand+reset+2",
            "+verilator+seed+11"], log):
        print(f"FAIL scan shift: the simulation failed, see {log}")
        return 1
    inputs = []
    outputs = []
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SHIFT (\d+) ([01]{8}) ([01xXzZ]{8})$", line.strip())
            if match:
                inputs.append(match.group(2)[::-1])
                outputs.append(match.group(3)[::-1])
            elif line.startswith("SHIFT DONE"):
                done = True
            elif line.startswith("SHIFT"):
                print(f"FAIL scan shift: unparsed line {line.strip()!r}")
                return 1
    if not done or len(inputs) != cycles:
        print(f"FAIL scan shift: {len(inputs)} of {cycles} cycles simulated")
        return 1

    # each chain's output against its input, delayed by its length
    failed = bool(faults)
    lengths = []
    for chain in range(CHAINS):
        sent = [int(bits[chain]) for bits in inputs]
        seen = [bits[chain] for bits in outputs]
        expected_length = len(chains[chain][0])
        flip = chains[chain][1] % 2
        matches = []
        for delay in range(1, cycles // 2 + 1):
            for polarity in (0, 1):
                if all(seen[cycle] == str(sent[cycle - delay] ^ polarity) for cycle in range(delay, cycles)):
                    matches.append((delay, polarity))
        if len(matches) != 1:
            print(f"chain {chain}: output matches no single delay of the input (found {matches[:3]}), "
                  f"netlist length {expected_length}")
            failed = True
            lengths.append(None)
            continue
        delay, polarity = matches[0]
        lengths.append(delay)
        verdict = "ok" if (delay, polarity) == (expected_length, flip) else "MISMATCH"
        if verdict != "ok":
            failed = True
        print(f"chain {chain}: length {delay}, {'inverted' if polarity else 'not inverted'}, "
              f"{cycles - delay} bits compared; netlist {expected_length} flops, "
              f"{'inverted' if flip else 'not inverted'}: {verdict}")

    summary = f"{os.path.basename(arguments.netlist)}, {sum(length or 0 for length in lengths)} of {len(flops)} flops shifted in {CHAINS} chains"
    if failed:
        print(f"FAIL scan shift: {summary}")
        return 1
    print(f"PASS scan shift: {summary}, lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

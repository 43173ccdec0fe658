#!/usr/bin/env python3
"""Write a faulty copy of a netlist as a bad case describes it (JSON), for the checks' own tests."""

import argparse
import json
import re
import sys

from netlist import Netlist, NetlistError
from scan_shift import trace_chains


def statement_span(text, instance):
    """Start and end of one instance's statement in the netlist text."""
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text)
    if not match:
        raise NetlistError(f"instance {instance} not found")
    return match.start(), text.index(";", match.end())


def reconnect(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise NetlistError(f"{instance} has {count} connections of {pin}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.case) as handle:
            case = json.load(handle)
        with open(arguments.netlist) as handle:
            text = handle.read()
        netlist = Netlist(arguments.netlist)

        if case["edit"] == "skip_scan_flop":
            # The flop at the position takes its scan input from the flop two places ahead, so the
            # flop between drops out of the chain.
            chains, faults = trace_chains(netlist)
            if faults:
                raise NetlistError(f"the chains are already broken: {faults[0]}")
            flops = chains[case["chain"]][0]
            position = case["position"]
            skipped = flops[position - 1]
            source = netlist.instances[flops[position - 2]][1]["QN"]
            text = reconnect(text, flops[position], "SI", source)
            summary = f"chain {case['chain']} skips {skipped}"
        else:
            raise NetlistError(f"unknown edit {case['edit']}")
    except (OSError, ValueError, KeyError, IndexError, NetlistError) as error:
        print(f"FAIL netlist edit: {error}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"netlist edit: {summary}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

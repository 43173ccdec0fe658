#!/usr/bin/env python3
"""Write release 2.1's final netlist with the limit flags as plain assigns, the reference of the ECO.

In each lane, m_axis_tdata[30] and [31] take old D | (~k & limit), where old D is release 2.1's
net, the channel is the D nets of m_axis_tdata[13:0] or [27:14], and k is slot bit 33 selected by
the read pointer from the slot registers themselves. --limit sets the flagged values, so that a
wrong reference can be written for the proof's bad case.
"""

import argparse
import re
import sys

from netlist import Netlist, NetlistError


def fail(message):
    print(f"FAIL lf reference: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--limit", nargs=2, type=int, default=[8191, -8192])
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        fail(str(error))
    text = open(args.netlist).read()
    prefixes = sorted({match.group(1) for name in netlist.instances
                       for match in [re.match(r"^\\(.*\.u_output_port)\.m_axis_tdata\[30\]", name)] if match})
    if len(prefixes) != 2:
        fail(f"{len(prefixes)} output ports found, 2 expected")

    def register(prefix, name):
        for suffix in ("$_DFF_P_", "$_DFFE_PP_"):
            key = f"\\{prefix}.{name}{suffix}"
            if key in netlist.instances:
                return key
        fail(f"no register {prefix}.{name}")

    def pin(instance, name):
        pins = netlist.instances[instance][1]
        if name not in pins:
            fail(f"{instance} has no {name}")
        return pins[name]

    def ref(net):
        return net + " " if net.startswith("\\") else net

    patterns = [value & 0x3fff for value in args.limit]
    lines = []
    wires = []
    reconnect = {}
    for lane, prefix in enumerate(prefixes):
        rp = [f"~{ref(pin(register(prefix, f'read_pointer[{bit}]'), 'QN'))}" for bit in range(4)]
        slot = [f"~{ref(pin(register(prefix, f'g_slot[{index}].beat[33]'), 'QN'))}" for index in range(16)]
        terms = []
        for index in range(16):
            match = " & ".join(rp[bit] if (index >> bit) & 1 else f"~({rp[bit]})" for bit in range(4))
            terms.append(f"({match} & {slot[index]})")
        kind = f"limit_flags_reference_{lane}_k"
        wires.append(f" wire {kind};")
        lines.append(f" assign {kind} = {' | '.join(terms)};")
        for channel, base, flag in (("a", 0, 30), ("b", 14, 31)):
            bits = [ref(pin(register(prefix, f"m_axis_tdata[{base + bit}]"), "D")) for bit in range(14)]
            limit = " | ".join("(" + " & ".join(bits[bit] if (pattern >> bit) & 1 else f"~{bits[bit]}"
                                                for bit in range(14)) + ")" for pattern in patterns)
            flop = register(prefix, f"m_axis_tdata[{flag}]")
            new = f"limit_flags_reference_{lane}{channel}"
            wires.append(f" wire {new};")
            lines.append(f" assign {new} = {ref(pin(flop, 'D'))} | (~{kind} & ({limit}));")
            reconnect[flop] = new

    for flop, new in reconnect.items():
        match = re.search(r"(?m)^\s*\S+\s+" + re.escape(flop) + r" \s*\(", text)
        if not match:
            fail(f"instance {flop} not found in the text")
        end = text.index(";", match.end())
        statement, count = re.subn(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({new})", text[match.start():end])
        if count != 1:
            fail(f"{flop} has {count} D connections")
        text = text[:match.start()] + statement + text[end:]
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    first_instance = re.search(r"(?m)^\s*[A-Za-z_]\w*\s+\S+\s*\(\.", text)
    text = text[:first_instance.start()] + "\n".join(wires) + "\n" + text[first_instance.start():]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"lf reference: flags of {len(reconnect)} registers as assigns, flagged values {args.limit}")


if __name__ == "__main__":
    main()

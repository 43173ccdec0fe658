#!/usr/bin/env python3
"""Prove each net that the limit flag ECO taps equal to the slot bit that the read pointer selects.

Each tapped net's fan-in is evaluated from the cells' Liberty functions over every state of the
lane's 16 slot registers of that bit and its four read pointer registers (2^20 states, as bit
vectors). The fan-in must reach nothing else: a port, a reset, another register or an unknown
cell fails the proof, as does any state where the net differs from slot[read_pointer].
"""

import argparse
import re
import sys

from cell_models import Expression, groups, attribute, read_text
from netlist import Netlist, NetlistError

STATES = 1 << 20
ALL = (1 << STATES) - 1


def fail(message):
    print(f"FAIL taps: {message}")
    sys.exit(1)


def variable(index):
    """Bit vector of variable index over all 2^20 states."""
    block = 1 << index
    pattern = ((1 << block) - 1) << block
    period = 2 * block
    value = pattern
    width = period
    while width < STATES:
        value |= value << width
        width *= 2
    return value & ALL


def read_functions(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, body in groups(text, "cell"):
            pins = {}
            for pin, pin_body in groups(body, "pin"):
                pins[pin] = (attribute(pin_body, "direction"), attribute(pin_body, "function"))
            cells[name] = pins
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        fail(str(error))
    cells = read_functions(args.liberty)
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            direction = cells.get(master, {}).get(pin, (None, None))[0]
            if direction == "output":
                drivers[net] = (name, master, pin)
    taps = [line.split() for line in open(args.taps) if line.strip()]
    if not taps:
        fail("no taps")

    proved = 0
    for prefix, role, bit, net in taps:
        plain = prefix.replace("\\", "")
        slots = {}
        pointer = {}
        for index in range(16):
            slots[f"\\{plain}.g_slot[{index}].beat[{bit}]$_DFF_P_"] = index
        for index in range(4):
            pointer[f"\\{plain}.read_pointer[{index}]$_DFFE_PP_"] = 16 + index
        values = {}

        def value(net_name, depth=0):
            if net_name in values:
                return values[net_name]
            if depth > 40:
                fail(f"{net}: fan-in deeper than 40 cells at {net_name}")
            if net_name in netlist.ports:
                fail(f"{net} (slot bit {bit}) reaches port {net_name}")
            if net_name not in drivers:
                fail(f"{net} (slot bit {bit}): {net_name} has no driver")
            instance, master, pin = drivers[net_name]
            key = instance if instance.endswith(" ") else instance + " "
            register = slots.get(key.rstrip(), slots.get(instance))
            if register is None:
                register = pointer.get(key.rstrip(), pointer.get(instance))
            if register is not None:
                state = variable(register)
                if pin == "QN":
                    result = ~state & ALL
                elif pin == "Q":
                    result = state
                else:
                    fail(f"{instance} drives {net_name} from pin {pin}")
            else:
                if master not in cells:
                    fail(f"{net} (slot bit {bit}) reaches {instance}, a {master} with no Liberty function")
                function = cells[master][pin][1]
                inputs = [name for name, (direction, _) in cells[master].items() if direction == "input"]
                if function is None or "IQ" in function or re.match(r"^(SDF|DFF|DHL|DLL|ICG)", master):
                    fail(f"{net} (slot bit {bit}) reaches {instance} ({master}), which is not one of its slot or pointer registers")
                expression = Expression(function, set(inputs)).parse()
                expression = expression.replace("1'b0", "0").replace("1'b1", "(-1)")
                bound = {}
                for name in inputs:
                    if name not in netlist.instances[instance][1]:
                        fail(f"{instance}.{name} is unconnected")
                    bound[name] = value(netlist.instances[instance][1][name], depth + 1)
                result = eval(expression, {"__builtins__": {}}, bound) & ALL
            values[net_name] = result
            return result

        got = value(net)
        expected = 0
        for index in range(16):
            select = ALL
            for bit_index in range(4):
                line = variable(16 + bit_index)
                select &= line if (index >> bit_index) & 1 else ~line & ALL
            expected |= select & variable(index)
        if got != expected:
            differing = got ^ expected
            state = (differing & -differing).bit_length() - 1
            fail(f"{net} ({plain} {role}, slot bit {bit}) differs from slot[read_pointer] in state {state:#07x}")
        proved += 1
        print(f"proved {plain} {role} bit {bit}: {net} equals slot[read_pointer].beat[{bit}]")
    print(f"taps: {proved} tapped nets proved over {STATES} register states")


if __name__ == "__main__":
    main()

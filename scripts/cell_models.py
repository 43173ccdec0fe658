#!/usr/bin/env python3
"""Write simulation models of the standard cells that netlists use, from the functions in Liberty."""

import argparse
import gzip
import re
import sys

MACRO = re.compile(r"^fakeram")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "logic", "always"}


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """Yield (argument, body) for each top-level group of this kind inside text."""
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise LibertyError(f"unclosed {kind} group {match.group(1)}")
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]
        position = index


def strip_groups(body):
    """The attributes of a group without its nested groups."""
    result = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", strip_groups(body))
    return match.group(1).strip('"') if match else None


class Expression:
    """Liberty boolean function to a Verilog expression."""

    def __init__(self, text, names):
        self.tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise LibertyError(f"unparsed function {text!r}")
        self.names = names
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise LibertyError(f"trailing text in {' '.join(self.tokens)}")
        return result

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                terms.append(self.parse_unary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                terms.append(self.parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            result = "~" + self.parse_unary()
        elif token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise LibertyError("unbalanced parentheses")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in self.names:
                raise LibertyError(f"unknown name {token}")
            result = token
        else:
            raise LibertyError(f"unexpected {token!r}")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog(text, names):
    return Expression(text, names).parse()


def clock_gate(name, pins, four_state):
    # The latch is transparent while the clock is low, and the AND passes the clock when it held a 1.
    lines = [f"module {name} (input CLK, input ENA, input SE, output GCLK);",
             "  reg enable_latched;"]
    if four_state:
        lines.append("  initial enable_latched = 1'bx;")
    lines += ["  always @(CLK or ENA or SE)",
              "    if (!CLK)",
              "      enable_latched = ENA | SE;",
              "  assign GCLK = CLK & enable_latched;",
              "endmodule"]
    if sorted(pins) != ["CLK", "ENA", "GCLK", "SE"]:
        raise LibertyError(f"{name}: clock gate pins {sorted(pins)}")
    return lines


def flop(name, inputs, outputs, body, four_state):
    (state, complement), ff_body = body
    state_names = [value.strip() for value in (state, complement)]
    clock = attribute(ff_body, "clocked_on")
    next_state = attribute(ff_body, "next_state")
    for key in ("clear", "preset"):
        if attribute(ff_body, key):
            raise LibertyError(f"{name}: {key} is not modelled")
    if clock is None or next_state is None:
        raise LibertyError(f"{name}: flop without clocked_on or next_state")
    negative = clock.startswith("!")
    clock = clock.lstrip("!").strip()
    if clock not in inputs:
        raise LibertyError(f"{name}: clock {clock}")
    data = verilog(next_state, inputs)
    ports = ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs])
    lines = [f"module {name} ({ports});", f"  reg {state_names[0]};",
             f"  wire {state_names[1]} = ~{state_names[0]};", f"  wire next_state = {data};"]
    edge = "negedge" if negative else "posedge"
    if four_state:
        # An edge from or to X leaves the flop unknown unless the data equals the state, as the
        # kit's primitives do.
        active = "1'b0" if negative else "1'b1"
        idle = "1'b1" if negative else "1'b0"
        lines += [f"  reg clock_before;",
                  f"  initial begin {state_names[0]} = 1'bx; clock_before = 1'bx; end",
                  f"  always @({clock}) begin",
                  f"    if (clock_before === {idle} && {clock} === {active})",
                  f"      {state_names[0]} <= next_state;",
                  f"    else if ((clock_before === {idle} && {clock} === 1'bx)"
                  f" || (clock_before === 1'bx && {clock} === {active}))",
                  f"      {state_names[0]} <= ({state_names[0]} === next_state) ? {state_names[0]} : 1'bx;",
                  f"    clock_before = {clock};",
                  "  end"]
    else:
        lines.append(f"  always @({edge} {clock}) {state_names[0]} <= next_state;")
    names = set(inputs) | set(state_names)
    for pin, function in outputs.items():
        lines.append(f"  assign {pin} = {verilog(function, names)};")
    lines.append("endmodule")
    return lines


def cell_model(name, body, four_state):
    inputs = []
    outputs = {}
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs[pin] = attribute(pin_body, "function") or attribute(pin_body, "state_function")
        elif direction != "internal":
            raise LibertyError(f"{name}: pin {pin} has direction {direction}")
    if attribute(body, "clock_gating_integrated_cell"):
        return clock_gate(name, inputs + list(outputs), four_state)
    if list(groups(body, "latch")) or list(groups(body, "statetable")):
        raise LibertyError(f"{name}: latch cells are not modelled")
    ffs = [(tuple(argument.split(",")), ff_body) for argument, ff_body in groups(body, "ff")]
    if len(ffs) > 1:
        raise LibertyError(f"{name}: more than one ff group")
    if ffs:
        if len(ffs[0][0]) != 2:
            raise LibertyError(f"{name}: ff group ({','.join(ffs[0][0])})")
        return flop(name, inputs, outputs, ffs[0], four_state)
    ports = ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs])
    lines = [f"module {name} ({ports});"]
    for pin, function in outputs.items():
        if function is None:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog(function, set(inputs))};")
    lines.append("endmodule")
    return lines


def macro_stub(name, body, types):
    # Read data toggles on every clock, so that the macros' outputs are seen to reach no scan path.
    ports = []
    clock = None
    outputs = []
    for bus, bus_body in groups(body, "bus"):
        high, low = types[attribute(bus_body, "bus_type")]
        direction = attribute(bus_body, "direction")
        ports.append(f"{direction} [{high}:{low}] {bus}")
        if direction == "output":
            outputs.append(bus)
    for pin, pin_body in groups(strip_bus_groups(body), "pin"):
        direction = attribute(pin_body, "direction")
        ports.append(f"{direction} {pin}")
        if attribute(pin_body, "clock") == "true":
            clock = pin
        elif direction == "output":
            outputs.append(pin)
    if clock is None:
        raise LibertyError(f"{name}: no clock pin")
    lines = [f"module {name} ({', '.join(ports)});", "  reg toggle = 1'b0;",
             f"  always @(posedge {clock}) toggle <= ~toggle;"]
    lines += [f"  assign {output} = {{$bits({output}){{toggle}}}};" for output in outputs]
    lines.append("endmodule")
    return lines


def strip_bus_groups(body):
    result = body
    for _, bus_body in groups(body, "bus"):
        result = result.replace(bus_body, "")
    return result


def used_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for master, instance in INSTANCE.findall(text):
            if master in KEYWORDS or master in modules:
                continue
            cells.setdefault(master, instance)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", default=[])
    parser.add_argument("--cells", nargs="+", default=[], help="cells to write besides those of the netlists")
    parser.add_argument("--four-state", action="store_true", help="X-aware flops for a four-state simulator")
    parser.add_argument("--macro-stubs", action="store_true", help="stubs of the SRAM macros from their Liberty")
    parser.add_argument("--empty", default=r"^(TAPCELL|FILLER|DECAP|FILL)", help="physical cells, written empty")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    wanted = used_cells(arguments.netlist)
    wanted.update({name: None for name in arguments.cells})
    if not wanted:
        print("FAIL cell models: no cells asked for")
        return 1
    libraries = {}
    types = {}
    for path in arguments.liberty:
        text = read_text(path)
        for name, body in groups(text, "cell"):
            libraries.setdefault(name, body)
        for name, body in groups(text, "type"):
            types[name] = (int(attribute(body, "bit_from")), int(attribute(body, "bit_to")))

    lines = ["// generated by scripts/cell_models.py from the kit's Liberty", "`timescale 1ns/1ps"]
    missing = []
    for name in sorted(wanted):
        try:
            if MACRO.match(name):
                if not arguments.macro_stubs:
                    continue
                if name not in libraries:
                    raise LibertyError(f"{name}: no Liberty")
                lines += macro_stub(name, libraries[name], types)
            elif name in libraries:
                lines += cell_model(name, libraries[name], arguments.four_state)
            elif re.match(arguments.empty, name):
                lines.append(f"module {name} ();")
                lines.append("endmodule")
            else:
                missing.append(name)
        except LibertyError as error:
            print(f"FAIL cell models: {error}")
            return 1
    if missing:
        print(f"FAIL cell models: no Liberty for {', '.join(missing)}")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cell models: {len(wanted)} cell types written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Reader of flat gate-level Verilog netlists, as synthesis and the layout tools write them."""

import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+?)\s*$", re.S)
SKIPPED = re.compile(r"^\s*(module|endmodule|`|//|\(\*)")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


class Netlist:
    """Instances with their pin connections, port directions and the aliases of assign statements."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\w+)", text)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        for statement in split_statements(body):
            if not statement.strip() or SKIPPED.match(statement):
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind != "wire":
                    for name in names.split(","):
                        name = name.strip()
                        if high is None:
                            self.ports[name] = kind
                        else:
                            step = 1 if int(high) >= int(low) else -1
                            for bit in range(int(low), int(high) + step, step):
                                self.ports[f"{name}[{bit}]"] = kind
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{path}: unparsed statement {statement.strip()[:120]!r}")
            master, name, connections = instance.groups()
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                pins[pin] = net_name(net) if not net.startswith("{") else net
            self.instances[name] = (master, pins)

    def loads(self):
        """Map of each net to the (instance, pin) pairs on it."""
        result = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                result.setdefault(net, []).append((name, pin))
        return result


STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])+")


def split_statements(body):
    """Split on semicolons outside escaped identifiers, which may hold any character."""
    return STATEMENT.findall(body)

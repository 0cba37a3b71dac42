"""Reader for the flat netlists that the flow writes: cell instances with named pins, and assigns."""

import re
from collections import defaultdict

STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^(){},]*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB\d|CKINV|INV)")
INVERTER = re.compile(r"^(CKINV|INV)")


def bare(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end

    def is_buffer(self):
        return BUFFER.match(self.master) is not None

    def is_inverter(self):
        return INVERTER.match(self.master) is not None


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.instances = {}
        self.aliases = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        position = 0
        for match in re.finditer(";", self.text):
            statement = self.text[position:match.start()]
            start, position = position, match.end()
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[assign.group(1)] = assign.group(2)
                continue
            found = STATEMENT.match(statement)
            if not found or found.group(1) in KEYWORDS:
                continue
            pins = {pin: net for pin, net in PIN.findall(found.group(3)) if net}
            instance = Instance(found.group(1), bare(found.group(2)), pins, start, match.end())
            self.instances[instance.name] = instance
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.ports_of = defaultdict(list)
        for port, net in self.aliases.items():
            self.ports_of[net].append(port)

    def replace_pin(self, instance, pin, net):
        if net.startswith("\\"):
            net += " "
        body = self.text[instance.start:instance.end]
        body, count = re.subn(rf"(\.{pin}\s*\()\s*[^(){{}},]*?\s*(\))", lambda found: found.group(1) + net + found.group(2),
                              body, count=1)
        if count != 1:
            raise KeyError(f"{instance.name} has no pin {pin}")
        shift = len(body) - (instance.end - instance.start)
        self.text = self.text[:instance.start] + body + self.text[instance.end:]
        instance.end += shift
        for other in self.instances.values():
            if other.start > instance.start:
                other.start += shift
                other.end += shift
        instance.pins[pin] = net.strip()

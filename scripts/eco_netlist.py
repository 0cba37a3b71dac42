#!/usr/bin/env python3
"""Write the target netlist of a functional ECO: the routed netlist of the base layout with the fan-in cones of
every changed register, clock gate, macro pin and output taken from the synthesis of the patched RTL."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
CLOCK_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
DRIVE = re.compile(r"(x\d+(p\d+)?(f|DC)?|xp\d+)$")
REGISTER_KIND = re.compile(r"\$_[A-Z0-9_]+_$")
PLAIN_FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L)$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){},]*?)\s*\)")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fxz]+$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.+?)\s*$", re.S)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if CONSTANT.match(name):
        return name
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Cell:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.cells = {}
        self.ports = []
        self.wires = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(r"module\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
        self.top = header.group(1)
        self.port_order = [bare(name.strip()) for name in header.group(2).split(",")]
        body = text[header.end():text.rindex("endmodule")]
        for statement in body.split(";"):
            if not statement.strip():
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, _, high, low, names = declared.groups()
                for name in names.split(","):
                    entry = (kind, bare(name.strip()), None if high is None else (int(high), int(low)))
                    (self.wires if kind == "wire" else self.ports).append(entry)
                continue
            found = STATEMENT.match(statement)
            if not found:
                raise SystemExit(f"eco_netlist: cannot read statement in {path}: {statement.strip()[:120]}")
            pins = {}
            for pin, net in PIN.findall(found.group(3)):
                if net.startswith("{"):
                    bits = [bare(bit.strip()) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = bare(net)
            self.cells[bare(found.group(2))] = Cell(found.group(1), bare(found.group(2)), pins)
        self.index()

    def port_bits(self, kind):
        for direction, name, bounds in self.ports:
            if direction != kind:
                continue
            if bounds is None:
                yield name
            else:
                high, low = bounds
                for bit in range(min(high, low), max(high, low) + 1):
                    yield f"{name}[{bit}]"

    def is_output(self, cell, pin):
        direction = self.directions.get(cell.master, {}).get(pin)
        if direction is None:
            raise SystemExit(f"eco_netlist: no direction for {cell.master}/{pin}")
        return direction == "OUTPUT"

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for bit in self.port_bits("input"):
            self.driver[bit] = ("port", bit)
        self.outputs = set(self.port_bits("output"))
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads[net].append((cell.name, pin))

    def write(self, path, source):
        with open(path, "w") as handle:
            handle.write(f"// generated by scripts/eco_netlist.py: {source}\n")
            handle.write(f"module {self.top} (" + ",\n    ".join(self.port_order) + ");\n")
            for kind, name, bounds in self.ports:
                width = "" if bounds is None else f"[{bounds[0]}:{bounds[1]}] "
                handle.write(f" {kind} {width}{escaped(name)};\n")
            ports = {name for _, name, _ in self.ports}
            used = set()
            for cell in self.cells.values():
                used.update(net for net in cell.pins.values() if not CONSTANT.match(net))
            handle.write("\n")
            for net in sorted(used):
                if net in ports or re.sub(r"\[\d+\]$", "", net) in ports:
                    continue
                handle.write(f" wire {escaped(net)};\n")
            handle.write("\n")
            for cell in self.cells.values():
                buses = defaultdict(dict)
                for pin, net in cell.pins.items():
                    bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                    if bit:
                        buses[bit.group(1)][int(bit.group(2))] = net
                    else:
                        buses[pin] = net
                pins = []
                for pin, net in sorted(buses.items()):
                    if isinstance(net, dict):
                        net = "{" + ", ".join(escaped(net[index]) for index in sorted(net, reverse=True)) + "}"
                    else:
                        net = escaped(net)
                    pins.append(f".{pin}({net})")
                pins = ",\n    ".join(pins)
                handle.write(f" {cell.master} {escaped(cell.name)} ({pins});\n")
            handle.write("endmodule\n")


def function(master):
    name = SUFFIX.sub("", master)
    if name.startswith("CKINV"):
        return "INV"
    return DRIVE.sub("", name)


def register_key(name):
    return REGISTER_KIND.sub("", name)


def is_leaf(master):
    return SEQUENTIAL.match(master) is not None or not master.endswith(("_R", "_L", "_SL"))


class Cones:
    """Structural digests of every net, with registers, macros, clock gates and ports as leaves by name."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.digest = {}

    def of(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.digest:
                pending.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.digest[current] = self.hash(("open", current))
                pending.pop()
                continue
            name, pin = source
            if name == "port":
                self.digest[current] = self.hash(("port", pin))
                pending.pop()
                continue
            cell = self.netlist.cells[name]
            if is_leaf(cell.master):
                self.digest[current] = self.hash(("leaf", register_key(name), pin))
                pending.pop()
                continue
            inputs = sorted((p, n) for p, n in cell.pins.items() if not self.netlist.is_output(cell, p))
            missing = [n for _, n in inputs if n not in self.digest]
            if missing:
                pending.extend(missing)
                continue
            if BUFFER.match(cell.master):
                self.digest[current] = self.digest[inputs[0][1]]
            else:
                self.digest[current] = self.hash((function(cell.master), pin, [(p, self.digest[n]) for p, n in inputs]))
            pending.pop()
        return self.digest[net]

    @staticmethod
    def hash(value):
        return hashlib.sha1(repr(value).encode()).hexdigest()


def read_places(path):
    places = {}
    inside = False
    entry = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = entry.match(line)
                if found:
                    places[found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))
    return places


class Editor:
    def __init__(self, base, old, new, places):
        self.base = base
        self.old = old
        self.new = new
        self.places = places
        self.old_cones = Cones(old)
        self.new_cones = Cones(new)
        self.by_key = {register_key(name): name for name in base.cells}
        self.built = {}
        self.added = []
        self.rewired = []
        self.count = 0
        self.reuse = {}
        for net, source in old.driver.items():
            name, pin = source
            if name != "port" and BUFFER.match(old.cells[name].master):
                continue
            if name == "port":
                target = self.port_net(net)
            else:
                base_name = self.by_key.get(register_key(name))
                if base_name is None:
                    continue
                target = base.cells[base_name].pins.get(pin)
            if target is not None:
                self.reuse.setdefault(self.old_cones.of(net), target)

    def port_net(self, bit):
        """An input port's buffered net in the base, so that new logic never meets a port directly."""
        loads = self.base.loads.get(bit, [])
        if len(loads) == 1 and BUFFER.match(self.base.cells[loads[0][0]].master):
            return self.base.cells[loads[0][0]].pins["Y"]
        return bit

    def fresh(self, kind):
        self.count += 1
        return f"eco_{kind}_{self.count}"

    def connect(self, cell, pin, net):
        old = cell.pins.get(pin)
        if old is not None:
            self.base.loads[old].remove((cell.name, pin))
        cell.pins[pin] = net
        self.base.loads[net].append((cell.name, pin))
        return old

    def build(self, net):
        """The base net that carries the new synthesis' net: reused where the old synthesis had the same cone."""
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.built:
                pending.pop()
                continue
            digest = self.new_cones.of(current)
            if digest in self.reuse:
                self.built[current] = self.reuse[digest]
                pending.pop()
                continue
            name, pin = self.new.driver.get(current, (None, None))
            if name is None or name == "port":
                raise SystemExit(f"eco_netlist: net {current} of the new synthesis has no counterpart in the base")
            cell = self.new.cells[name]
            if is_leaf(cell.master):
                base_name = self.by_key.get(register_key(name))
                if base_name is None:
                    self.built[current] = self.fresh("net")
                else:
                    self.built[current] = self.base.cells[base_name].pins[pin]
                pending.pop()
                continue
            inputs = [(p, n) for p, n in cell.pins.items() if not self.new.is_output(cell, p)]
            missing = [n for _, n in inputs if n not in self.built]
            if missing:
                pending.extend(missing)
                continue
            if BUFFER.match(cell.master):
                self.built[current] = self.built[inputs[0][1]]
                pending.pop()
                continue
            copy = Cell(cell.master, self.fresh("cell"), {})
            self.base.cells[copy.name] = copy
            self.added.append(copy.name)
            for p, n in inputs:
                self.connect(copy, p, self.built[n])
            for p, n in cell.pins.items():
                if self.new.is_output(cell, p):
                    output = self.fresh("net")
                    copy.pins[p] = output
                    self.base.driver[output] = (copy.name, p)
                    self.built.setdefault(n, output)
            pending.pop()
        return self.built[net]

    def sweep(self, nets):
        """Remove every combinational cell that no longer drives a load or a port, back through its inputs."""
        removed = []
        pending = list(nets)
        while pending:
            net = pending.pop()
            if self.base.loads.get(net) or net in self.base.outputs:
                continue
            source = self.base.driver.get(net)
            if source is None or source[0] == "port":
                continue
            cell = self.base.cells.get(source[0])
            if cell is None or is_leaf(cell.master):
                continue
            outputs = [n for p, n in cell.pins.items() if self.base.is_output(cell, p)]
            if any(self.base.loads.get(n) or n in self.base.outputs for n in outputs):
                continue
            for p, n in list(cell.pins.items()):
                if self.base.is_output(cell, p):
                    self.base.driver.pop(n, None)
                else:
                    self.base.loads[n].remove((cell.name, p))
                    pending.append(n)
            del self.base.cells[cell.name]
            removed.append(cell.name)
        return removed


def clock_leaves(base, root_net):
    """Nets of a clock tree from a gate's output or a port down through its buffers that drive register clocks."""
    leaves = []
    pending = [root_net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = 0
        for name, pin in base.loads.get(net, []):
            cell = base.cells[name]
            if FLOP.match(cell.master) and pin == "CLK":
                sinks += 1
            elif CLOCK_CELL.match(cell.master) and not GATE.match(cell.master):
                pending.append(cell.pins["Y"])
        if sinks:
            leaves.append(net)
    return leaves


def chain_links(base, net):
    """Loads of a flop's QN net that carry the scan chain on: a scan input, or buffers that lead only to one."""
    links = []
    for name, pin in base.loads.get(net, []):
        cell = base.cells[name]
        if pin == "SI":
            links.append((name, pin))
        elif BUFFER.match(cell.master) and pin == "A":
            ahead = [(n, p) for n, p in base.loads.get(cell.pins["Y"], [])]
            if ahead and all(p == "SI" for _, p in ahead):
                links.append((name, pin))
    return links


def centre(points):
    if not points:
        return None
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    return xs[len(xs) // 2], ys[len(ys) // 2]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def cut(options):
    """Copies of both syntheses in which every register that only one of them has is an input port of both, so
    that the equivalence checker can pair the others one to one and list each point that differs."""
    directions = read_lef_pins(options.lef)
    old = Netlist(options.old, directions)
    new = Netlist(options.new, directions)
    old_keys = {register_key(name) for name, cell in old.cells.items() if is_leaf(cell.master)}
    new_keys = {register_key(name) for name, cell in new.cells.items() if is_leaf(cell.master)}
    # a register whose kind of reset or enable synthesis mapped otherwise keeps the name it has in the base
    old_names = {register_key(name): name for name, cell in old.cells.items() if is_leaf(cell.master)}
    for name in [n for n, cell in new.cells.items() if is_leaf(cell.master)]:
        base_name = old_names.get(register_key(name), name)
        if base_name != name:
            cell = new.cells.pop(name)
            cell.name = base_name
            new.cells[base_name] = cell
    free = []
    for netlist, others in ((old, new_keys), (new, old_keys)):
        for name in sorted(n for n, cell in netlist.cells.items() if is_leaf(cell.master)):
            if register_key(name) in others:
                continue
            cell = netlist.cells.pop(name)
            for pin, net in cell.pins.items():
                if not netlist.is_output(cell, pin):
                    continue
                port = f"eco_free_{len(free)}"
                free.append((port, name, pin))
                for other in netlist.cells.values():
                    for other_pin, other_net in other.pins.items():
                        if other_net == net:
                            other.pins[other_pin] = port
    for netlist, path in ((old, options.out_old), (new, options.out_new)):
        for port, _, _ in free:
            netlist.ports.append(("input", port, None))
            netlist.port_order.append(port)
        netlist.write(path, "a copy for the comparison of the two syntheses")
    with open(options.free, "w") as handle:
        for port, name, pin in free:
            print(f"{port}\t{name}\t{pin}", file=handle)
    print(f"registers of one synthesis alone, cut to ports: {len(free)}")


def rename(options):
    """A copy of the new synthesis whose registers carry the names that they have in the base."""
    directions = read_lef_pins(options.lef)
    base = Netlist(options.base, directions)
    new = Netlist(options.new, directions)
    base_names = {register_key(name): name for name, cell in base.cells.items() if is_leaf(cell.master)}
    renamed = 0
    for name in [n for n, cell in new.cells.items() if is_leaf(cell.master)]:
        base_name = base_names.get(register_key(name), name)
        if base_name != name:
            cell = new.cells.pop(name)
            cell.name = base_name
            new.cells[base_name] = cell
            renamed += 1
    new.write(options.out, f"{options.new} with the register names of {options.base}")
    print(f"registers renamed to their names in the base: {renamed}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "rename":
        parser = argparse.ArgumentParser(description=rename.__doc__)
        parser.add_argument("command")
        parser.add_argument("--base", required=True)
        parser.add_argument("--new", required=True)
        parser.add_argument("--lef", action="append", default=[])
        parser.add_argument("--out", required=True)
        rename(parser.parse_args())
        return
    if len(sys.argv) > 1 and sys.argv[1] == "cut":
        parser = argparse.ArgumentParser(description=cut.__doc__.split(",")[0])
        parser.add_argument("command")
        parser.add_argument("--old", required=True)
        parser.add_argument("--new", required=True)
        parser.add_argument("--lef", action="append", default=[])
        parser.add_argument("--out-old", required=True)
        parser.add_argument("--out-new", required=True)
        parser.add_argument("--free", required=True, help="table of the ports and the registers they stand for")
        cut(parser.parse_args())
        return

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="routed netlist of the base layout")
    parser.add_argument("--base-def", required=True, help="DEF of the base layout, for the places of its cells")
    parser.add_argument("--old", required=True, help="synthesis of the base's RTL")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--points", required=True, help="points of the new synthesis that differ from the old")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions = read_lef_pins(options.lef)
    base = Netlist(options.base, directions)
    old = Netlist(options.old, directions)
    new = Netlist(options.new, directions)
    places = read_places(options.base_def)
    editor = Editor(base, old, new, places)

    old_registers = {register_key(name) for name, cell in old.cells.items() if is_leaf(cell.master)}
    new_registers = {register_key(name): name for name, cell in new.cells.items() if is_leaf(cell.master)}
    added_registers = sorted(key for key in new_registers if key not in old_registers)
    removed_registers = sorted(key for key in old_registers if key not in new_registers)
    for key in added_registers:
        master = new.cells[new_registers[key]].master
        if not PLAIN_FLOP.match(master):
            raise SystemExit(f"eco_netlist: the new synthesis adds {new_registers[key]} ({master}); "
                             "only plain flops with a scan twin can be added")
    if removed_registers:
        raise SystemExit(f"eco_netlist: the new synthesis drops {', '.join(removed_registers[:8])}; "
                         "removing registers from the chains is not supported")

    # points that the comparison of the two syntheses found different or left open, and every input of an added
    # register; clocks are compared here by structure, as the comparison takes them for given
    changed = set()
    for line in open(options.points):
        if not line.strip():
            continue
        _, point = line.rstrip("\n").split("\t")
        name, _, label = point.rpartition(":")
        if not name and label in new.outputs:
            changed.add(("port", label))
            continue
        if not name:
            name, _, label = point.rpartition(".")
        cell = new.cells.get(new_registers.get(register_key(name), ""))
        if cell is None:
            raise SystemExit(f"eco_netlist: point {point} names no register, gate or macro of the new synthesis")
        if label == "data" and FLOP.match(cell.master):
            changed.add((register_key(name), "D"))
        elif label == "data" and GATE.match(cell.master):
            changed.add((register_key(name), "ENA"))
        elif label in cell.pins:
            changed.add((register_key(name), label))
        else:
            raise SystemExit(f"eco_netlist: point {point} names no pin of {cell.name} ({cell.master})")
    for key in added_registers:
        cell = new.cells[new_registers[key]]
        changed.update((key, pin) for pin, net in cell.pins.items() if not new.is_output(cell, pin))
    old_clocks = {}
    for name, cell in old.cells.items():
        if is_leaf(cell.master) and "CLK" in cell.pins:
            old_clocks[register_key(name)] = editor.old_cones.of(cell.pins["CLK"])
    for key, name in new_registers.items():
        cell = new.cells[name]
        if "CLK" in cell.pins and key in old_clocks and old_clocks[key] != editor.new_cones.of(cell.pins["CLK"]):
            changed.add((key, "CLK"))
    changed = sorted(changed)

    log = open(options.report, "w")
    print(f"changed points {len(changed)}, added registers {len(added_registers)}", file=log)

    # added flops, scan twins of the new synthesis' cells, hung on their clock gate's tree and a chain near them
    for key in added_registers:
        source = new.cells[new_registers[key]]
        size, vt = PLAIN_FLOP.match(source.master).groups()
        flop = Cell(f"SDFHx{size}_ASAP7_75t_{vt}", source.name, {})
        base.cells[flop.name] = flop
        editor.by_key[key] = flop.name
        editor.added.append(flop.name)
        output = editor.fresh("net")
        flop.pins["QN"] = output
        base.driver[output] = (flop.name, "QN")
        editor.built[source.pins["QN"]] = output

    for point in changed:
        name, pin = point
        net = new.cells[new_registers[name]].pins[pin] if name != "port" else pin
        target = editor.build(net)
        if name == "port":
            source = base.driver.get(pin)
            while source and source[0] != "port" and BUFFER.match(base.cells[source[0]].master):
                cell = base.cells[source[0]]
                upstream = base.driver.get(cell.pins["A"])
                if upstream is None or upstream[0] == "port" or not BUFFER.match(base.cells[upstream[0]].master):
                    break
                source = upstream
            if source is None or source[0] == "port" or not BUFFER.match(base.cells[source[0]].master):
                raise SystemExit(f"eco_netlist: output {pin} has no port buffer in the base")
            cell, cell_pin = base.cells[source[0]], "A"
        else:
            if pin == "CLK":
                continue
            cell, cell_pin = base.cells[editor.by_key[name]], pin
        if cell.pins.get(cell_pin) != target:
            old_net = editor.connect(cell, cell_pin, target)
            editor.rewired.append((cell.name, cell_pin, old_net, target))

    # clocks and chains of added flops and of flops whose clock source moved
    clocked = sorted(set(added_registers) | {name for name, pin in changed if pin == "CLK"})
    for key in clocked:
        source = new.cells[new_registers[key]]
        root = source.pins["CLK"]
        driver = new.driver[root]
        while driver[0] != "port" and CLOCK_CELL.match(new.cells[driver[0]].master):
            driver = new.driver[new.cells[driver[0]].pins["A"]]
        if driver[0] == "port":
            base_root = driver[1]
        else:
            gate = base.cells.get(editor.by_key.get(register_key(driver[0]), ""))
            if gate is None or not GATE.match(gate.master):
                raise SystemExit(f"eco_netlist: the clock gate {driver[0]} of {source.name} is not in the base")
            base_root = gate.pins["GCLK"]
        flop = base.cells[editor.by_key[key]]
        # where the flop will go: among the placed cells that read it and those that its new cone starts from
        neighbours = [places[name] for name, _ in base.loads.get(flop.pins["QN"], []) if name in places]
        stack = [flop.pins.get("D")]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            origin = base.driver.get(current)
            if origin is None or origin[0] == "port":
                continue
            if origin[0] in places:
                neighbours.append(places[origin[0]])
                continue
            cell = base.cells[origin[0]]
            stack.extend(n for p, n in cell.pins.items() if not base.is_output(cell, p))
        estimate = centre(neighbours)
        leaves = clock_leaves(base, base_root)
        if not leaves:
            raise SystemExit(f"eco_netlist: the clock tree of {source.name} has no register leaf in the base")

        def leaf_centre(net):
            return centre([places[n] for n, p in base.loads[net] if p == "CLK" and n in places])
        leaf = min(leaves, key=lambda net: distance(leaf_centre(net), estimate) if estimate else 0)
        old_clock = editor.connect(flop, "CLK", leaf)
        editor.rewired.append((flop.name, "CLK", old_clock, leaf))
        print(f"clock {flop.name}: {leaf} of {base_root}, {len(leaves)} leaves", file=log)
        if key not in added_registers:
            continue

        # the chain: after the nearest flop on the same leaf whose scan output leads to one more flop
        candidates = [n for n, p in base.loads[leaf] if p == "CLK" and n != flop.name and n in places
                      and FLOP.match(base.cells[n].master) and chain_links(base, base.cells[n].pins["QN"])]
        if not candidates:
            raise SystemExit(f"eco_netlist: no chained flop on {leaf} for {flop.name}")
        anchor = base.cells[min(candidates, key=lambda n: distance(places[n], estimate) if estimate else 0)]
        for name, pin in chain_links(base, anchor.pins["QN"]):
            editor.connect(base.cells[name], pin, flop.pins["QN"])
        editor.connect(flop, "SI", anchor.pins["QN"])
        editor.connect(flop, "SE", anchor.pins["SE"])
        print(f"chain {flop.name}: after {anchor.name}", file=log)

    removed = editor.sweep([old_net for _, _, old_net, _ in editor.rewired if old_net is not None])
    resurrected = [name for name in editor.added if name not in base.cells]
    if resurrected:
        raise SystemExit(f"eco_netlist: added cells were swept: {resurrected[:8]}")

    for name, pin in changed:
        print(f"changed {name} {pin}", file=log)
    for name in added_registers:
        print(f"added register {new_registers[name]}", file=log)
    for name, pin, old_net, new_net in editor.rewired:
        print(f"rewired {name}/{pin}: {old_net} -> {new_net}", file=log)
    for name in editor.added:
        print(f"added {name} {base.cells[name].master}", file=log)
    for name in removed:
        print(f"removed {name}", file=log)
    summary = (f"changed points {len(changed)} on {len({name for name, _ in changed})} registers and ports, "
               f"added registers {len(added_registers)}, cells added {len(editor.added)}, removed {len(removed)}")
    print(summary, file=log)
    print(summary)

    base.write(options.out, f"{options.base} with the cones of {options.new} that differ from {options.old}")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()

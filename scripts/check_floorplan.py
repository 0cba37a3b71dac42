"""Hold a placed bcp_engine to the floorplan and scan targets.

Run under openroad -python with the technology and cell LEFs and the placed DEF.
Every violation is printed, and the exit status is 1 if there was any.
"""

import argparse
import fnmatch
import re
import sys

import odb

import def_file

WEST_PORTS = ("dec_", "imp_")
SOUTH_PORTS = ("ld_", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr",
               "test_mode", "scan_en", "scan_in", "scan_out", "clk", "pclk", "rst_n", "presetn")
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
MACRO_ORIENTS = {"R0", "MX"}

parser = argparse.ArgumentParser()
def_file.add_arguments(parser)
parser.add_argument("--utilization", type=float, required=True, help="target at rtl freeze, in percent")
parser.add_argument("--utilization-tolerance", type=float, default=4.0, help="percentage points below the target")
parser.add_argument("--utilization-max", type=float, required=True, help="ceiling in percent")
parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="frozen outline in um")
parser.add_argument("--keepout", type=float, required=True, help="side of the north-east keep-out in um")
parser.add_argument("--halo", type=float, required=True, help="um")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--chain-spread", type=float, default=10.0, help="percent")
parser.add_argument("--pins", required=True, help="table of frozen pin shapes, from scripts/freeze_pins.py")
parser.add_argument("--pin-order", help="released pin table, whose edge and order along the edge every pin keeps")
parser.add_argument("--pin-tracks", type=int, default=2, help="least distance between pins on an edge, in tracks")
parser.add_argument("--spare", help="name pattern of spare flops, which may stay off the chains while their data, "
                    "clock and scan inputs are tied")
args = parser.parse_args()

violations = []


def fail(text):
    violations.append(text)
    print("FAIL", text)


block, dbu = def_file.read(args, 2)


def um(value):
    return value / dbu


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


die = block.getDieArea()
core = block.getCoreArea()
keepout = (die.xMax() - round(args.keepout * dbu), die.yMax() - round(args.keepout * dbu), die.xMax(), die.yMax())
keepout_core = max(0, min(core.xMax(), keepout[2]) - max(core.xMin(), keepout[0])) * \
    max(0, min(core.yMax(), keepout[3]) - max(core.yMin(), keepout[1]))

insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
unplaced = [inst.getName() for inst in insts if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")]
if unplaced:
    fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

# utilization over the core less the keep-out, of the cells with a function: taps and end caps are left out
logic_cells = [inst for inst in cells if inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic_cells)
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
core_area = core.dx() * core.dy() - keepout_core
utilization = 100.0 * (cell_area + macro_area) / core_area
print(f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, cells {len(logic_cells)} ({cell_area / dbu / dbu:.0f} um2), "
      f"macros {len(macros)} ({macro_area / dbu / dbu:.0f} um2), utilization {utilization:.1f}%")
if utilization < args.utilization - args.utilization_tolerance:
    fail(f"utilization {utilization:.1f}% is more than {args.utilization_tolerance} points below {args.utilization}%")
if utilization > args.utilization_max:
    fail(f"utilization {utilization:.1f}% is above the ceiling of {args.utilization_max}%")

# outline frozen at rtl freeze
if (die.xMin(), die.yMin()) != (0, 0) or (die.dx(), die.dy()) != tuple(round(side * dbu) for side in args.die):
    fail(f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um at ({um(die.xMin())}, {um(die.yMin())}) "
         f"is not the frozen outline {args.die[0]} x {args.die[1]} um at the origin")

# keep-out: no cell, no shape on M1 to M7, and both blockages in place
for inst in insts:
    if overlaps(inst.getBBox(), *keepout):
        fail(f"{inst.getName()} lies in the keep-out")
placement_blocked = any(
    blockage.getBBox().xMin() <= keepout[0] and blockage.getBBox().yMin() <= keepout[1]
    and blockage.getBBox().xMax() >= keepout[2] and blockage.getBBox().yMax() >= keepout[3]
    for blockage in block.getBlockages())
if not placement_blocked:
    fail("no placement blockage covers the keep-out")
obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getBBox().getTechLayer() is not None
              and obstruction.getBBox().xMin() <= keepout[0] and obstruction.getBBox().yMin() <= keepout[1]
              and obstruction.getBBox().xMax() >= keepout[2] and obstruction.getBBox().yMax() >= keepout[3]}
for layer in sorted(SIGNAL_LAYERS - obstructed):
    fail(f"no routing blockage on {layer} covers the keep-out")
for net in block.getNets():
    for special in net.getSWires():
        for wire in special.getWires():
            if wire.isVia():
                via = wire.getBlockVia() or wire.getTechVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {wire.getTechLayer().getName()}
            if layers & SIGNAL_LAYERS and overlaps(wire, *keepout):
                fail(f"{net.getName()} has a shape on {'/'.join(sorted(layers))} in the keep-out")
                break

# ports on their edges, signals on M1 to M7 only
for bterm in block.getBTerms():
    name = bterm.getName()
    supply = bterm.getSigType() in ("POWER", "GROUND")
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if supply:
                if layer != "M9":
                    fail(f"supply pin {name} on {layer}, not M9")
                continue
            if layer not in SIGNAL_LAYERS:
                fail(f"pin {name} on {layer}")
            if name.startswith(WEST_PORTS) and box.xMin() != die.xMin():
                fail(f"pin {name} is not on the west edge")
            elif name.startswith(SOUTH_PORTS) and box.yMin() != die.yMin():
                fail(f"pin {name} is not on the south edge")
            if overlaps(box, *keepout):
                fail(f"pin {name} lies in the keep-out")
    if not supply and not bterm.getBPins():
        fail(f"port {name} has no pin")

# every signal pin at its frozen place, one rectangle on its frozen layer
frozen = {}
try:
    with open(args.pins) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                fail(f"pin table line {number} cannot be read: {line.strip()}")
                continue
            frozen[words[0]] = (words[1], tuple(round(float(value) * dbu) for value in words[2:]))
except (OSError, ValueError) as error:
    fail(f"pin table {args.pins}: {error}")
if not frozen:
    fail(f"pin table {args.pins} holds no pin")
signal_ports = set()
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    signal_ports.add(name)
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if name not in frozen:
        fail(f"pin {name} is not in the pin table")
        continue
    layer, rect = frozen[name]
    shapes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())) for box in boxes]
    if shapes != [(layer, rect)]:
        fail(f"pin {name} is not at its frozen place: {shapes} against {layer} {rect}")
for name in sorted(set(frozen) - signal_ports):
    fail(f"pin table names {name}, which is no port of the design")


# pins on each edge: centred on a track of their layer, at least --pin-tracks tracks apart
def pin_edge(box):
    if box.xMin() == die.xMin():
        return "west"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMax() == die.xMax():
        return "east"
    return "north"


edges = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            along_y = pin_edge(box) in ("west", "east")
            centre = (box.yMin() + box.yMax()) // 2 if along_y else (box.xMin() + box.xMax()) // 2
            edges.setdefault(pin_edge(box), []).append((centre, bterm.getName(), box.getTechLayer()))
for edge, members in sorted(edges.items()):
    members.sort(key=lambda member: member[0])
    for centre, name, layer in members:
        grid = block.findTrackGrid(layer)
        starts = grid.getGridPatternY(0) if edge in ("west", "east") else grid.getGridPatternX(0)
        origin, count, step = starts
        if (centre - origin) % step:
            fail(f"pin {name} on the {edge} edge is off the {layer.getName()} tracks")
    for (first, first_name, layer), (second, second_name, _) in zip(members, members[1:]):
        grid = block.findTrackGrid(layer)
        step = (grid.getGridPatternY(0) if edge in ("west", "east") else grid.getGridPatternX(0))[2]
        if second - first < args.pin_tracks * step:
            fail(f"pins {first_name} and {second_name} on the {edge} edge are {um(second - first):.3f} um apart, "
                 f"less than {args.pin_tracks} {layer.getName()} tracks")
    print(f"{edge} edge: {len(members)} pins, closest {min((b[0] - a[0] for a, b in zip(members, members[1:])), default=0) / dbu:.3f} um apart")

# the released table's edges and order along each edge
if args.pin_order:
    released = {}
    for line in open(args.pin_order):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        x1, y1, x2, y2 = map(float, words[2:6])
        edge = "west" if x1 == 0 else "south" if y1 == 0 else "other"
        released.setdefault(edge, []).append(((y1 + y2) if edge == "west" else (x1 + x2), words[0]))
    for edge in released:
        order = [name for _, name in sorted(released[edge])]
        placed = [name for _, name, _ in edges.get(edge, [])]
        if order != placed:
            moved = next((a for a, b in zip(order, placed) if a != b), None)
            fail(f"the {edge} edge's pins are not in the released order, first at {moved}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
            fail(f"net {net.getName()} is routed on {layer.getName()}")
            break

# macros: inside the core, on the placement grid, turned R0 or MX, apart, with their halos clear
site = block.getRows()[0].getSite()
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if inst.getOrient() not in MACRO_ORIENTS:
        fail(f"macro {name} is turned {inst.getOrient()}")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"macro {name} reaches outside the core")
    if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
        fail(f"macro {name} is off the placement grid")
    if overlaps(box, *keepout):
        fail(f"macro {name} lies in the keep-out")
    halo = round(args.halo * dbu)
    clear = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    for other in macros:
        if other is not inst and overlaps(other.getBBox(), box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            fail(f"macros {name} and {other.getName()} overlap")
    for cell in cells:
        if overlaps(cell.getBBox(), *clear):
            fail(f"{cell.getName()} lies in the halo of {name}")
            break

# scan chains from each scan_in to its scan_out; only synchronizer stages, found by structure as the flow finds
# them, and the reset synchronizers' flops with an asynchronous clear stay plain
def clock_root(net):
    while net is not None and net.getFirstOutput() is not None:
        cell = net.getFirstOutput().getInst()
        master = cell.getMaster().getName()
        if re.match(r"(BUF|HB|INV|CKINV)", master):
            net = cell.findITerm("A").getNet()
        elif master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        else:
            break
    return net


def is_sequential(inst):
    return inst.getMaster().isBlock() or re.match(r"(DFF|SDF|DHL|DLL|ICG)", inst.getMaster().getName()) is not None


still = {}


def holds_still(net):
    """A net that only ports and ties drive, through logic."""
    if net is None or net.getFirstOutput() is None:
        return True
    key = net.getName()
    if key not in still:
        still[key] = False
        cell = net.getFirstOutput().getInst()
        still[key] = not is_sequential(cell) and all(
            holds_still(iterm.getNet()) for iterm in cell.getITerms() if iterm.isInputSignal())
    return still[key]


def source_flop(inst):
    """The flop that drives a flop's data through cells whose other inputs hold still."""
    pin = inst.findITerm("D")
    net = pin.getNet() if pin is not None else None
    while net is not None and net.getFirstOutput() is not None:
        cell = net.getFirstOutput().getInst()
        if re.match(r"(DFF|SDF)", cell.getMaster().getName()):
            return cell
        if is_sequential(cell):
            return None
        moving = [iterm.getNet() for iterm in cell.getITerms()
                  if iterm.isInputSignal() and not holds_still(iterm.getNet())]
        if len(moving) != 1:
            return None
        net = moving[0]
    return None


def behind_gate(net):
    """Whether a clock net comes from a clock gate; a synchronizer samples every cycle, so it never does."""
    while net is not None and net.getFirstOutput() is not None:
        master = net.getFirstOutput().getInst().getMaster().getName()
        if master.startswith("ICG"):
            return True
        if not re.match(r"(BUF|HB|INV|CKINV)", master):
            return False
        net = net.getFirstOutput().getInst().findITerm("A").getNet()
    return False


sys.setrecursionlimit(100000)
flops = [inst for inst in cells if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
domain = {inst.getName(): clock_root(inst.findITerm("CLK").getNet()).getName() for inst in flops}
first_stages = set()
for inst in flops:
    source = source_flop(inst)
    if behind_gate(inst.findITerm("CLK").getNet()):
        continue
    if source is not None and domain.get(source.getName(), domain[inst.getName()]) != domain[inst.getName()]:
        first_stages.add(inst.getName())
synchronizers = set(first_stages)
for inst in flops:
    source = source_flop(inst)
    if behind_gate(inst.findITerm("CLK").getNet()):
        continue
    if source is not None and source.getName() in first_stages:
        synchronizers.add(inst.getName())
print(f"synchronizer stages {len(synchronizers)}, of them first stages {len(first_stages)}")


def untied_inputs(inst):
    """The data, clock and scan inputs of a flop that no tie cell drives."""
    untied = []
    for pin in ("CLK", "D", "SE", "SI"):
        iterm = inst.findITerm(pin)
        if iterm is None:
            continue
        net = iterm.getNet()
        driver = net.getFirstOutput() if net is not None else None
        if driver is None or not re.match(r"TIE(HI|LO)", driver.getInst().getMaster().getName()):
            untied.append(pin)
    return untied


# spare flops match the pattern and have every input tied. A flop so named with a live input is refused off a chain
spares, false_spares = set(), {}
if args.spare:
    for inst in cells:
        if re.match(r"(DFF|SDF|DHL|DLL)", inst.getMaster().getName()) \
                and fnmatch.fnmatchcase(inst.getName(), args.spare):
            untied = untied_inputs(inst)
            if untied:
                false_spares[inst.getName()] = untied
            else:
                spares.add(inst.getName())
    print(f"spare flops {len(spares)}")

scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDF")}
for inst in cells:
    master = inst.getMaster().getName()
    if not re.match(r"(DFF|DHL|DLL)", master) or master.startswith("DFFASRHQN") or inst.getName() in spares:
        continue
    if inst.getName() in false_spares:
        fail(f"flop {inst.getName()} is named as a spare, but {', '.join(false_spares[inst.getName()])} not tied")
    elif inst.getName() not in synchronizers:
        fail(f"flop {inst.getName()} is not a scan flop")
for name in sorted(synchronizers & scan_flops):
    fail(f"synchronizer stage {name} is on a chain")
lengths = []
seen = set()


def chain_loads(net, end):
    """The scan flops and the scan output that a net reaches, through buffers and inverters."""
    flops = []
    reaches_end = net.getId() == end.getId()
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            flops.append(inst)
        elif re.match(r"(BUF|HB|INV|CKINV)", inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    more, found = chain_loads(output.getNet(), end)
                    flops += more
                    reaches_end = reaches_end or found
    return flops, reaches_end


for index in range(args.chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
        fail(f"chain {index} has no scan_in or scan_out port")
        continue
    net = scan_in.getNet()
    end = scan_out.getNet()
    length = 0
    last = None
    while True:
        flops, reaches_end = chain_loads(net, end)
        if length > 0 and reaches_end and not flops:
            break
        if len(flops) != 1 or reaches_end:
            fail(f"chain {index} breaks after {length} flops at net {net.getName()}")
            length = None
            break
        flop = flops[0]
        if flop.getName() in seen:
            fail(f"chain {index} runs into {flop.getName()} again")
            length = None
            break
        seen.add(flop.getName())
        length += 1
        last = flop
        output = flop.findITerm("QN")
        net = output.getNet() if output is not None else None
        if net is None:
            fail(f"chain {index} ends at {flop.getName()}, whose output is open")
            length = None
            break
    if length is None:
        continue
    if last.getName() in first_stages:
        fail(f"chain {index} ends on synchronizer stage {last.getName()}")
    lengths.append(length)
missing = scan_flops - seen - spares
for name in sorted(missing & set(false_spares)):
    fail(f"flop {name} is named as a spare, but {', '.join(false_spares[name])} not tied")
missing -= set(false_spares)
if missing:
    fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
if lengths:
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else 100.0
    print(f"chains {len(lengths)}, lengths {min(lengths)} to {max(lengths)} ({spread:.1f}% apart)")
    if spread > args.chain_spread:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {args.chain_spread}%")
if len(lengths) != args.chains:
    fail(f"{len(lengths)} complete chains, not {args.chains}")

print(f"check_floorplan: {'FAIL' if violations else 'PASS'} ({len(violations)} violations)")
def_file.finish(1 if violations else 0)

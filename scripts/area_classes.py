"""Cell count and area of a layout by class, from its DEF: logic, flops, clock tree, hold buffers, repair
buffers, spares and taps. Run under openroad -python with the technology and cell LEFs.

A cell is classed by its name as the flow's stages give it, then by its master: the tree builder's buffers and
the gated-branch balance are the clock tree with the clock gates, hold repair's buffers are hold buffers, every
other buffer that repair or port buffering adds is a repair buffer, and a cell of a sequential master (flop or
synchronizer) is a flop. Exit 1 if the DEF cannot be read.
"""

import argparse
import re

import def_file

parser = argparse.ArgumentParser()
def_file.add_arguments(parser)
args = parser.parse_args()
block, dbu = def_file.read(args, 1)

CLASSES = ["logic", "flops", "clock tree", "hold buffers", "repair buffers", "spares", "taps", "fillers"]
REPAIR_NAMES = re.compile(r"^(rebuffer|split|wire|input|output|load|max_|fanout|gate_clone|clone)")


def class_of(inst):
    name = inst.getName()
    master = inst.getMaster()
    kind = master.getType()
    cell = master.getName()
    if kind in ("CORE_WELLTAP", "ENDCAP") or cell.startswith("TAPCELL"):
        return "taps"
    if kind == "CORE_SPACER" or cell.startswith(("FILLER", "DECAP")):
        return "fillers"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith(("clkbuf", "clkload", "clock_balance")) or cell.startswith("ICG"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if REPAIR_NAMES.match(name):
        return "repair buffers"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flops"
    return "logic"


counts = {name: 0 for name in CLASSES}
areas = {name: 0 for name in CLASSES}
macros = 0
macro_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += master.getWidth() * master.getHeight()
        macro_count += 1
        continue
    kind = class_of(inst)
    counts[kind] += 1
    areas[kind] += master.getWidth() * master.getHeight()

total_count = sum(counts[name] for name in CLASSES if name != "fillers")
total_area = sum(areas[name] for name in CLASSES if name != "fillers")
print(f"{'class':<16}{'cells':>9}{'area um2':>11}{'share':>8}")
for name in CLASSES:
    if name == "fillers" and not counts[name]:
        continue
    share = f"{100.0 * areas[name] / total_area:.1f}%" if name != "fillers" else ""
    print(f"{name:<16}{counts[name]:>9}{areas[name] / dbu / dbu:>11.1f}{share:>8}")
print(f"{'total':<16}{total_count:>9}{total_area / dbu / dbu:>11.1f}")
print(f"{'macros':<16}{macro_count:>9}{macros / dbu / dbu:>11.1f}")
def_file.finish(0)

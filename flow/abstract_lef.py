#!/usr/bin/env python3
"""Set the obstructions and supply shapes of the block's abstract LEF.

Run as: python3 flow/abstract_lef.py WRITTEN.lef OUT.lef MACRO KEEPOUT_UM M8_SHAPES.txt

The abstract writer obstructs every layer that the block uses over the whole die. The chip needs M1 to M7
obstructed over the outline less the north-east keep-out, an overlap shape of the same L, so that it can place
its monitor in the keep-out, and every M8 shape of the block's grid as supply pin geometry, so that its own
wiring and fill keep off them.
"""

import re
import sys


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def read_shapes(path):
    shapes = {"VDD": [], "VSS": []}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or words[0] not in shapes:
            sys.exit(f"abstract_lef.py: cannot read this line of {path}: {line.strip()}")
        shapes[words[0]].append(tuple(float(value) for value in words[1:]))
    if not shapes["VDD"] or not shapes["VSS"]:
        sys.exit(f"abstract_lef.py: {path} has no M8 shape of VDD or of VSS")
    return shapes


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def reduced(rects):
    # via landings within a strap add nothing to the pin's outline
    straps = [rect for rect in rects if max(rect[2] - rect[0], rect[3] - rect[1]) > 5.0]
    kept = sorted(set(straps))
    for rect in sorted(set(rects) - set(straps)):
        if not any(inside(rect, strap) for strap in straps):
            kept.append(rect)
    return kept


def main(argv):
    source, target, macro, keepout, shape_path = argv
    keepout = float(keepout)
    text = open(source).read()
    shapes = read_shapes(shape_path)

    body = re.search(rf"^\s*MACRO\s+{macro}\b.*?^\s*END\s+{macro}\b", text, re.M | re.S)
    size = body and re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(0))
    if not size:
        sys.exit(f"abstract_lef.py: no macro {macro} with a SIZE in {source}")
    width, height = (float(value) for value in size.groups())
    low = height - keepout
    left = width - keepout

    # outline less the keep-out
    corners = [(0, 0), (width, 0), (width, low), (left, low), (left, height), (0, height)]
    polygon = " ".join(f"{number(x)} {number(y)}" for x, y in corners)
    rects = f"      RECT 0 0 {number(width)} {number(low)} ;\n      RECT 0 {number(low)} {number(left)} {number(height)} ;\n"
    obstruction = "  OBS\n    LAYER OVERLAP ;\n      POLYGON " + polygon + " ;\n"
    obstruction += "".join(f"    LAYER M{n} ;\n{rects}" for n in range(1, 8))
    obstruction += "  END\n"

    macro_text = body.group(0)
    macro_text, found = re.subn(r"^\s*OBS\b.*?^\s*END\s*\n", obstruction, macro_text, count=1, flags=re.M | re.S)
    if not found:
        macro_text = re.sub(rf"^(\s*END\s+{macro}\b)", obstruction + r"\1", macro_text, count=1, flags=re.M)

    # M8 shapes into the first port of each supply pin
    for net, net_rects in shapes.items():
        m8 = "".join(f"        RECT {' '.join(number(value) for value in rect)} ;\n" for rect in reduced(net_rects))
        macro_text, found = re.subn(rf"(^\s*PIN\s+{net}\b.*?^\s*PORT\s*\n)", r"\g<1>      LAYER M8 ;\n" + m8.replace("\\", r"\\"),
                                    macro_text, count=1, flags=re.M | re.S)
        if not found:
            sys.exit(f"abstract_lef.py: no port of supply pin {net} in {source}")

    open(target, "w").write(text[:body.start()] + macro_text + text[body.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

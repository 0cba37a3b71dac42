"""Deliberate bad input for scripts/check_abstract.py: never an abstract to hand off.

Run as: python3 tests/cases/abstract_bad.py GOOD.lef BAD.lef KEEPOUT_UM KIND

KIND closed: the abstract as release 1.5 wrote it, with M1 to M7 obstructed over the whole outline, keep-out
included, no overlap shape and no M8 on the supply pins, and dec_valid moved from M4 to M5.
KIND swapped: one M8 strap of VDD given to VSS.
KIND wide: the abstract unchanged, for a check against a wider keep-out than the layout's.
"""

import re
import sys

source, target, keepout, kind = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
text = open(source).read()
size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
width, height = size.groups()


def supply_m8(text, net):
    return re.search(rf"(^\s*PIN\s+{net}\b.*?^\s*PORT\s*\n)(\s*LAYER M8 ;\n(?:\s*RECT [^;]*;\n)+)", text, re.M | re.S)


if kind == "closed":
    rects = f"      RECT 0 0 {width} {height} ;\n"
    obstruction = "  OBS\n" + "".join(f"    LAYER M{n} ;\n{rects}" for n in range(1, 8)) + "  END\n"
    text, closed = re.subn(r"^\s*OBS\b.*?^\s*END\s*\n", obstruction, text, count=1, flags=re.M | re.S)
    stripped = 0
    for net in ("VDD", "VSS"):
        found = supply_m8(text, net)
        if found:
            text = text[:found.start(2)] + text[found.end(2):]
            stripped += 1
    text, moved = re.subn(r"(PIN dec_valid\b.*?LAYER )M4", r"\1M5", text, count=1, flags=re.S)
    planted = closed and stripped == 2 and moved
elif kind == "swapped":
    vdd = supply_m8(text, "VDD")
    strap = vdd and re.search(r"^\s*RECT ([^;]*);\n", vdd.group(2), re.M)
    planted = bool(strap)
    if planted:
        line = strap.group(0)
        start = vdd.start(2) + strap.start()
        text = text[:start] + text[start + len(line):]
        vss = supply_m8(text, "VSS")
        planted = bool(vss)
        if planted:
            text = text[:vss.end(2)] + line + text[vss.end(2):]
elif kind == "wide":
    planted = True
else:
    sys.exit(f"abstract_bad.py: no kind {kind}")
if not planted:
    sys.exit(f"abstract_bad.py: could not plant every fault of kind {kind} in {source}")
open(target, "w").write(text)

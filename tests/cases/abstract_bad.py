"""Deliberate bad input for scripts/check_abstract.py: never an abstract to hand off.

Copies the block's LEF abstract with three faults that the check must report: M8 obstructed over the block, M3
left open over the north-east keep-out, and dec_valid moved from M4 to M5.
"""

import re
import sys

source, target, keepout = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()

size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
width, height = (float(value) for value in size.groups())
text, covered = re.subn(r"(LAYER M3 ;\s*RECT 0 0 )\S+ \S+ ;",
                        rf"\g<1>{width} {height - keepout} ;\n      RECT 0 0 {width - keepout} {height} ;",
                        text, count=1)
text, above = re.subn(r"(\n\s*OBS\n)", r"\1    LAYER M8 ;\n      RECT 0 0 %s %s ;\n" % size.groups(), text, count=1)
text, moved = re.subn(r"(PIN dec_valid\b.*?LAYER )M4", r"\1M5", text, count=1, flags=re.S)
if not (covered and above and moved):
    sys.exit(f"abstract_bad.py: could not plant every fault in {source} ({covered} {above} {moved})")
open(target, "w").write(text)

#!/usr/bin/env python3
"""Give the block's abstract LEF one obstruction over the whole outline on each of M1 to M7, and none above.

The abstract writer obstructs every layer that the block uses over the whole die, M8 and M9 included because the
power grid runs there, while the chip router must be able to cross the block on M8 and M9.
"""

import re
import sys

source, target, macro = sys.argv[1], sys.argv[2], sys.argv[3]
layers = [f"M{n}" for n in range(1, 8)]
text = open(source).read()

body = re.search(rf"^(\s*)MACRO\s+{macro}\b.*?^\s*END\s+{macro}\b", text, re.M | re.S)
size = body and re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(0))
if not size:
    sys.exit(f"abstract_lef.py: no macro {macro} with a SIZE in {source}")
width, height = size.groups()

rects = "".join(f"    LAYER {layer} ;\n      RECT 0 0 {width} {height} ;\n" for layer in layers)
obstruction = f"  OBS\n{rects}  END\n"
macro_text, found = re.subn(r"^\s*OBS\b.*?^\s*END\s*\n", obstruction, body.group(0), count=1, flags=re.M | re.S)
if not found:
    macro_text = re.sub(rf"^(\s*END\s+{macro}\b)", obstruction + r"\1", macro_text, count=1, flags=re.M)
open(target, "w").write(text[:body.start()] + macro_text + text[body.end():])

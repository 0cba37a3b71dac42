"""Deliberate bad input for scripts/check_timing_model.py: never a model to hand off.

Copies a Liberty model with the setup arc of one input pin made later by a fixed time, in every entry of its
rise and fall tables, which the check must report for that pin.
"""

import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()

unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
start = text.find(f'pin("{pin}")')
arc = re.compile(r"timing\(\)\s*\{[^{}]*timing_type\s*:\s*setup_rising;(?:[^{}]*\{[^{}]*\})+\s*\}")
found = arc.search(text, start) if unit and start >= 0 else None
if found is None or text.find("pin(", start + 1, found.start()) >= 0:
    sys.exit(f"timing_model_bad.py: no setup arc of {pin} in {source}")

step = shift if unit.group(1) == "ps" else shift / 1000
moved = re.sub(r'values\(([^)]*)\)',
               lambda values: "values(" + re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                                                 lambda number: f"{float(number.group()) + step:.4f}",
                                                 values.group(1)) + ")",
               found.group())
open(target, "w").write(text[:found.start()] + moved + text[found.end():])

"""Deliberate bad input for scripts/check_floorplan.py: never a floorplan to build on.

Copies a placed DEF with five faults that the check must report: the first clause SRAM turned MY,
one standard cell moved into the keep-out, the scan input of chain 0 cut off from its load, a die
one row taller than the frozen outline, the pin dec_valid six M4 tracks off its frozen place, still
on the west edge, the pin imp_ready half a track up, off its tracks and too close to imp_valid, and the pins
psel and penable swapped along the south edge.
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
right, top = int(die.group(3)), int(die.group(4))

text, turned = re.subn(r"(- \S+ fakeram_256x128 \+ \w+ \( \d+ \d+ \) )N ", r"\1FN ", text, count=1)
text, moved = re.subn(r"(- \S+ (?:NAND2|INV|BUF)\w+ .*?\+ PLACED \( )\d+ \d+( \) \w+ ;)",
                      rf"\g<1>{right - 5000} {top - 5000}\2", text, count=1)
text, cut = re.subn(r"^(    - scan_in\[0\] \( PIN scan_in\[0\] \)) \( \S+ \w+ \)", r"\1", text, count=1, flags=re.M)
text, grown = re.subn(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;",
                      lambda m: f"DIEAREA ( {m.group(1)} {m.group(2)} ) ( {m.group(3)} {int(m.group(4)) + 270} ) ;",
                      text, count=1, flags=re.M)
text, shifted = re.subn(r"(    - dec_valid \+ NET dec_valid .*?\+ (?:FIXED|PLACED) \( \d+ )(\d+)( \))",
                        lambda m: f"{m.group(1)}{int(m.group(2)) + 576}{m.group(3)}", text, count=1, flags=re.S)
text, nudged = re.subn(r"(    - imp_ready \+ NET imp_ready .*?\+ (?:FIXED|PLACED) \( \d+ )(\d+)( \))",
                       lambda m: f"{m.group(1)}{int(m.group(2)) + 24}{m.group(3)}", text, count=1, flags=re.S)
places = {name: re.search(rf"    - {name} \+ NET {name} .*?\+ (?:FIXED|PLACED) \( (\d+) ", text, re.S)
          for name in ("psel", "penable")}
swapped = 0
if all(places.values()):
    first, second = places["psel"], places["penable"]
    if first.start(1) > second.start(1):
        first, second = second, first
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
            + text[second.end(1):])
    swapped = 1
if not (turned and moved and cut and grown and shifted and nudged and swapped):
    sys.exit(f"floorplan_bad.py: could not plant every fault in {source} "
             f"({turned} {moved} {cut} {grown} {shifted} {nudged} {swapped})")
open(target, "w").write(text)

#!/usr/bin/env python3
"""Deliberate bad input for the scan checks' spare pattern: never a layout or netlist to build on.

Copies a placed DEF or a flat netlist and adds a tie cell and four flops beside its first SDFHx1, all off the
chains: spare_good_dff0, a scan flop named as a spare with every input on the tie cell, which the checks must
pass; eco_loose_reg, a plain flop on the clock of that SDFHx1 whose data comes from its own output, as a
register that a change added and left off the chains; spare_live_dff0, named as a spare but with clock and
data live; and loose_tied_dff0, tied as a spare is but not named as one.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from gate_netlist import Netlist  # noqa: E402

TIE = "TIELOx1_ASAP7_75t_R"
SCAN = "SDFHx1_ASAP7_75t_R"
PLAIN = "DFFHQNx1_ASAP7_75t_R"


def connections(clock):
    """Cell, master and pin nets of the planted cells; None stands for the clock of the first SDFHx1."""
    return [
        ("eco_tie", TIE, {"L": "eco_tie_net"}),
        ("spare_good_dff0", SCAN, {"CLK": "eco_tie_net", "D": "eco_tie_net", "SE": "eco_tie_net", "SI": "eco_tie_net"}),
        ("eco_loose_reg", PLAIN, {"CLK": clock, "D": "eco_loose_reg_qn", "QN": "eco_loose_reg_qn"}),
        ("spare_live_dff0", SCAN, {"CLK": clock, "D": "eco_loose_reg_qn", "SE": "eco_tie_net", "SI": "eco_tie_net"}),
        ("loose_tied_dff0", SCAN, {"CLK": "eco_tie_net", "D": "eco_tie_net", "SE": "eco_tie_net", "SI": "eco_tie_net"}),
    ]


def plant_def(text):
    flop = re.search(rf"^    - (\S+) {SCAN} \+ PLACED \( (\d+) (\d+) \) (\w+) ;\n", text, re.M)
    if flop is None:
        sys.exit(f"spare_bad.py: no placed {SCAN} in the DEF")
    name, x, y, orient = flop.groups()
    cells = connections(None)
    lines = "".join(f"    - {cell} {master} + PLACED ( {x} {y} ) {orient} ;\n" for cell, master, _ in cells)
    text = text[:flop.end()] + lines + text[flop.end():]
    text, counted = re.subn(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + len(cells)} ;",
                            text, count=1, flags=re.M)

    # the new cells' pins on the first flop's clock net, and two nets of their own
    nets = text.index("\nNETS ")
    clock_pin = f"( {name} CLK )"
    where = text.find(clock_pin, nets)
    if where < 0 or not counted:
        sys.exit(f"spare_bad.py: the clock of {name} or the component count is not in the DEF")
    live = "".join(f" ( {cell} {pin} )" for cell, _, pins in cells for pin, net in pins.items() if net is None)
    text = text[:where + len(clock_pin)] + live + text[where + len(clock_pin):]
    own = {}
    for cell, _, pins in cells:
        for pin, net in pins.items():
            if net is not None:
                own.setdefault(net, []).append(f"( {cell} {pin} )")
    header = re.compile(r"^NETS (\d+) ;\n", re.M)
    found = header.search(text, nets)
    added = "".join(f"    - {net} {' '.join(pins)} + USE SIGNAL ;\n" for net, pins in own.items())
    text = text[:found.start()] + f"NETS {int(found.group(1)) + len(own)} ;\n" + added + text[found.end():]
    return text


def plant_netlist(netlist):
    flop = next((instance for instance in netlist.instances.values() if instance.master == SCAN), None)
    if flop is None or "CLK" not in flop.pins:
        sys.exit(f"spare_bad.py: no {SCAN} with a clock in the netlist")
    clock = flop.pins["CLK"] + (" " if flop.pins["CLK"].startswith("\\") else "")
    cells = connections(clock)
    lines = ["  wire eco_tie_net;", "  wire eco_loose_reg_qn;"]
    for cell, master, pins in cells:
        lines.append(f"  {master} {cell} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});")
    end = netlist.text.rindex("endmodule")
    return netlist.text[:end] + "\n".join(lines) + "\n" + netlist.text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kind", choices=("def", "netlist"))
    parser.add_argument("source")
    parser.add_argument("copy")
    options = parser.parse_args()

    if options.kind == "def":
        text = plant_def(open(options.source).read())
    else:
        text = plant_netlist(Netlist(options.source))
    open(options.copy, "w").write(text)
    print(f"spare_bad.py: {options.copy} holds spare_good_dff0, eco_loose_reg, spare_live_dff0 and loose_tied_dff0")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""A deliberate bad ECO netlist for the ECO's equivalence proof: never a netlist to build on. The NAND2 gate
nearest the D input of a named register becomes a NOR2 of the same drive, so that register's next state differs."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from gate_netlist import Netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--register", required=True, help="start of the register's name")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    registers = sorted(name for name in netlist.instances if name.startswith(options.register))
    if not registers:
        raise SystemExit(f"eco_netlist_bad: no register starts with {options.register}")
    pending = [(netlist.instances[registers[0]].pins["D"], 0)]
    seen = set()
    while pending:
        net, depth = pending.pop(0)
        if net in seen or net not in netlist.drivers:
            continue
        seen.add(net)
        instance, _ = netlist.drivers[net]
        if re.match(r"^NAND2xp5_", instance.master):
            body = netlist.text[instance.start:instance.end].replace("NAND2xp5_", "NOR2xp67_", 1)
            text = netlist.text[:instance.start] + body + netlist.text[instance.end:]
            Path(options.out).write_text(text)
            print(f"{instance.name} ahead of {registers[0]} is a NOR2 now, {depth} gates before its D input")
            return
        if re.match(r"^(DFF|SDF|ICG|fakeram)", instance.master):
            continue
        pending.extend((input_net, depth + 1) for pin, input_net in instance.pins.items() if pin not in ("Y", "QN"))
    raise SystemExit(f"eco_netlist_bad: no NAND2xp5 ahead of {registers[0]}")


if __name__ == "__main__":
    main()

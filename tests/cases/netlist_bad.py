#!/usr/bin/env python3
"""Deliberate bad netlists for the gate-level simulations: never a netlist to build on.

chain: the scan input of the middle flop of one chain is moved to the net that feeds its predecessor's
scan input, so the chain skips one flop.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from gate_netlist import Netlist  # noqa: E402
from scan_chains import trace  # noqa: E402


def break_chain(netlist, chain):
    flops, _, fault = trace(netlist, chain)
    if fault:
        sys.exit(f"netlist_bad.py: chain {chain} cannot be traced: {fault}")
    middle = len(flops) // 2
    skipped, flop = flops[middle - 1], flops[middle]
    netlist.replace_pin(flop, "SI", skipped.pins["SI"])
    print(f"chain {chain}: {flop.name} takes its scan input from {skipped.pins['SI']}, "
          f"so {skipped.name} (flop {middle} of {len(flops)}) drops out")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("fault", choices=("chain",))
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=5)
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    break_chain(netlist, options.chain)
    open(options.copy, "w").write(netlist.text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Deliberate bad netlists for the gate-level simulations: never a netlist to build on.

chain: the scan input of the middle flop of one chain is moved to the net that feeds its predecessor's
scan input, so the chain skips one flop.
reset: the input of a flop's D driver that carries the synchronized reset is tied to its released value,
or, where the reset comes through the enable logic, D takes the flop's own output, so the flop is never reset.
"""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from gate_netlist import Netlist  # noqa: E402
from scan_chains import trace  # noqa: E402

CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.M)
OUTPUT = re.compile(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"')
SYNCHRONIZER = re.compile(r"^DFFASR")


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(CELL.finditer(text))
        ends = [match.start() for match in starts[1:]] + [len(text)]
        for match, end in zip(starts, ends):
            outputs = {}
            for pin, function in OUTPUT.findall(text[match.end():end]):
                if not re.search(r"\bIQN?\b", function):
                    outputs[pin] = function.replace("!", "~").replace("*", "&").replace("+", "|")
            if outputs:
                functions[match.group(1)] = outputs
    return functions


def evaluate(function, values):
    """The output for inputs of 0, 1 or None (unknown), or None when the unknown inputs decide it."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    if any(name not in values for name in names):
        return None
    unknown = [name for name in names if values[name] is None]
    results = set()
    for choice in itertools.product((0, 1), repeat=len(unknown)):
        known = {name: values[name] for name in names if values[name] is not None}
        known.update(zip(unknown, choice))
        results.add(eval(function, {"__builtins__": {}}, known) & 1)
        if len(results) > 1:
            return None
    return results.pop()


def constants(netlist, functions, seeds):
    """Every net whose value the seeds decide, found by three-valued propagation through combinational cells."""
    values = dict(seeds)
    pending = list(seeds)
    while pending:
        net = pending.pop()
        for instance, _ in netlist.loads.get(net, []):
            outputs = functions.get(instance.master)
            if not outputs:
                continue
            inputs = {pin: values.get(other) for pin, other in instance.pins.items() if pin not in outputs}
            for pin, function in outputs.items():
                target = instance.pins.get(pin)
                if target is None or target in values:
                    continue
                value = evaluate(function, inputs)
                if value is not None:
                    values[target] = value
                    pending.append(target)
    return values


def break_chain(netlist, chain):
    flops, _, fault = trace(netlist, chain)
    if fault:
        sys.exit(f"netlist_bad.py: chain {chain} cannot be traced: {fault}")
    middle = len(flops) // 2
    skipped, flop = flops[middle - 1], flops[middle]
    netlist.replace_pin(flop, "SI", skipped.pins["SI"])
    print(f"chain {chain}: {flop.name} takes its scan input from {skipped.pins['SI']}, "
          f"so {skipped.name} (flop {middle} of {len(flops)}) drops out")


def remove_reset(netlist, flop_name, libs):
    functions = read_functions(libs)
    flop = netlist.instances.get(flop_name)
    if flop is None:
        sys.exit(f"netlist_bad.py: no flop {flop_name}")
    driver = netlist.drivers.get(flop.pins["D"])
    if driver is None:
        sys.exit(f"netlist_bad.py: nothing drives D of {flop_name}")
    gate = driver[0]

    # a reset net has one value with both resets asserted and the other with both released
    states = []
    for asserted in (1, 0):
        seeds = {"rst_n": 1 - asserted, "presetn": 1 - asserted, "test_mode": 0, "scan_en": 0}
        for instance in netlist.instances.values():
            if SYNCHRONIZER.match(instance.master):
                seeds[instance.pins["QN"]] = asserted
            for pin, value in (("H", 1), ("L", 0)):
                if instance.master.startswith("TIE") and pin in instance.pins:
                    seeds[instance.pins[pin]] = value
        states.append(constants(netlist, functions, seeds))
    in_reset, released = states

    for pin, net in sorted(gate.pins.items()):
        if pin in functions.get(gate.master, {}):
            continue
        if net in in_reset and net in released and in_reset[net] != released[net]:
            netlist.replace_pin(gate, pin, f"1'b{released[net]}")
            print(f"{flop_name}: pin {pin} of {gate.name} ({gate.master}) on reset net {net} "
                  f"tied to {released[net]}, its released value")
            return
    # the reset can also reach the flop through its enable logic, out of reach of one gate: D then takes the
    # flop's own output, so the flop keeps what it held, unknown from the start
    output = flop.pins.get("QN") or flop.pins.get("Q")
    if output is None:
        sys.exit(f"netlist_bad.py: no input of {gate.name}, the D driver of {flop_name}, carries a reset")
    netlist.replace_pin(flop, "D", output)
    print(f"{flop_name}: no input of {gate.name} carries a reset, so D takes the flop's own output {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("fault", choices=("chain", "reset"))
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--flop", default="u_imp_out.out_valid$_DFFE_PP_")
    parser.add_argument("--lib", action="append", default=[])
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    if options.fault == "chain":
        break_chain(netlist, options.chain)
    else:
        remove_reset(netlist, options.flop, options.lib)
    open(options.copy, "w").write(netlist.text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist, through buffers and inverters, and give each chain's length
and inversion to the scan shift testbench."""

import argparse
import fnmatch
import re
import sys

from gate_netlist import Netlist

SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
SYNCHRONIZER = re.compile(r"\.stage[12]\$")
TIE = re.compile(r"^TIE(HI|LO)")
CONSTANT = re.compile(r"^1'b[01]$")


def next_links(netlist, net, chain):
    """Scan inputs and the chain's own scan_out reached from a net through buffers and inverters."""
    links, ends = [], []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]" or f"scan_out[{chain}]" in netlist.ports_of.get(net, []):
            ends.append(inversions)
        for instance, pin in netlist.loads.get(net, []):
            if pin == "SI" and SCAN_FLOP.match(instance.master):
                links.append((instance, inversions))
            elif instance.is_buffer() and pin == "A":
                pending.append((instance.pins.get("Y"), inversions + instance.is_inverter()))
    return links, ends


def untied_inputs(netlist, instance):
    """The input pins of a flop that no tie cell or constant drives."""
    untied = []
    for pin in ("CLK", "D", "SE", "SI") if SCAN_FLOP.match(instance.master) else ("CLK", "D"):
        net = instance.pins.get(pin)
        net = netlist.aliases.get(net, net)
        driver = netlist.drivers.get(net)
        if net is None or not (CONSTANT.match(net) or driver and TIE.match(driver[0].master)):
            untied.append(pin)
    return untied


def trace(netlist, chain):
    flops, inversions = [], 0
    net = f"scan_in[{chain}]"
    while True:
        links, ends = next_links(netlist, net, chain)
        if len(links) + len(ends) != 1:
            where = flops[-1].name if flops else f"scan_in[{chain}]"
            names = [instance.name for instance, _ in links] + [f"scan_out[{chain}]"] * len(ends)
            return flops, inversions, f"after {where} the chain reaches {len(names)} ends: {' '.join(names[:4])}"
        if ends:
            return flops, (inversions + ends[0]) % 2, None
        flop, passed = links[0]
        if flop in flops:
            return flops, inversions, f"{flop.name} is reached twice"
        flops.append(flop)
        inversions += passed + 1
        net = flop.pins.get("QN")
        if net is None:
            return flops, inversions, f"{flop.name} drives nothing from QN"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--spread", type=float, default=0.10, help="largest allowed (longest - shortest) / longest")
    parser.add_argument("--plusargs", help="file for the testbench's plusargs")
    parser.add_argument("--spare", help="name pattern of spare flops, which may stay off the chains while their "
                        "data, clock and scan inputs are tied")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    scan_flops = {name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance.master)}
    faults = []

    # spare flops match the pattern and have every input tied. A flop so named with a live input is refused off a chain
    spares, false_spares = set(), {}
    if options.spare:
        for name, instance in netlist.instances.items():
            if (SCAN_FLOP.match(instance.master) or PLAIN_FLOP.match(instance.master)) \
                    and fnmatch.fnmatchcase(name, options.spare):
                untied = untied_inputs(netlist, instance)
                if untied:
                    false_spares[name] = untied
                else:
                    spares.add(name)

    plain = [name for name, instance in netlist.instances.items()
             if PLAIN_FLOP.match(instance.master) and name not in spares]
    for name in plain:
        if name in false_spares:
            faults.append(f"{name} is named as a spare, but {', '.join(false_spares[name])} not tied")
        elif not SYNCHRONIZER.search(name):
            faults.append(f"{name} ({netlist.instances[name].master}) is neither a scan flop nor a synchronizer stage")

    lengths, plusargs, on_chain = [], [f"+chains={options.chains}"], set()
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}  first and last flop")
    for chain in range(options.chains):
        flops, inversions, fault = trace(netlist, chain)
        if fault:
            faults.append(f"chain {chain}: {fault}")
        names = [flop.name for flop in flops]
        on_chain.update(names)
        lengths.append(len(flops))
        plusargs += [f"+length{chain}={len(flops)}", f"+inverted{chain}={inversions}"]
        ends = f"{names[0]} ... {names[-1]}" if names else "none"
        print(f"{chain:>5} {len(flops):>6} {'yes' if inversions else 'no':>8}  {ends}")

    missing = scan_flops - on_chain - spares
    for name in sorted(missing & set(false_spares)):
        faults.append(f"{name} is named as a spare, but {', '.join(false_spares[name])} not tied")
    missing -= set(false_spares)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
    if max(lengths) and (max(lengths) - min(lengths)) / max(lengths) > options.spread:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {options.spread:.0%}")
    print(f"scan flops {len(scan_flops)}, on chains {sum(lengths)}, lengths {min(lengths)} to {max(lengths)}, "
          f"synchronizer stages off the chains {len(plain)}, spare flops off the chains {len(spares - on_chain)}")

    for fault in faults:
        print(f"scan_chains: {fault}")
    if faults:
        sys.exit(1)
    if options.plusargs:
        open(options.plusargs, "w").write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()

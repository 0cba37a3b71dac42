#!/usr/bin/env python3
"""Power by unit from the sign-off power check's instance table and the final netlist.

Flops, the share of them behind a clock gate, and mW for each unit; the clock network (tree buffers and gates),
the macros and the other cells apart. Prints a reStructuredText table.
"""
import argparse
import collections
import re
import sys

UNITS = [
    ("walkers", r"g_bank\[\d\]\.u_walker\."),
    ("watch banks", r"g_bank\[\d\]\.u_watch_bank\."),
    ("clause banks", r"g_bank\[\d\]\.u_clause_bank\."),
    ("trail", r"u_trail\."),
    ("implication output", r"u_imp_out\."),
    ("registers", r"u_regs\."),
    ("assignment table", r"u_table\."),
    ("load port", r"u_load\."),
]
FLOP = re.compile(r"(SDF|DFF|DHL|DLL)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)?\s*\)")


def read_netlist(path):
    """Cells by instance name, each with its master and its pin to net map."""
    cells = {}
    text = open(path).read()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.lstrip("\\") for pin, net in PIN.findall(body) if net}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the final netlist that the run judged")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"no cells read from {args.netlist}")

    # the driver of every net, to follow a flop's clock back through buffers to a gate or the root
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name

    def gated(net):
        seen = 0
        while net in driver and seen < 64:
            name = driver[net]
            master, pins = cells[name]
            if master.startswith("ICG"):
                return True
            if not re.match(r"(BUF|HB|INV|CKINV)", master):
                return False
            net = pins.get("A")
            seen += 1
        return False

    # the clock network: every cell that drives a net on the way from a clock port to a flop or macro clock pin
    clock_cells = set()
    for name, (master, pins) in cells.items():
        net = pins.get("CLK") if FLOP.match(master) else pins.get("clk") if "fakeram" in master else None
        seen = 0
        while net in driver and seen < 64:
            source = driver[net]
            source_master, source_pins = cells[source]
            if source in clock_cells or not re.match(r"(BUF|HB|INV|CKINV|ICG)", source_master):
                break
            clock_cells.add(source)
            net = source_pins.get("CLK") if source_master.startswith("ICG") else source_pins.get("A")
            seen += 1

    flops = collections.Counter()
    behind_gate = collections.Counter()
    power = collections.defaultdict(float)
    clock = collections.Counter()
    clock_power = collections.defaultdict(float)
    total = 0.0
    unread = 0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"unexpected header in {args.instances}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            name, master, watts = fields[0], fields[1], float(fields[-1])
            total += watts
            if name in clock_cells:
                kind = "clock gates" if master.startswith("ICG") else "clock buffers"
                clock[kind] += 1
                clock_power[kind] += watts
                continue
            if "fakeram" in master:
                clock["macros"] += 1
                clock_power["macros"] += watts
                continue
            unit = unit_of(name)
            power[unit] += watts
            if FLOP.match(master):
                flops[unit] += 1
                entry = cells.get(name)
                if entry is None:
                    unread += 1
                elif gated(entry[1].get("CLK")):
                    behind_gate[unit] += 1
    if unread:
        sys.exit(f"{unread} flops of {args.instances} are not in {args.netlist}")

    rows = [("Part", "Flops", "Gated", "mW")]
    for unit, _ in UNITS + [("other logic", None)]:
        share = f"{100.0 * behind_gate[unit] / flops[unit]:.0f}%" if flops[unit] else "-"
        rows.append((unit, f"{flops[unit]:,}", share, f"{1e3 * power[unit]:.2f}"))
    for kind in ("clock buffers", "clock gates", "macros"):
        rows.append((f"{kind} ({clock[kind]})", "", "", f"{1e3 * clock_power[kind]:.2f}"))
    rows.append(("total", f"{sum(flops.values()):,}", f"{100.0 * sum(behind_gate.values()) / max(1, sum(flops.values())):.0f}%",
                 f"{1e3 * total:.2f}"))
    widths = [max(len(row[i]) for row in rows) for i in range(4)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()

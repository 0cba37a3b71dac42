#!/usr/bin/env python3
"""Print the integration notes' clock and boundary tables from the hand-off views of one layout.

Reads, from a flow folder: views/bcp_engine_CORNER.lib (the clock tree paths of clk and pclk at a clock slew of 0),
views/bcp_engine_GRADE.func.CORNER.written.sdc against views/bcp_engine_GRADE.func.CORNER.sdc (the reference register's early and late
arrival, which the views add to each input budget), and model_check/block_CORNER.txt (the routed block's worst
setup and hold slack of each port, as the timing model check writes it). The output is two reStructuredText
tables. Exit 2 on a file or line that cannot be read, or on an interface or clock with nothing in it.
"""

import argparse
import math
import re
import sys

CORNERS = ("slow", "typical", "fast")
CHECK_CORNERS = ("slow", "fast")
CLOCKS = ("clk", "pclk")
INTERFACES = (
    ("decision and implication", ("dec_valid", "dec_data", "dec_ready", "imp_ready", "imp_valid", "imp_data")),
    ("load port", ("ld_valid", "ld_addr", "ld_data", "ld_ready")),
    ("APB", ("psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr")),
)


def give_up(message):
    print(f"view_figures: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        give_up(str(error))


def clock_tree_paths(lib_path, clock):
    """The min and max clock tree path of a clock pin, rising, at the first slew of its table."""
    text = read(lib_path)
    start = text.find(f'pin("{clock}")')
    if start < 0:
        give_up(f"{lib_path}: no pin {clock}")
    end = text.find("pin(", start + 1)
    body = text[start:end if end > 0 else len(text)]
    paths = {}
    for kind in ("min", "max"):
        match = re.search(kind + r'_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^",]+)', body)
        if not match:
            give_up(f"{lib_path}: no {kind}_clock_tree_path for {clock}")
        template = re.search(r"lu_table_template\(" + match.group(1) + r'\)\s*\{[^}]*index_1\("([^",]+)', text)
        if not template or float(template.group(1)) != 0.0:
            give_up(f"{lib_path}: the table of {clock} does not start at a slew of 0")
        paths[kind] = float(match.group(2))
    return paths["min"], paths["max"]


DELAY = re.compile(r"set_input_delay (\S+) -clock \[get_clocks \{(\w+)\}\]( -(?:max|min))? -add_delay .*\[get_ports \{(\S+)\}\]$")
SIGNAL_PORTS = {port for _, ports in INTERFACES for port in ports}


def input_delays(path):
    """The input delays of the interfaces' signal ports; the resets and scan ports count from other registers."""
    delays = {}
    for line in read(path).splitlines():
        if line.startswith("set_input_delay"):
            match = DELAY.match(line)
            if not match:
                give_up(f"{path}: cannot read: {line}")
            value, clock, side, port = match.groups()
            if port.split("[")[0] not in SIGNAL_PORTS:
                continue
            if not side:
                give_up(f"{path}: one delay for both sides on {port}: {line}")
            delays[clock, side.strip(" -"), port] = float(value)
    return delays


def reference_arrivals(folder, grade, corner, clock):
    """Early and late arrival at the reference register: the plain input delay less the budget it came from."""
    budget = input_delays(f"{folder}/views/bcp_engine_{grade}.func.{corner}.written.sdc")
    plain = input_delays(f"{folder}/views/bcp_engine_{grade}.func.{corner}.sdc")
    arrivals = {"min": set(), "max": set()}
    for key, value in budget.items():
        if key[0] == clock and key in plain:
            arrivals[key[1]].add(round(plain[key] - value, 3))
    for side, values in arrivals.items():
        if len(values) != 1:
            give_up(f"{corner} {clock}: {len(values)} reference arrivals for -{side}: {sorted(values)}")
    return arrivals["min"].pop(), arrivals["max"].pop()


def worst_slacks(path):
    worst = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if len(words) != 4 or words[1] not in ("setup", "hold"):
            give_up(f"{path}: line {number}: expected port, check, slack and delay")
        port = words[0].split("[")[0]
        for name, ports in INTERFACES:
            if port in ports:
                slack = float(words[2])
                key = name, words[1]
                worst[key] = min(worst.get(key, math.inf), slack)
    for name, _ in INTERFACES:
        for check in ("setup", "hold"):
            if math.isinf(worst.get((name, check), math.inf)):
                give_up(f"{path}: no timed {check} check on the {name} interface")
    return worst


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def ps(value):
    return f"{value:+,.1f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="the flow folder of the layout, holding views/ and model_check/")
    parser.add_argument("--grade", default="950", help="the speed grade whose functional constraints are read")
    args = parser.parse_args()

    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            low, high = clock_tree_paths(f"{args.flow}/views/bcp_engine_{corner}.lib", clock)
            early, late = reference_arrivals(args.flow, args.grade, corner, clock)
            rows.append([clock, corner] + [f"{value:.1f} ps" for value in (low, high, early, late)])
    print(table(["Clock", "Corner", "Latency min", "Latency max", "Reference early", "Reference late"], rows))
    print()

    slacks = {corner: worst_slacks(f"{args.flow}/model_check/block_{corner}.txt") for corner in CHECK_CORNERS}
    rows = []
    for name, _ in INTERFACES:
        rows.append([name] + [ps(slacks[corner][name, check]) for corner in CHECK_CORNERS for check in ("setup", "hold")])
    print(table(["Interface", "Setup, slow", "Hold, slow", "Setup, fast", "Hold, fast"], rows))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Build the approved ASAP7 cell list and its dont-use complement from the installed kit."""

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

LIB_FILE = re.compile(r"asap7sc7p5t_(\w+?)_(LVT|RVT|SLVT|SRAM)_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?")
SUFFIX = {"LVT": "_L", "RVT": "_R", "SLVT": "_SL", "SRAM": "_SRAM"}
CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.M)
FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"')
SEQUENTIAL = re.compile(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|\bclock_gating_integrated_cell\s*:")

XP33 = "xp33 drive"
SLVT_SEQUENTIAL = "SLVT flop, latch or clock gate"
STACK = "three-high series stack"


class NotAndOr(Exception):
    pass


def read_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = list(CELL.finditer(text))
    ends = [match.start() for match in starts[1:]] + [len(text)]
    return {match.group(1): text[match.end():end] for match, end in zip(starts, ends)}


def truth_table(function):
    if not re.fullmatch(r"[\w\s!*+()]*", function):
        raise NotAndOr
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    rows = 1 << len(names)
    masks = {name: sum(1 << row for row in range(rows) if row >> bit & 1) for bit, name in enumerate(names)}
    python = function.replace("!", "~").replace("*", "&").replace("+", "|")
    try:
        table = eval(python, {"__builtins__": {}}, masks)
    except SyntaxError:
        sys.exit(f"cell_list: cannot read the function {function!r}")
    return names, table & ((1 << rows) - 1)


def prime_terms(function):
    # the kit builds every inverting cell, compound forms such as O2A1O1I included,
    # as one complex stage, and every non-inverting cell as that stage plus an
    # output inverter. The stage pulls down on the positive function m (f or !f),
    # whose prime implicants are its minimal true rows.
    names, table = truth_table(function)
    rows = 1 << len(names)
    bits = range(len(names))
    rising = all(table >> row & 1 <= table >> (row | 1 << bit) & 1 for row in range(rows) for bit in bits)
    falling = all(table >> row & 1 >= table >> (row | 1 << bit) & 1 for row in range(rows) for bit in bits)
    if rising == falling:
        raise NotAndOr
    onset = table if rising else ~table & ((1 << rows) - 1)
    terms = set()
    for row in range(rows):
        minimal = not any(onset >> (row & ~(1 << bit)) & 1 for bit in bits if row >> bit & 1)
        if onset >> row & 1 and minimal:
            terms.add(frozenset(names[bit] for bit in bits if row >> bit & 1))
    return terms, frozenset(names)


def groups(names, linked):
    found = []
    for name in names:
        joined = [group for group in found if any(linked(name, other) for other in group)]
        found = [group for group in found if group not in joined] + [frozenset({name}).union(*joined)]
    return found


def stacks(terms, names):
    # rebuild the stage as a read-once and-or tree from its prime implicants. In
    # the nmos network an and adds to the depth and an or takes the maximum, and
    # the pmos network is the dual. Majority and other functions that share an
    # input between branches have no such tree and are not and-or cells.
    if len(names) == 1:
        if terms != {names}:
            raise NotAndOr
        return 1, 1, set()

    def together(one, other):
        return any(one in term and other in term for term in terms)

    parallel = groups(names, together)
    if len(parallel) > 1:
        parts = [stacks({term for term in terms if term <= group}, group) for group in parallel]
        return max(p[0] for p in parts), sum(p[1] for p in parts), {"or"}.union(*(p[2] for p in parts))

    series = groups(names, lambda one, other: not together(one, other))
    projections = [{term & group for term in terms} for group in series]
    if len(series) == 1 or math.prod(len(p) for p in projections) != len(terms):
        raise NotAndOr
    parts = [stacks(projection, group) for projection, group in zip(projections, series)]
    return sum(p[0] for p in parts), max(p[1] for p in parts), {"and"}.union(*(p[2] for p in parts))


def stack_heights(body):
    for function in FUNCTION.findall(body):
        try:
            down, up, operators = stacks(*prime_terms(function))
        except NotAndOr:
            continue
        if operators == {"and", "or"}:
            return down, up
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    kit = Path(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM") if "FLOW_HOME" in os.environ else None
    parser.add_argument("--lib-dir", type=Path, default=kit, required=kit is None)
    args = parser.parse_args()

    # kit libraries by family, vt and corner
    libraries = {}
    for path in sorted(args.lib_dir.glob("asap7sc7p5t_*.lib*")):
        match = LIB_FILE.fullmatch(path.name)
        if match:
            family, vt, corner = match.group(1, 2, 3)
            libraries.setdefault((family, vt), {}).setdefault(corner, []).append(path)
    if not libraries:
        sys.exit(f"cell_list: no ASAP7 Liberty files in {args.lib_dir}")

    # cells from the slow corner, names checked against the others
    cells = {}
    errors = []
    for (family, vt), corners in sorted(libraries.items()):
        slow = {}
        for path in corners.get("SS", []):
            slow.update(read_cells(path))
        for corner in ("TT", "FF"):
            names = set()
            for path in corners.get(corner, []):
                names.update(read_cells(path))
            if names != set(slow):
                errors.append(f"{family} {vt}: {corner} differs from SS in {sorted(names ^ set(slow))}")
        for name, body in slow.items():
            if not name.endswith(SUFFIX[vt]):
                errors.append(f"{family} {vt}: {name} lacks the suffix {SUFFIX[vt]}")
            cells[name] = (vt, body)
    if errors:
        sys.exit("cell_list: " + "\n".join(errors))

    # removal rules
    removed = {}
    stacked = {}
    for name, (vt, body) in cells.items():
        rules = []
        if "xp33" in name:
            rules.append(XP33)
        if vt == "SLVT" and SEQUENTIAL.search(body):
            rules.append(SLVT_SEQUENTIAL)
        heights = stack_heights(body)
        if heights and max(heights) >= 3:
            rules.append(STACK)
            stacked[name.split("_ASAP7")[0]] = heights
        if rules:
            removed[name] = rules

    # summary
    lines = [
        f"generated by scripts/cell_list.py from {args.lib_dir}",
        f"kit cells {len(cells)}, approved {len(cells) - len(removed)}, removed {len(removed)}",
        "approved per vt: " + ", ".join(
            f"{vt} {sum(cells[name][0] == vt and name not in removed for name in cells)}" for vt in SUFFIX
        ),
        "removed by rule (a cell can fall under more than one):",
    ]
    for rule in (XP33, SLVT_SEQUENTIAL, STACK):
        lines.append(f"  {rule:32} {sum(rule in rules for rules in removed.values())}")
    lines.append("three-high cells, per vt (nmos and pmos stack height):")
    lines += [f"  {base:16} {down} {up}" for base, (down, up) in sorted(stacked.items())]
    summary = "\n".join(lines) + "\n"

    # outputs, dont_use.txt last so that make sees a complete set
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "cell_list.txt").write_text(summary)
    (args.out / "approved.txt").write_text("".join(f"{name}\n" for name in sorted(set(cells) - set(removed))))
    (args.out / "removed_rules.txt").write_text(
        "".join(f"{name}\t{'; '.join(rules)}\n" for name, rules in sorted(removed.items())))
    (args.out / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(removed)))
    print(summary, end="")


if __name__ == "__main__":
    main()

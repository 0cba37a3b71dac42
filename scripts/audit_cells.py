#!/usr/bin/env python3
"""Audit a gate-level netlist against the approved cell list and the SLVT share."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from cell_list import SLVT_SEQUENTIAL, STACK, XP33

SLVT_LIMIT_PCT = 35
KIT_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL|SRAM)")
PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL|SRAM)")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
# cells that the layout adds after synthesis, named by the router's steps or by the master
ADDED = {
    "clock tree": re.compile(r"clkbuf_\S+|clkload\S*|sram_clock_buffer_\d+"),
    "hold buffer": re.compile(r"hold\d+"),
}
TIE_CELL = re.compile(r"TIE(HI|LO)\w*_ASAP7_75t_(R|L|SL|SRAM)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
TOKEN = re.compile(
    r"""(?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`timescale[^\n]*|`default_nettype[^\n]*)
    | (?P<word>\\\S+|[A-Za-z_][\w$]*)
    | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<mark>[()\[\]{},;.:=\#~!&|^?+\-*/<>@%])
    | (?P<bad>.)""",
    re.S | re.X,
)


class Unreadable(Exception):
    pass


def give_up(message):
    # exit 2 keeps a check that could not run apart from one that failed
    print(f"audit_cells: {message}", file=sys.stderr)
    sys.exit(2)


def statements(text):
    line = 1
    statement = []
    for match in TOKEN.finditer(text):
        kind, value = match.lastgroup, match.group()
        if kind == "bad":
            raise Unreadable(f"line {line}: unexpected {value!r}")
        if kind not in ("space", "comment"):
            if not statement:
                start = line
            statement.append(value)
            if value in (";", "endmodule"):
                yield start, statement
                statement = []
        line += value.count("\n")
    if statement:
        raise Unreadable(f"line {start}: statement not closed")


def is_instance(words):
    return (
        len(words) > 4
        and NAME.fullmatch(words[0])
        and NAME.fullmatch(words[1])
        and words[2] == "("
        and words[-2:] == [")", ";"]
    )


def read_modules(text):
    modules = {}
    current = None
    for line, words in statements(text):
        if current is None:
            if words[0] != "module" or len(words) < 3 or words[1] in modules:
                raise Unreadable(f"line {line}: expected a new module, found {' '.join(words[:4])}")
            current = modules[words[1]] = []
        elif words == ["endmodule"]:
            current = None
        elif words[0] in DECLARATIONS:
            continue
        elif is_instance(words):
            current.append((words[0], words[1]))
        else:
            raise Unreadable(f"line {line}: cannot read {' '.join(words[:6])} ...")
    if current is not None:
        raise Unreadable("endmodule missing")
    return modules


def leaf_instances(modules, module, prefix=""):
    for cell, name in modules[module]:
        if cell in modules:
            yield from leaf_instances(modules, cell, f"{prefix}{name}/")
        else:
            yield cell, prefix + name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--approved", type=Path, default=Path("build/cells"), help="folder from cell_list.py")
    parser.add_argument("--report", type=Path, help="copy of the report")
    args = parser.parse_args()

    try:
        approved = set(args.approved.joinpath("approved.txt").read_text().split())
        removed = set(args.approved.joinpath("dont_use.txt").read_text().split())
        rules = dict(line.split("\t") for line in args.approved.joinpath("removed_rules.txt").read_text().splitlines())
        modules = read_modules(args.netlist.read_text())
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        give_up(f"{args.netlist}: {error}")

    used = {cell for cells in modules.values() for cell, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        give_up(f"{args.netlist}: expected one top module, found {tops}")

    try:
        leaves = list(leaf_instances(modules, tops[0]))
    except RecursionError:
        give_up(f"{args.netlist}: {tops[0]} contains itself")

    # physical-only cells (fill, tap, decap) carry no logic and come and go with
    # filler insertion, so they are counted out of the share, as are macros
    standard, physical, macros = [], 0, 0
    for cell, name in leaves:
        if cell in approved or cell in removed:
            standard.append((cell, name))
        elif PHYSICAL_ONLY.fullmatch(cell):
            physical += 1
        elif KIT_CELL.fullmatch(cell):
            give_up(f"{name}: {cell} is in neither list of {args.approved}")
        else:
            macros += 1
    if not standard:
        give_up(f"{args.netlist}: no standard-cell instances")

    offending = [(cell, name) for cell, name in standard if cell in removed]
    slvt = Counter(cell for cell, _ in standard if cell.endswith("_ASAP7_75t_SL"))
    slvt_count = sum(slvt.values())
    added = {kind: sum(bool(pattern.fullmatch(name.split("/")[-1])) for _, name in standard)
             for kind, pattern in ADDED.items()}
    added["tie"] = sum(bool(TIE_CELL.fullmatch(cell)) for cell, _ in standard)

    lines = [
        f"netlist {args.netlist}",
        f"instances {len(standard)} (physical-only {physical} and macros {macros} not counted)",
        "of which " + ", ".join(f"{kind} {count}" for kind, count in added.items()),
        "removed cells by rule (a cell can fall under more than one):",
    ]
    for rule in (XP33, STACK, SLVT_SEQUENTIAL):
        lines.append(f"  {rule:32} {sum(rule in rules.get(cell, '') for cell, _ in offending)}")
    lines.append(f"removed_cells {len(offending)}")
    lines.append(f"slvt_pct {100 * slvt_count / len(standard):.2f} (limit {SLVT_LIMIT_PCT})")
    lines += [f"removed cell: {name} ({cell})" for cell, name in offending]

    too_many = slvt_count * 100 > SLVT_LIMIT_PCT * len(standard)
    if too_many:
        lines += [f"slvt cell: {cell} x {count}" for cell, count in slvt.most_common()]
    passed = not offending and not too_many
    lines.append("audit " + ("PASS" if passed else "FAIL"))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(report)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

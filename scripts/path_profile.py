"""Group the endpoints of a path profile report by unit and register group.

The report is flow/path_profile.tcl's list of the core clock's endpoints whose setup slack lies under a share of
the period. A unit is the instance path without the bank index (g_bank[0].u_walker counts as walker 0 of the
unit u_walker); a register group is the register's name without its bit index.
"""

import argparse
import collections
import re
import sys

LINE = re.compile(r"^(\S+)/(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def split_endpoint(name):
    """(unit, register group) of an endpoint instance, or of a macro pin."""
    name = name.replace("\\", "")
    name = re.sub(r"\$_\w+$", "", name)
    parts = name.split(".")
    if len(parts) == 1:
        return "top", re.sub(r"\[\d+\]$", "", parts[0])
    unit = ".".join(re.sub(r"^g_bank\[\d+\]$", "g_bank[*]", part) for part in parts[:-1])
    register = re.sub(r"\[\d+\]$", "", parts[-1])
    return unit, register


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--period", type=float, required=True, help="the clock period in ps")
    parser.add_argument("--share", type=float, default=0.05)
    args = parser.parse_args()

    bound = args.period * args.share
    rows = []
    unparsed = 0
    with open(args.report) as handle:
        for line in handle:
            line = line.rstrip()
            if not line or line.startswith(("max_delay", "Endpoint", "---", "  ")) or "Required" in line:
                continue
            match = LINE.match(line)
            if not match:
                print(f"path_profile: unparsed line: {line}", file=sys.stderr)
                unparsed += 1
                continue
            inst, pin, cell, _, _, slack, _ = match.groups()
            rows.append((inst, pin, float(slack)))
    if unparsed:
        sys.exit(f"path_profile: {unparsed} lines of {args.report} were not read")

    failing = [row for row in rows if row[2] < 0]
    near = [row for row in rows if 0 <= row[2] < bound]
    print(f"endpoints: {len(failing)} with negative slack, {len(near)} within {bound:.1f} ps "
          f"({args.share:.0%} of {args.period} ps)")
    groups = collections.defaultdict(list)
    for inst, pin, slack in rows:
        if slack >= bound:
            continue
        groups[split_endpoint(inst)].append(slack)
    print(f"{'unit':36} {'register group':28} {'endpoints':>9} {'negative':>8} {'worst ps':>9}")
    for (unit, register), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        negative = sum(1 for slack in slacks if slack < 0)
        print(f"{unit:36} {register:28} {len(slacks):9d} {negative:8d} {min(slacks):9.1f}")


if __name__ == "__main__":
    main()

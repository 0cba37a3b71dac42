"""Mean clock arrival of gated and ungated leaves by unit, from flow/clock_arrivals.tcl's tables.

A leaf is a register or SRAM clock pin of clk. It is gated when a clock gate drives its branch. The unit is the
instance path of the leaf without the bank index, so the four walkers count as one unit. Each table holds one
corner; the late arrival is given, the one that a launching register's setup path sees.
"""

import argparse
import collections
import statistics
import sys

gate_of = {}


def unit_of(pin):
    inst = pin.rsplit("/", 1)[0].replace("\\", "")
    parts = inst.split(".")
    if len(parts) == 1:
        return "top"
    head = parts[0]
    if head.startswith("g_bank["):
        return "g_bank[*]." + parts[1] if len(parts) > 2 else head
    return head


def read(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "gate", "late_ps", "early_ps"]:
            sys.exit(f"clock_arrivals: {path} has no arrival table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"clock_arrivals: {path}:{number} is not a table row")
            rows.append((fields[0], fields[1] != "", float(fields[2]), float(fields[3])))
            gate_of[fields[0]] = fields[1]
    if not rows:
        sys.exit(f"clock_arrivals: {path} holds no leaf")
    return rows


def gate_spread(rows, limit):
    """Gates whose leaves' mean lies more than limit from the ungated leaves' mean: early and late counts, worst."""
    ungated = [late for _, is_gated, late, _ in rows if not is_gated]
    if not ungated:
        sys.exit("clock_arrivals: a table holds no ungated leaf")
    reference = statistics.fmean(ungated)
    gates = collections.defaultdict(list)
    for pin, is_gated, late, _ in rows:
        if is_gated:
            gates[gate_of[pin]].append(late)
    offsets = {gate: statistics.fmean(values) - reference for gate, values in gates.items()}
    early = sorted((offset, gate) for gate, offset in offsets.items() if offset < -limit)
    late = sorted((offset, gate) for gate, offset in offsets.items() if offset > limit)
    return reference, len(offsets), early, late


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "TABLE"), required=True)
    parser.add_argument("--limit", type=float, default=20.0, help="a gate's leaves more than this from the mean, ps")
    args = parser.parse_args()

    tables = {name: read(path) for name, path in args.corner}
    print(f"{'unit':28} {'corner':6} {'gated':>6} {'mean ps':>8} {'ungated':>8} {'mean ps':>8} {'gated - ungated':>16}")
    for name, rows in tables.items():
        groups = collections.defaultdict(lambda: ([], []))
        for pin, is_gated, late, _ in rows:
            groups[unit_of(pin)][0 if is_gated else 1].append(late)
            groups["all"][0 if is_gated else 1].append(late)
        for unit in sorted(groups, key=lambda unit: (unit == "all", unit)):
            gated, ungated = groups[unit]
            gated_mean = statistics.fmean(gated) if gated else None
            ungated_mean = statistics.fmean(ungated) if ungated else None
            difference = (f"{gated_mean - ungated_mean:16.1f}" if gated and ungated else f"{'':>16}")
            print(f"{unit:28} {name:6} {len(gated):6d} {gated_mean or 0:8.1f} {len(ungated):8d} "
                  f"{ungated_mean or 0:8.1f} {difference}")
    print()
    for name, rows in tables.items():
        reference, count, early, late = gate_spread(rows, args.limit)
        print(f"{name}: {count} gates against the ungated mean of {reference:.1f} ps, {len(early)} more than "
              f"{args.limit:.0f} ps early, {len(late)} more than {args.limit:.0f} ps late")
        for offset, gate in early[:5] + late[-5:]:
            print(f"  {offset:+7.1f} ps  {gate}")


if __name__ == "__main__":
    main()


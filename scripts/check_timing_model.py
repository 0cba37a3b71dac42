#!/usr/bin/env python3
"""Compare the port timing of the block's Liberty model with the routed block's own, one corner a pair of tables.

Each table line is: port, check (setup or hold), worst slack in ps (inf where no path is timed), and the delay
of that path inside the block in ps. A port passes where both are untimed, or both are timed and the slacks differ
by at most the larger of the floor and the share of the block's own delay. Exit 1 on any miss, 2 on a table that
cannot be read.
"""

import argparse
import math
import sys


def give_up(message):
    print(f"check_timing_model: {message}", file=sys.stderr)
    sys.exit(2)


def read_table(path):
    table = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 4 or words[1] not in ("setup", "hold"):
                    give_up(f"{path}: line {number}: expected port, check, slack and delay")
                table[words[0], words[1]] = (float(words[2]), float(words[3]))
    except (OSError, ValueError) as error:
        give_up(f"{path}: {error}")
    if not table:
        give_up(f"{path}: no ports")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "BLOCK", "MODEL"), required=True)
    parser.add_argument("--floor", type=float, default=10.0, help="ps")
    parser.add_argument("--share", type=float, default=5.0, help="percent of the delay inside the block")
    args = parser.parse_args()

    misses = 0
    for corner, block_path, model_path in args.corner:
        block = read_table(block_path)
        model = read_table(model_path)
        compared, worst = 0, (0.0, None)
        for key in sorted(set(block) | set(model)):
            port, check = key
            if key not in model:
                if math.isfinite(block[key][0]):
                    print(f"{corner}: {port} {check}: timed in the block, missing from the model")
                    misses += 1
                continue
            if key not in block:
                print(f"{corner}: {port} {check}: in the model, not a port of the block")
                misses += 1
                continue
            (block_slack, inside), (model_slack, _) = block[key], model[key]
            if not math.isfinite(block_slack) and not math.isfinite(model_slack):
                continue
            if math.isfinite(block_slack) != math.isfinite(model_slack):
                timed = "the block" if math.isfinite(block_slack) else "the model"
                print(f"{corner}: {port} {check}: timed only in {timed}")
                misses += 1
                continue
            compared += 1
            difference = model_slack - block_slack
            tolerance = max(args.floor, args.share / 100 * abs(inside))
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {check}")
            if abs(difference) > tolerance:
                print(f"{corner}: {port} {check}: model slack {model_slack:.1f} ps, block {block_slack:.1f} ps, "
                      f"off by {difference:+.1f} ps against {tolerance:.1f} ps allowed")
                misses += 1
        if compared == 0:
            give_up(f"{corner}: no timed port in common")
        print(f"{corner}: {compared} port checks compared, largest difference {worst[0]:+.2f} ps ({worst[1]})")

    print(f"timing model {'FAIL' if misses else 'PASS'}: {misses} misses, tolerance {args.floor:g} ps or "
          f"{args.share:g}% of the delay inside the block, whichever is larger")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

"""Write a speed grade's design description: design.json with the first clock's period and target changed.

The bench runs every case at the first clock's period, and the power workload must run at the constraints' period,
so a grade with a faster core clock needs its own description. Every other field stays as design.json has it.
"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: {args.design} has {len(clocks)} clocks on port {args.clock}, not one")
    if design["clocks"][0]["port"] != args.clock:
        raise SystemExit(f"grade_design: {args.clock} is not the first clock, whose period the bench runs at")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.out + ".new", args.out)


if __name__ == "__main__":
    main()

"""Hold the figures of a sign-off report to recorded values, to the digits that the record keeps."""

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("record", help="a figures file with the columns name, figure, value")
    parser.add_argument("--name", required=True, help="the configuration's name in the record")
    parser.add_argument("--figure", action="append", default=[], help="a figure that the record holds")
    parser.add_argument("--expect", action="append", default=[], help="FIGURE=VALUE not in the record")
    args = parser.parse_args()

    with open(args.report) as handle:
        measured = json.load(handle)["figures"]
    with open(args.record, newline="") as handle:
        recorded = {row["figure"]: row["value"] for row in csv.DictReader(handle) if row["name"] == args.name}

    expected = {}
    for figure in args.figure:
        if figure not in recorded:
            sys.exit(f"compare_figures: {args.record} holds no {figure} for {args.name}")
        expected[figure] = recorded[figure]
    for item in args.expect:
        figure, value = item.split("=", 1)
        expected[figure] = value

    faults = 0
    for figure, value in expected.items():
        if figure not in measured:
            print(f"{figure}: missing from {args.report}")
            faults += 1
            continue
        # the record keeps six significant digits
        shown = f"{measured[figure]:.6g}"
        same = float(shown) == float(value)
        print(f"{figure:20} {shown:>12} {value:>12}  {'same' if same else 'DIFFERS'}")
        faults += not same
    print(f"compare_figures: {len(expected) - faults} of {len(expected)} figures equal the record")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

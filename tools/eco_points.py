"""List the points of the equivalence checker's report on two syntheses that differ or stay open, one a line."""

import json
import sys


def main():
    report = json.load(open(sys.argv[1]))
    verdict = report.get("verdict")
    lines = []
    if verdict == "EQUIVALENT":
        pass
    elif verdict in ("NOT-EQUIVALENT", "INCONCLUSIVE") and any(reason.get("code") == "points-left"
                                                                 for reason in report.get("reasons", [])):
        for reason in report["reasons"]:
            if reason.get("code") != "points-left":
                continue
            if reason.get("objects_count") != len(reason.get("objects", [])):
                raise SystemExit(f"eco_points: the report lists {len(reason['objects'])} of "
                                 f"{reason['objects_count']} points")
            for entry in reason["objects"]:
                state, point = entry.split(" ", 1)
                lines.append(f"{'changed' if state == 'differs' else 'open'}\t{point}")
    else:
        raise SystemExit(f"eco_points: the comparison ended {verdict}: {report.get('why')}")
    with open(sys.argv[2], "w") as handle:
        for line in lines:
            print(line, file=handle)
    print(f"points that differ or stay open: {len(lines)}")


if __name__ == "__main__":
    main()

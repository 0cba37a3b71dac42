#!/usr/bin/env python3
"""Print cells and flops by unit from the cell usage of a synthesis log."""

import argparse
import re
import sys


def read_modules(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"=== (\S+) ===", line)
        if line.startswith("=== design hierarchy"):
            break
        if header:
            name = header.group(1)
            modules[name] = {"cells": 0, "flops": 0, "area": 0.0, "instances": {}}
            below = False
            continue
        if name is None:
            continue
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            modules[name]["cells"] = int(fields[0])
        elif len(fields) == 3 and re.match(r"(DFF|SDF)", fields[2]):
            modules[name]["flops"] += int(fields[0])
        elif len(fields) == 3 and fields[1] == "-" and fields[2] == "submodules":
            below = True
        elif below and len(fields) == 3 and fields[1] == "-":
            modules[name]["instances"][fields[2]] = int(fields[0])
        elif "Chip area for module" in line:
            modules[name]["area"] = float(fields[-1])
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--top", default="bcp_engine")
    args = parser.parse_args()
    modules = read_modules(args.log)
    if args.top not in modules:
        sys.exit("%s: no cell usage of %s" % (args.log, args.top))

    # variants of one module (name__hash) are summed under the module's name
    rows = {}
    for variant, count in modules[args.top]["instances"].items():
        unit = variant.split("__")[0]
        row = rows.setdefault(unit, {"count": 0, "cells": 0, "flops": 0, "area": 0.0})
        row["count"] += count
        for key in ("cells", "flops", "area"):
            row[key] += count * modules[variant][key]
    top = modules[args.top]
    rows["(top level)"] = {"count": 1, "cells": top["cells"], "flops": top["flops"], "area": top["area"]}

    print("%-18s %5s %9s %9s %11s %9s" % ("unit", "count", "cells", "flops", "area um2", "cells/1"))
    total = {"cells": 0, "flops": 0, "area": 0.0}
    for unit, row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        print("%-18s %5d %9d %9d %11.1f %9d" % (unit, row["count"], row["cells"], row["flops"], row["area"],
                                                 row["cells"] // row["count"]))
        for key in total:
            total[key] += row[key]
    print("%-18s %5s %9d %9d %11.1f" % ("total", "", total["cells"], total["flops"], total["area"]))


if __name__ == "__main__":
    main()

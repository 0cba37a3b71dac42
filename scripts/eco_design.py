"""Point a patched copy's design description at the copy's own RTL and bench files."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # rtl and bench files live in the copy; data, documents, models and kit files stay where they are
    def moved(path):
        if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb"):
            return os.path.join(args.copy, path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    for path in design["files"] + bench["files"]:
        if not path.startswith("$") and not os.path.exists(path):
            raise SystemExit(f"eco_design: {path} is missing from the copy")

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold the block's LEF abstract to the floorplan, the final DEF and the final GDS.

The outline and every pin must match the DEF, and signal pins must sit on their planned edge and layer. M1 to
M7 must be obstructed over the outline less the north-east keep-out and open over the keep-out, where the GDS
must hold no shape below M8, and an overlap shape must give the same outline. The supply pins must carry
exactly the GDS's M8 shapes, each on the net of the M9 pin that its V8 cuts reach, and their M9 shapes must
match the DEF. Nothing above M7 is obstructed. Every violation is printed, and the exit status is 1 if there
was any, 2 if a file could not be read.
"""

import argparse
import re
import sys
from pathlib import Path

WEST_PORTS = ("dec_", "imp_")
WEST_LAYER = "M4"
SOUTH_LAYER = "M5"
SUPPLY_LAYER = "M9"
SUPPLY_GRID_LAYER = "M8"
OBSTRUCTED = [f"M{n}" for n in range(1, 8)]
FREE = ("M8", "M9", "V7", "V8")

# kit gds layers: M1 to M8, V0 to V8
GDS_METAL = {f"M{n}": (number, 0) for n, number in zip(range(1, 9), (19, 20, 30, 40, 50, 60, 70, 80))}
GDS_CUT = {f"V{n}": (number, 0) for n, number in zip(range(0, 9), (18, 21, 25, 35, 45, 55, 65, 75, 85))}


def give_up(message):
    print(f"check_abstract: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^\s*MACRO\s+{macro}\b(.*?)^\s*END\s+{macro}\b", text, re.M | re.S)
    if not body:
        give_up(f"{path}: no macro {macro}")
    body = body.group(1)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    origin = re.search(r"\bORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
    if not size:
        give_up(f"{path}: {macro} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", match.group(2))
        pins[match.group(1).replace("\\", "")] = (use.group(1) if use else "SIGNAL", shapes(match.group(2)))
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    return {
        "size": tuple(float(value) for value in size.groups()),
        "origin": tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": shapes(obstruction.group(1)) if obstruction else [],
    }


def shapes(text):
    found = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if "LAYER" in words[:-1]:
            layer = words[words.index("LAYER") + 1]
        elif len(words) == 5 and words[0] == "RECT":
            found.append((layer, tuple(float(value) for value in words[1:])))
        elif len(words) >= 7 and words[0] == "POLYGON" and len(words) % 2 == 1:
            found.append((layer, ("POLYGON", *(float(value) for value in words[1:]))))
        elif words and words[0] in ("RECT", "POLYGON"):
            give_up(f"cannot read the shape '{' '.join(words)}'")
    return found


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        give_up(f"{path}: no units, die area or pins")
    scale = int(units.group(1))
    pins = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place is None or place.group(3) != "N":
            give_up(f"{path}: pin {name} is unplaced or turned, which this check does not read")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, *corners in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x1, y1, x2, y2 = (int(value) for value in corners)
            pins.setdefault(name, set()).add((layer, (x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return (width, height), pins


def uncovered(rects, width, height):
    # area of the outline left open by a set of rectangles, on the grid of their own edges
    xs = sorted({0.0, width, *[value for rect in rects for value in (rect[0], rect[2])]})
    ys = sorted({0.0, height, *[value for rect in rects for value in (rect[1], rect[3])]})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        if x1 < 0 or x2 > width:
            continue
        for y1, y2 in zip(ys, ys[1:]):
            if y1 < 0 or y2 > height:
                continue
            middle = ((x1 + x2) / 2, (y1 + y2) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in rects):
                area += (x2 - x1) * (y2 - y1)
    return area


def read_gds(path, keepout_um, width, height):
    # the layout's M8 and V8, and the area of each layer below M8 inside the keep-out
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        give_up(f"{path}: {len(tops)} top cells")
    top = tops[0]
    keepout = kdb.DBox(width - keepout_um, height - keepout_um, width, height).to_itype(layout.dbu)

    def region(layer, box=None):
        index = layout.find_layer(*layer)
        if index is None:
            return kdb.Region()
        shapes = top.begin_shapes_rec(index) if box is None else top.begin_shapes_rec_overlapping(index, box)
        return kdb.Region(shapes)

    below = {name: (region(layer, keepout) & kdb.Region(keepout)).area() * layout.dbu ** 2
             for name, layer in {**GDS_METAL, **GDS_CUT}.items() if name not in ("M8", "V8")}
    # merged copies, since a region read through the layout is empty once the layout is gone
    return layout.dbu, region(GDS_METAL["M8"]).merged(), region(GDS_CUT["V8"]).merged(), below


def to_region(rects, dbu):
    import klayout.db as kdb

    found = kdb.Region()
    for rect in rects:
        found.insert(kdb.DBox(*rect).to_itype(dbu))
    return found.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF of the block")
    parser.add_argument("--macro", default="bcp_engine")
    parser.add_argument("--gds", required=True, help="the final GDS of the block")
    parser.add_argument("--keepout", type=float, required=True, help="side of the north-east keep-out in um")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef, args.macro)
        outline, def_pins = read_def(args.def_file)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        give_up(str(error))

    violations = []

    def fail(text):
        violations.append(text)
        print("FAIL", text)

    tolerance = 0.001
    width, height = lef["size"]
    if abs(width - outline[0]) > tolerance or abs(height - outline[1]) > tolerance:
        fail(f"size {width} x {height} um differs from the die {outline[0]} x {outline[1]} um")
    if lef["origin"] != (0.0, 0.0):
        fail(f"origin {lef['origin']}, not 0 0")

    # obstructions: M1 to M7 closed over the outline less the keep-out and open over the keep-out
    keepout = (width - args.keepout, height - args.keepout)
    for layer in OBSTRUCTED:
        rects = [rect for name, rect in lef["obstructions"] if name == layer]
        corner_rects = [(max(r[0], keepout[0]) - keepout[0], max(r[1], keepout[1]) - keepout[1],
                         r[2] - keepout[0], r[3] - keepout[1]) for r in rects if r[2] > keepout[0] and r[3] > keepout[1]]
        corner_open = uncovered(corner_rects, args.keepout, args.keepout)
        open_area = uncovered(rects, width, height) - corner_open
        if open_area > tolerance:
            fail(f"{layer} is open over {open_area:.2f} um2 of the outline outside the keep-out")
        closed = args.keepout ** 2 - corner_open
        if closed > tolerance:
            fail(f"{layer} obstructs {closed:.2f} um2 of the keep-out")
    for layer, _ in lef["obstructions"]:
        if layer in FREE:
            fail(f"obstruction on {layer}, which the chip router must keep")
            break

    # overlap shape: the outline less the keep-out
    expected_corners = {(0.0, 0.0), (width, 0.0), (width, keepout[1]), keepout, (keepout[0], height), (0.0, height)}
    overlaps = [shape for name, shape in lef["obstructions"] if name == "OVERLAP"]
    corners = [{(round(x, 3), round(y, 3)) for x, y in zip(shape[1::2], shape[2::2])}
               for shape in overlaps if shape[0] == "POLYGON" and len(shape) == 13]
    if len(overlaps) != 1 or corners != [{(round(x, 3), round(y, 3)) for x, y in expected_corners}]:
        fail("no single overlap shape of the outline less the keep-out")

    # the gds: nothing below M8 in the keep-out, and M8 shown whole on the supply pins
    dbu, gds_m8, gds_v8, below = read_gds(args.gds, args.keepout, width, height)
    for layer, area in below.items():
        if area > 0:
            fail(f"the GDS has {area:.4f} um2 of {layer} in the keep-out")
    supply = {name: rects for name, (use, rects) in lef["pins"].items() if use in ("POWER", "GROUND")}
    pin_m8 = {name: to_region([rect for layer, rect in rects if layer == SUPPLY_GRID_LAYER], dbu)
              for name, rects in supply.items()}
    pin_m9 = {name: to_region([rect for layer, rect in rects if layer == SUPPLY_LAYER], dbu)
              for name, rects in supply.items()}
    shown = to_region([rect for rects in supply.values() for layer, rect in rects if layer == SUPPLY_GRID_LAYER], dbu)
    missing = (gds_m8 - shown).area() * dbu ** 2
    extra = (shown - gds_m8).area() * dbu ** 2
    if gds_m8.is_empty():
        fail("the GDS has no M8 shape, so the grid was not read")
    if missing > tolerance:
        fail(f"M8 shapes of the GDS over {missing:.2f} um2 are missing from the supply pins")
    if extra > tolerance:
        fail(f"the supply pins have {extra:.2f} um2 of M8 that the GDS does not hold")
    for name in supply:
        others = [other for other in supply if other != name]
        for other in others:
            touching = (pin_m8[name] & pin_m8[other]).area() * dbu ** 2
            if touching > 0:
                fail(f"M8 of {name} and {other} overlap over {touching:.4f} um2")
        stray = ((gds_v8 & pin_m8[name]) - pin_m9[name]).area() * dbu ** 2
        if stray > 0:
            fail(f"V8 cuts on the M8 of {name} reach no M9 shape of {name} ({stray:.4f} um2)")

    # pins against the DEF, on their edge and layer
    if set(lef["pins"]) != set(def_pins):
        for name in sorted(set(def_pins) - set(lef["pins"])):
            fail(f"pin {name} of the DEF is missing")
        for name in sorted(set(lef["pins"]) - set(def_pins)):
            fail(f"pin {name} is not in the DEF")
    for name, (use, rects) in sorted(lef["pins"].items()):
        if not rects:
            fail(f"pin {name} has no shape")
        if name in def_pins:
            placed = {(layer, *(round(value, 3) for value in rect)) for layer, rect in rects
                      if not (use in ("POWER", "GROUND") and layer == SUPPLY_GRID_LAYER)}
            expected = {(layer, *(round(value, 3) for value in rect)) for layer, *rect in def_pins[name]}
            if placed != expected:
                fail(f"pin {name} differs from the DEF")
        for layer, (x1, y1, x2, y2) in rects:
            if use in ("POWER", "GROUND"):
                if layer not in (SUPPLY_LAYER, SUPPLY_GRID_LAYER):
                    fail(f"supply pin {name} on {layer}, not {SUPPLY_GRID_LAYER} or {SUPPLY_LAYER}")
            elif name.startswith(WEST_PORTS):
                if layer != WEST_LAYER or abs(x1) > tolerance:
                    fail(f"pin {name} on {layer} at x {x1}, not on the west edge on {WEST_LAYER}")
            elif layer != SOUTH_LAYER or abs(y1) > tolerance:
                fail(f"pin {name} on {layer} at y {y1}, not on the south edge on {SOUTH_LAYER}")
    supplies = {use for use, _ in lef["pins"].values()} & {"POWER", "GROUND"}
    if supplies != {"POWER", "GROUND"}:
        fail("the abstract lacks a power or a ground pin")

    signals = sum(use not in ("POWER", "GROUND") for use, _ in lef["pins"].values())
    print(f"abstract {width} x {height} um, {signals} signal pins, {len(lef['pins']) - signals} supply pins "
          f"with {shown.area() * dbu ** 2:.1f} um2 of M8, obstructed {', '.join(sorted({layer for layer, _ in lef['obstructions']}))}")
    print("abstract " + ("FAIL" if violations else "PASS"))
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Read the hand-off LEF and GDS back in KLayout and hold them to the pin table and the outline."""

import argparse
import csv
import sys

import klayout.db as db

CHECK = "layout views"
TOP = "ipred"
ROUTED = [f"M{index}" for index in range(1, 8)]
# Pin positions agree to the database grid of either file.
TOLERANCE = 0.002


def read_table(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(rows, delimiter="\t"))


def read_die(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words and words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if word.lstrip("-").replace(".", "").isdigit()]
                return db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words and words[0] in ("ROW", "COMPONENTS"):
                break
    raise ValueError(f"{path}: no DIEAREA ahead of the rows")


def shapes(layout, cell, name):
    index = layout.find_layer(db.LayerInfo(name))
    if index is None:
        return []
    return list(cell.shapes(index).each())


def check_lef(path, pins, die, problems):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(TOP)
    if cell is None:
        problems.append(f"{path}: no macro {TOP}")
        return "no macro"
    outline = [shape.dbox for shape in shapes(layout, cell, "OUTLINE")]
    if outline != [die]:
        problems.append(f"{path}: outline {outline} is not the die {die}")

    # Signal pins on their layer, where the table puts them
    signals = [pin for pin in pins if pin["edge"] != "area"]
    labels = {}
    for layer in sorted({pin["layer"] for pin in pins}):
        for shape in shapes(layout, cell, f"{layer}.LABEL"):
            position = shape.text_dpos
            labels.setdefault(shape.text_string, []).append((layer, db.DPoint(position.x, position.y)))
    for pin in signals:
        found = labels.get(pin["pin"], [])
        want = db.DPoint(float(pin["x_um"]), float(pin["y_um"]))
        if not any(layer == pin["layer"] and position.distance(want) <= TOLERANCE for layer, position in found):
            problems.append(f"{path}: pin {pin['pin']} is not on {pin['layer']} at {want}")
    names = {pin["pin"] for pin in pins}
    for name in sorted(set(labels) - names):
        problems.append(f"{path}: pin {name} is not in the pin table")

    # Supply pins are the M9 straps
    straps = [pin for pin in pins if pin["edge"] == "area"]
    supply_shapes = sum(len(shapes(layout, cell, f"{layer}.PIN")) for layer in {pin["layer"] for pin in straps})
    if supply_shapes != len(straps):
        problems.append(f"{path}: {supply_shapes} supply pin shapes, the table has {len(straps)} straps")

    # Obstructions: the whole outline on the routed layers, the straps on M8
    area = die.width() * die.height()
    for layer in ROUTED:
        region = db.Region([shape.polygon for shape in shapes(layout, cell, f"{layer}.OBS")])
        covered = region.merged().area() * layout.dbu ** 2
        if abs(covered - area) > 1e-3 * area:
            problems.append(f"{path}: {layer} obstructions cover {covered:.1f} of {area:.1f} um2")
    m8 = len(shapes(layout, cell, "M8.OBS"))
    if m8 == 0:
        problems.append(f"{path}: no obstruction over the M8 straps")
    return f"{len(signals)} signal pins, {len(straps)} supply straps, {m8} obstructions on M8"


def check_gds(path, die, problems):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        problems.append(f"{path}: top cells {tops}, expected only {TOP}")
        return "wrong top cell"
    box = layout.top_cell().dbbox()
    bound = die.enlarged(TOLERANCE, TOLERANCE)
    if not bound.contains(box.p1) or not bound.contains(box.p2):
        problems.append(f"{path}: the layout {box} reaches outside the die {die}")
    return f"top cell {TOP} of {layout.cells()} cells, extent {box}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    pins = read_table(args.pins)
    if not pins:
        print(f"{CHECK}: FAIL (no pin in {args.pins})")
        return 1
    die = read_die(args.def_path)
    problems = []
    print(f"LEF: {check_lef(args.lef, pins, die, problems)}")
    print(f"GDS: {check_gds(args.gds, die, problems)}")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"{CHECK}: FAIL ({len(problems)} problems)")
        return 1
    print(f"{CHECK}: PASS (LEF and GDS read in KLayout)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{CHECK}: FAIL (cannot run: {error})")
        sys.exit(1)

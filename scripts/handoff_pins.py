#!/usr/bin/env python3
"""Pin table of a placed ipred DEF, in the order of the outline."""

import argparse
import re
import sys

import layout_data

# Edges in table order, each with its walking direction
EDGES = (("south", "x"), ("north", "x"), ("east", "y"), ("west", "y"))
HEADER = ("index", "pin", "direction", "edge", "layer", "x_um", "y_um")

# DEF orientation applied to a shape offset
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with layout_data.opened(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                current = {"name": layout_data.clean(words[1]), "shapes": [], "line": number}
                pins.append(current)
            if current is None:
                raise layout_data.CheckError(f"{path}:{number}: unparsed line in PINS")
            for key in ("DIRECTION", "USE"):
                if key in words:
                    current[key.lower()] = words[words.index(key) + 1]
            layer = re.search(r"\+ LAYER (\S+)(?: \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if layer:
                current["shapes"].append((layer.group(1), *(int(layer.group(index)) for index in range(2, 6))))
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                current.setdefault("places", []).append((int(place.group(1)), int(place.group(2)), place.group(3)))
        else:
            raise layout_data.CheckError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise layout_data.CheckError(f"{path}: no UNITS or DIEAREA")
    return units, tuple(value / units for value in die), pins


def shape_centres(pin, units):
    places = pin.get("places", [])
    if not pin["shapes"]:
        raise layout_data.CheckError(f"pin {pin['name']} has no shape")
    if not places:
        raise layout_data.CheckError(f"pin {pin['name']} is not placed")
    # One placement covers every shape of a port.
    x0, y0, orient = places[0]
    if orient not in ORIENT:
        raise layout_data.CheckError(f"pin {pin['name']} has orientation {orient}")
    centres = []
    for layer, left, bottom, right, top in pin["shapes"]:
        dx, dy = ORIENT[orient]((left + right) / 2, (bottom + top) / 2)
        centres.append((layer, (x0 + dx) / units, (y0 + dy) / units))
    return centres


def nearest_edge(die, x, y):
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_path)
    rows = {edge: [] for edge, _ in EDGES}
    supply = []
    for pin in pins:
        direction = pin.get("direction", "").lower()
        centres = shape_centres(pin, units)
        if pin.get("use") in ("POWER", "GROUND"):
            for layer, x, y in centres:
                supply.append((x, pin["name"], direction, "area", layer, x, y))
            continue
        if len(centres) != 1:
            raise layout_data.CheckError(f"signal pin {pin['name']} has {len(centres)} shapes")
        layer, x, y = centres[0]
        edge = nearest_edge(die, x, y)
        rows[edge].append((x if edge in ("south", "north") else y, pin["name"], direction, edge, layer, x, y))
    if not any(rows.values()):
        raise layout_data.CheckError(f"{args.def_path} has no signal pin")

    ordered = []
    for edge, _ in EDGES:
        ordered += sorted(rows[edge])
    ordered += sorted(supply)
    with open(args.out, "w") as handle:
        handle.write(f"# ipred pins of {args.def_path} (um): south edge west to east, north edge west to east, "
                     "then east and west edges south to north; supply straps last\n")
        handle.write("\t".join(HEADER) + "\n")
        for index, (_, name, direction, edge, layer, x, y) in enumerate(ordered, 1):
            handle.write(f"{index}\t{name}\t{direction}\t{edge}\t{layer}\t{x:.3f}\t{y:.3f}\n")
    counts = ", ".join(f"{len(rows[edge])} {edge}" for edge, _ in EDGES)
    print(f"pin table: {args.out}, {counts}, {len(supply)} supply straps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except layout_data.CheckError as error:
        print(f"pin table: FAIL (cannot write: {error})")
        sys.exit(1)

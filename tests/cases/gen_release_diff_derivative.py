#!/usr/bin/env python3
"""Write the release diff's derivative cases: a block LEF and pin table cut to a lower die, good and bad."""

import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).parent
RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")
SIZE = re.compile(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+)(\S+)(\s*;.*)$")

# One M5 pin pitch, for the bad cases
NUDGE = 216


class Lef:
    def __init__(self, path):
        self.lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
        self.units = None
        self.size_line = None
        self.shapes = []
        self.uses = {}
        section, layer = None, None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.units = int(float(words[2]))
            elif words[0] == "SIZE":
                self.size_line = index
                match = SIZE.match(line)
                self.width, self.height = (self.dbu(match.group(2)), self.dbu(match.group(4)))
            elif words[0] == "PIN":
                section, layer = words[1], None
            elif words[0] == "OBS":
                section, layer = "OBS", None
            elif words[0] == "USE" and section:
                self.uses[section] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                match = RECT.match(line)
                if not match:
                    sys.exit(f"{path}: unparsed shape {line.strip()!r}")
                box = [self.dbu(value) for value in match.group(2, 3, 4, 5)]
                self.shapes.append({"line": index, "owner": section, "layer": layer, "box": box})
        if self.units is None or self.size_line is None:
            sys.exit(f"{path}: no database units or no SIZE")

    def dbu(self, text):
        return round(float(text) * self.units)

    def um(self, value, like="0.000"):
        text = f"{value / self.units:.3f}"
        decimals = like.split(".")[1] if "." in like else ""
        return text if len(decimals) == 3 else text.rstrip("0").rstrip(".")

    def supply(self):
        return [shape for shape in self.shapes if self.uses.get(shape["owner"]) in ("POWER", "GROUND")]

    def write_shape(self, shape):
        match = RECT.match(self.lines[shape["line"]])
        values = [self.um(value, like) for value, like in zip(shape["box"], match.group(2, 3, 4, 5))]
        self.lines[shape["line"]] = match.group(1) + " ".join(values) + match.group(6)


def cut(lef, height):
    """Lower the die's top edge to height (database units), as the layout flow would lay out the same grid."""
    shift = height - lef.height
    supply = lef.supply()
    margin = min(shape["box"][1] for shape in supply)
    core_top, core_top_new = lef.height - margin, height - margin
    whole = [0, 0, lef.width, lef.height]

    # Strap obstructions keep their place while they start inside the core
    straps = [shape for shape in lef.shapes if shape["owner"] == "OBS" and shape["box"] != whole]
    kept = [shape for shape in straps if shape["box"][1] < core_top_new]
    dropped = {shape["line"] for shape in straps if shape not in kept}
    for shape in lef.shapes:
        if shape["owner"] == "OBS" and shape["box"] == whole:
            shape["box"] = [0, 0, lef.width, height]

    # A supply strap that reached a horizontal strap above the core reaches the highest kept one of that net,
    # told apart by its x extent. Any other ends as far below the core's top as before.
    for shape in supply:
        top = shape["box"][3]
        if top > core_top:
            spans = {tuple(strap["box"][0::2]) for strap in straps if strap["box"][3] == top}
            reached = [strap["box"][3] for strap in kept if tuple(strap["box"][0::2]) in spans]
            shape["box"][3] = max([core_top_new] + reached)
        else:
            shape["box"][3] = top + shift

    # North pins
    for shape in lef.shapes:
        if shape["owner"] != "OBS" and shape not in supply and shape["box"][3] == lef.height:
            shape["box"][1] += shift
            shape["box"][3] += shift

    for shape in lef.shapes:
        if shape["line"] not in dropped:
            lef.write_shape(shape)
    match = SIZE.match(lef.lines[lef.size_line])
    lef.lines[lef.size_line] = match.group(1) + match.group(2) + match.group(3) + lef.um(height, match.group(4)) \
        + match.group(5)
    lef.lines = [line for index, line in enumerate(lef.lines) if index not in dropped]
    lef.height = height
    return shift, len(dropped)


def read_pins(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    return lines[0].split("\t"), [line.split("\t") for line in lines[1:] if line]


def cut_pins(header, rows, lef, shift):
    edge, x_column, y_column = (header.index(name) for name in ("edge", "x_um", "y_um"))
    for row in rows:
        if row[edge] == "north":
            row[y_column] = lef.um(lef.dbu(row[y_column]) + shift)
        elif row[edge] == "area":
            strap = find_strap(lef, row[1], float(row[x_column]))
            row[y_column] = f"{(strap['box'][1] + strap['box'][3]) / 2 / lef.units:.3f}"


def find_strap(lef, name, x):
    for shape in lef.supply():
        if shape["owner"] == name and abs((shape["box"][0] + shape["box"][2]) / 2 / lef.units - x) < 0.0011:
            return shape
    sys.exit(f"no supply strap of {name} at x {x:.3f} in the LEF")


def write(lef_path, pins_path, lef, header, rows, source, note):
    comment = f"Generated by tests/cases/{Path(__file__).name} from {source}: {note}"
    Path(lef_path).write_text("\n".join([f"# {comment}"] + lef.lines) + "\n")
    lines = [f"# {comment}", "\t".join(header)] + ["\t".join(row) for row in rows]
    Path(pins_path).write_text("\n".join(lines) + "\n")
    print(f"{Path(lef_path).name}, {Path(pins_path).name}: {note}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default=str(HERE / "release_diff_previous" / "ipred.lef"))
    parser.add_argument("--pins", default=str(HERE / "release_diff_previous" / "ipred_pins.tsv"))
    parser.add_argument("--height", type=float, default=8.0, help="die height of the derivative (um)")
    parser.add_argument("--out", default=str(HERE), help="folder for the three cases")
    args = parser.parse_args()

    source = Path(args.lef).parent.name
    out = Path(args.out)
    (out / "release_diff_derivative").mkdir(parents=True, exist_ok=True)
    header, rows = read_pins(args.pins)
    edge, x_column = header.index("edge"), header.index("x_um")

    # Good pair
    lef = Lef(args.lef)
    old_height = lef.um(lef.height)
    shift, dropped = cut(lef, lef.dbu(str(args.height)))
    cut_pins(header, rows, lef, shift)
    write(out / "release_diff_derivative" / "ipred.lef", out / "release_diff_derivative" / "ipred_pins.tsv",
          lef, header, rows, source, f"die cut from {old_height} to {lef.um(lef.height)} um high, "
          f"{dropped} strap obstructions dropped")

    # A south pin one pitch east
    south = next(row for row in rows if row[edge] == "south")
    moved_rows = [list(row) for row in rows]
    moved_lef = Lef(args.lef)
    cut(moved_lef, lef.height)
    pin = next(shape for shape in moved_lef.shapes if shape["owner"] == south[1])
    pin["box"][0] += NUDGE
    pin["box"][2] += NUDGE
    moved_lef.write_shape(pin)
    row = next(row for row in moved_rows if row[1] == south[1])
    row[x_column] = lef.um(lef.dbu(row[x_column]) + NUDGE)
    write(out / "release_diff_derivative_moved_pin.lef", out / "release_diff_derivative_moved_pin.tsv", moved_lef,
          header, moved_rows, source, f"as release_diff_derivative with {south[1]} {lef.um(NUDGE)} um east")

    # The first power strap one pitch east
    strap_rows = [list(row) for row in rows]
    strap_lef = Lef(args.lef)
    cut(strap_lef, lef.height)
    strap = next(shape for shape in strap_lef.supply() if strap_lef.uses[shape["owner"]] == "POWER")
    centre = f"{(strap['box'][0] + strap['box'][2]) / 2 / lef.units:.3f}"
    row = next(row for row in strap_rows if row[1] == strap["owner"] and find_strap(strap_lef, row[1],
                                                                                     float(row[x_column])) is strap)
    strap["box"][0] += NUDGE
    strap["box"][2] += NUDGE
    strap_lef.write_shape(strap)
    row[x_column] = lef.um(lef.dbu(row[x_column]) + NUDGE)
    write(out / "release_diff_derivative_strap.lef", out / "release_diff_derivative_strap.tsv", strap_lef,
          header, strap_rows, source, f"as release_diff_derivative with the {strap['owner']} strap at x {centre} "
          f"{lef.um(NUDGE)} um east")


if __name__ == "__main__":
    main()

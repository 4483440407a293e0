#!/usr/bin/env python3
"""Hold the pins of a part's DEF to those of a reference DEF, edge by edge."""

import argparse
from fractions import Fraction

import layout_data

CHECK = "pins_against"
SUPPLY_USES = ("POWER", "GROUND")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
UNSUPPORTED_SHAPES = ("POLYGON", "VIA")

# DEF orientation applied to a shape offset
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []
        self.unsupported = []

    @property
    def supply(self):
        return self.use in SUPPLY_USES

    def shapes(self):
        """Every rectangle of the pin in die coordinates, as (layer, left, bottom, right, top) in um."""
        shapes = []
        for port in self.ports:
            x0, y0, orient = port["place"]
            turn = ORIENT[orient]
            for layer, left, bottom, right, top in port["rects"]:
                corners = [turn(left, bottom), turn(right, top)]
                xs = [x0 + x for x, _ in corners]
                ys = [y0 + y for _, y in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return sorted(shapes)

    def shape_count(self):
        return sum(len(port["rects"]) + port["others"] for port in self.ports)


class Layout:
    """Units, die and pins of a DEF. Reading stops at the end of the PINS section."""

    def __init__(self, path, role):
        self.path = path
        self.role = role
        self.units = None
        self.die = None
        self.pins = {}
        try:
            self.read()
        except (OSError, UnicodeDecodeError) as error:
            raise layout_data.CheckError(f"{role} {path}: {error}")

    def fail(self, number, reason):
        raise layout_data.CheckError(f"{self.role} {self.path}:{number}: {reason}")

    def read(self):
        declared = None
        statement = []
        start = None
        in_pins = False
        ended = False
        with layout_data.opened(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if not in_pins:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.read_units(words, number)
                    elif words[0] == "DIEAREA":
                        self.read_die(words, number)
                    elif words[0] == "PINS":
                        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                            self.fail(number, "unparsed PINS line")
                        if self.units is None or self.die is None:
                            self.fail(number, "PINS before UNITS DISTANCE MICRONS and DIEAREA")
                        declared = int(words[1])
                        in_pins = True
                    continue
                if words[:2] == ["END", "PINS"]:
                    if statement:
                        self.fail(start, "pin without its closing ';'")
                    ended = True
                    break
                if words[0] == "-" and statement:
                    self.fail(start, "pin without its closing ';'")
                if not statement:
                    if words[0] == "END":
                        self.fail(number, "the PINS section has no END PINS")
                    if words[0] != "-":
                        self.fail(number, "unparsed line in PINS")
                    start = number
                statement.extend(words)
                if statement[-1] == ";":
                    self.add_pin(statement[:-1], start)
                    statement = []
        if self.units is None:
            raise layout_data.CheckError(f"{self.role} {self.path}: no UNITS DISTANCE MICRONS")
        if self.die is None:
            raise layout_data.CheckError(f"{self.role} {self.path}: no DIEAREA")
        if not in_pins:
            raise layout_data.CheckError(f"{self.role} {self.path}: no PINS section")
        if not ended:
            raise layout_data.CheckError(f"{self.role} {self.path}: the PINS section has no END PINS")
        if declared != len(self.pins):
            raise layout_data.CheckError(f"{self.role} {self.path}: PINS declares {declared}, {len(self.pins)} read")

    def read_units(self, words, number):
        if len(words) != 5 or words[4] != ";" or not words[3].isdigit() or int(words[3]) == 0:
            self.fail(number, "unparsed UNITS line")
        self.units = int(words[3])

    def read_die(self, words, number):
        if self.units is None:
            self.fail(number, "DIEAREA before UNITS DISTANCE MICRONS")
        if words[-1] != ";":
            self.fail(number, "unparsed DIEAREA line")
        points = self.points(words[1:-1], number)
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        corners = {(x, y) for x in xs for y in ys}
        if len(xs) != 2 or len(ys) != 2 or len(points) not in (2, 4) or (len(points) == 4 and set(points) != corners):
            self.fail(number, "the die is not a rectangle")
        self.die = (xs[0], ys[0], xs[1], ys[1])

    def points(self, words, number):
        """Points ( x y ) in um; a '*' repeats the coordinate of the point before."""
        if len(words) % 4:
            self.fail(number, f"unparsed points {' '.join(words)}")
        points = []
        for index in range(0, len(words), 4):
            opening, x, y, closing = words[index:index + 4]
            if opening != "(" or closing != ")":
                self.fail(number, f"unparsed points {' '.join(words)}")
            try:
                x = points[-1][0] if x == "*" and points else Fraction(int(x), self.units)
                y = points[-1][1] if y == "*" and points else Fraction(int(y), self.units)
            except ValueError:
                self.fail(number, f"unparsed point ( {x} {y} )")
            points.append((x, y))
        return points

    def add_pin(self, words, number):
        if len(words) < 2:
            self.fail(number, "pin without a name")
        pin = Pin(layout_data.clean(words[1]))
        if pin.name in self.pins:
            self.fail(number, f"pin {pin.name} given twice")
        port = None
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                self.fail(number, f"pin {pin.name}: unparsed at '{' '.join(words[index:index + 4])}'")
            key = words[index + 1]
            index += 2
            if key == "PORT":
                port = {"rects": [], "others": 0, "place": None}
                pin.ports.append(port)
                continue
            if key in ("LAYER",) + UNSUPPORTED_SHAPES + PLACEMENTS and port is None:
                port = {"rects": [], "others": 0, "place": None}
                pin.ports.append(port)
            if key == "NET":
                index += 1
            elif key == "SPECIAL":
                continue
            elif key == "DIRECTION":
                pin.direction = words[index]
                index += 1
            elif key == "USE":
                pin.use = words[index]
                index += 1
            elif key in ("SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL"):
                index += 1
            elif key == "NETEXPR":
                index += 1
                while index < len(words) and not words[index - 1].endswith('"'):
                    index += 1
            elif key.startswith("ANTENNA"):
                index += 1
                if words[index:index + 1] == ["LAYER"]:
                    index += 2
            elif key == "LAYER":
                index = self.add_rect(pin, port, words, index, number)
            elif key in UNSUPPORTED_SHAPES:
                # Kept apart and counted, since only rectangles are compared
                port["others"] += 1
                pin.unsupported.append(key.lower())
                while index < len(words) and words[index] != "+":
                    index += 1
            elif key in PLACEMENTS:
                if words[index:index + 1] != ["("] or index + 4 >= len(words):
                    self.fail(number, f"pin {pin.name}: unparsed {key}")
                (point,) = self.points(words[index:index + 4], number)
                orient = words[index + 4]
                if orient not in ORIENT:
                    self.fail(number, f"pin {pin.name}: orientation {orient}")
                port["place"] = (point[0], point[1], orient)
                index += 5
            else:
                self.fail(number, f"pin {pin.name}: unparsed keyword {key}")
        if not pin.ports or not any(port["rects"] or port["others"] for port in pin.ports):
            self.fail(number, f"pin {pin.name} has no shape")
        for port in pin.ports:
            if port["place"] is None:
                self.fail(number, f"pin {pin.name} is not placed")
        self.pins[pin.name] = pin

    def add_rect(self, pin, port, words, index, number):
        layer = words[index]
        index += 1
        # MASK, SPACING and DESIGNRULEWIDTH each take one value ahead of the points.
        while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            if words[index] == "MASK":
                layer = f"{layer} mask {words[index + 1]}"
            index += 2
        if index + 8 > len(words):
            self.fail(number, f"pin {pin.name}: unparsed LAYER shape")
        ((left, bottom), (right, top)) = self.points(words[index:index + 8], number)
        port["rects"].append((layer, left, bottom, right, top))
        return index + 8


def um(value):
    return f"{float(value):.3f}"


def below_top(distance):
    return f"{um(abs(distance))} um {'above' if distance < 0 else 'below'} the top edge"


def edge_of(die, shapes):
    """Nearest edge of the die to the middle of a pin's shapes."""
    x = (min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2
    y = (min(shape[2] for shape in shapes) + max(shape[4] for shape in shapes)) / 2
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(distances, key=distances.get)


def compare_shapes(edge, name, part, reference, tops, failures):
    """Differences of one pin's rectangles. With the two dies' top edges given, y is taken from the top edge."""
    if len(part) != len(reference):
        failures.append(f"{edge} pin {name} has {len(part)} shapes in the part, {len(reference)} in the reference")
        return
    for index, (mine, theirs) in enumerate(zip(part, reference)):
        label = f"{edge} pin {name}" + (f" shape {index + 1}" if len(part) > 1 else "")
        if mine[0] != theirs[0]:
            failures.append(f"{label} on {mine[0]} in the part, {theirs[0]} in the reference")
        size_mine = (mine[3] - mine[1], mine[4] - mine[2])
        size_theirs = (theirs[3] - theirs[1], theirs[4] - theirs[2])
        if size_mine != size_theirs:
            failures.append(f"{label} {um(size_mine[0])} x {um(size_mine[1])} um in the part, "
                            f"{um(size_theirs[0])} x {um(size_theirs[1])} in the reference")
        x_mine, x_theirs = (mine[1] + mine[3]) / 2, (theirs[1] + theirs[3]) / 2
        y_mine, y_theirs = (mine[2] + mine[4]) / 2, (theirs[2] + theirs[4]) / 2
        if x_mine != x_theirs:
            failures.append(f"{label} at x {um(x_mine)} in the part, {um(x_theirs)} in the reference")
        if tops is None:
            if y_mine != y_theirs:
                failures.append(f"{label} at y {um(y_mine)} in the part, {um(y_theirs)} in the reference")
        elif tops[0] - y_mine != tops[1] - y_theirs:
            failures.append(f"{label} {below_top(tops[0] - y_mine)} in the part, "
                            f"{below_top(tops[1] - y_theirs)} in the reference")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="part", required=True, help="the part's DEF")
    parser.add_argument("--reference", required=True, help="the reference release's final DEF")
    parser.add_argument("--edge-follow", choices=("north",),
                        help="edge whose pins keep their distance from the die's top edge instead of their y")
    args = parser.parse_args()

    part = Layout(args.part, "part")
    reference = Layout(args.reference, "reference")
    failures = []

    # Die outline
    for label, index in (("left", 0), ("bottom", 1), ("right", 2)):
        if part.die[index] != reference.die[index]:
            failures.append(f"die {label} edge at {um(part.die[index])} in the part, "
                            f"{um(reference.die[index])} in the reference")
    shift = reference.die[3] - part.die[3]
    if shift and not args.edge_follow:
        failures.append(f"die top edge at {um(part.die[3])} in the part, {um(reference.die[3])} in the reference, "
                        "and no edge follows it")

    # Ports
    for name in sorted(set(reference.pins) - set(part.pins)):
        failures.append(f"port {name} is in the reference and not in the part")
    for name in sorted(set(part.pins) - set(reference.pins)):
        failures.append(f"port {name} is in the part and not in the reference")
    for name in sorted(set(part.pins) & set(reference.pins)):
        mine, theirs = part.pins[name], reference.pins[name]
        if mine.direction != theirs.direction:
            failures.append(f"port {name} is {mine.direction} in the part, {theirs.direction} in the reference")
        if mine.supply != theirs.supply:
            failures.append(f"port {name} is used as {mine.use} in the part, {theirs.use} in the reference")

    # Signal pins edge by edge, in the reference's order along each edge
    counts = {"south": 0, "north": 0, "east": 0, "west": 0}
    signals = []
    for name, pin in reference.pins.items():
        if pin.supply:
            continue
        if pin.unsupported:
            raise layout_data.CheckError(f"reference pin {name} has a {pin.unsupported[0]} shape, "
                                         "and only rectangles are compared")
        shapes = pin.shapes()
        edge = edge_of(reference.die, shapes)
        signals.append((list(counts).index(edge), shapes[0][1:3], name, edge, shapes))
    if not signals:
        raise layout_data.CheckError(f"reference {args.reference}: no signal pin")
    for _, _, name, edge, theirs_shapes in sorted(signals):
        counts[edge] += 1
        mine = part.pins.get(name)
        if mine is None or mine.supply:
            continue
        if mine.unsupported:
            failures.append(f"{edge} pin {name} has a {mine.unsupported[0]} shape in the part")
            continue
        mine_shapes = mine.shapes()
        part_edge = edge_of(part.die, mine_shapes)
        if part_edge != edge:
            failures.append(f"pin {name} on the {part_edge} edge in the part, {edge} in the reference")
            continue
        tops = (part.die[3], reference.die[3]) if args.edge_follow == edge else None
        compare_shapes(edge, name, mine_shapes, theirs_shapes, tops, failures)
    if not counts["south"]:
        raise layout_data.CheckError(f"reference {args.reference}: no south pin")

    # Supply pins are only counted, because their straps follow the die height and the power grid.
    for name in sorted(name for name, pin in reference.pins.items() if pin.supply):
        mine = part.pins.get(name)
        mine_count = mine.shape_count() if mine else 0
        print(f"supply pin {name}: {mine_count} shapes in the part, {reference.pins[name].shape_count()} "
              "in the reference, not compared")

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"{CHECK}: FAIL ({len(failures)} difference{'' if len(failures) == 1 else 's'} from the reference)")
        return 1
    summary = [f"{counts['south']} south pins as in the reference"]
    if args.edge_follow == "north":
        summary.append(f"{counts['north']} north pins at the same x, {um(abs(shift))} um "
                       f"{'higher' if shift < 0 else 'lower'} with the top edge")
    else:
        summary.append(f"{counts['north']} north pins as in the reference")
    if counts["east"] or counts["west"]:
        summary.append(f"{counts['east']} east and {counts['west']} west pins as in the reference")
    print(f"{CHECK}: PASS ({', '.join(summary)})")
    return 0


if __name__ == "__main__":
    layout_data.run(CHECK, main)

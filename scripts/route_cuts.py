#!/usr/bin/env python3
"""Routing supply and demand across the gcell lines of a global route, and a congestion map."""

import argparse
import bisect
import re
import struct
import zlib
from pathlib import Path

import layout_data
from layout_data import CheckError

NAME = "route_cuts"
HORIZONTAL, VERTICAL = "HORIZONTAL", "VERTICAL"
MACRO_SHAPE, GRID_SHAPE = "macro", "grid"


# LEF

class Layer:
    def __init__(self, name, index, kind):
        self.name = name
        self.index = index
        self.kind = kind
        self.direction = None
        self.width = None
        self.spacing = None


def lef_text(path):
    with layout_data.opened(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    # Property strings hold whole rules of their own, so they go before any statement is matched
    return re.sub(r'"[^"]*"', '""', text)


def numbers(words, path, what):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise CheckError(f"{path}: unparsed {what} '{' '.join(words)}'") from None


def lef_shapes(body, path, what):
    """(layer, box) of every RECT and POLYGON in a LEF block, in microns."""
    shapes = []
    layer = None
    words = body.replace(";", " ; ").split()
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            index += 2
            continue
        if word in ("RECT", "POLYGON"):
            end = words.index(";", index)
            values = words[index + 1:end]
            if values[:1] == ["MASK"]:
                values = values[2:]
            values = numbers(values, path, f"{what} {word}")
            if layer is None or len(values) < 4 or len(values) % 2:
                raise CheckError(f"{path}: {what} has a {word} without a layer or with odd coordinates")
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index = end + 1
            continue
        if word == "VIA" and what.startswith("macro"):
            raise CheckError(f"{path}: {what} places a VIA, which is not read")
        index += 1
    return shapes


def read_lef(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        text = lef_text(path)
        for name, body in re.findall(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*TYPE (\w+)\s*;", body, re.M)
            if not kind:
                raise CheckError(f"{path}: layer {name} has no TYPE")
            layer = Layer(name, len(layers), kind.group(1))
            if layer.kind == "ROUTING":
                direction = re.search(r"^\s*DIRECTION (\w+)\s*;", body, re.M)
                width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
                spacing = (re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M)
                           or re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]*?WIDTH 0(?:\.0*)? ([\d.]+)", body))
                if not direction:
                    raise CheckError(f"{path}: routing layer {name} has no DIRECTION")
                layer.direction = direction.group(1)
                layer.width = float(width.group(1)) if width else None
                layer.spacing = float(spacing.group(1)) if spacing else None
            layers.setdefault(name, layer)
        for name, body in re.findall(r"^\s*VIA (\S+)[^\n]*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
            vias[name] = lef_shapes(body, path, f"via {name}")
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+)\s*;", body, re.M)
            shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            shapes = [(layer, (box[0] + shift[0], box[1] + shift[1], box[2] + shift[0], box[3] + shift[1]))
                      for layer, box in lef_shapes(body, path, f"macro {name}")]
            macros[name] = ((float(size.group(1)), float(size.group(2))), shapes)
    if not any(layer.kind == "ROUTING" for layer in layers.values()):
        raise CheckError("the LEF files define no routing layer")
    return layers, vias, macros


def orient_point(x, y, width, height, orient):
    """A point of a cell turned and flipped as a DEF orientation says, origin at the placed corner."""
    turns = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }
    if orient not in turns:
        raise CheckError(f"unknown orientation {orient}")
    return turns[orient]


# DEF

SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "PINS", "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS",
                    "PINPROPERTIES", "SLOTS"}
READ_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"}
SKIPPED_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "ROW",
                      "HISTORY", "COMPONENTMASKSHIFT"}


class Net:
    __slots__ = ("use", "rule", "ends", "group", "pins", "guided")

    def __init__(self):
        self.use = "SIGNAL"
        self.rule = None
        self.ends = 0
        self.group = None
        self.pins = 0
        self.guided = False


class Layout:
    """What the cuts need from a DEF: grid, tracks, obstructions, and which nets form the bus."""

    def __init__(self, path, layers, lef_vias, macros, bus_from, bus_to, through, skip_pins):
        self.path = path
        self.layers = layers
        self.lef_vias = lef_vias
        self.macros = macros
        self.bus_from = bus_from
        self.bus_to = bus_to
        self.through = through
        self.skip_pins = skip_pins
        self.number = 0
        self.units = None
        self.die = None
        self.grid = {"X": set(), "Y": set()}
        self.tracks = {}
        self.vias = {}
        self.rules = {}
        self.masters = {}
        self.placed_macros = []
        self.obstructions = []
        self.nets = {}
        self.buffers = {}
        self.read()
        self.join_bus()

    def fail(self, number, text):
        raise CheckError(f"{self.path}:{number}: {text}")

    def dbu(self, microns):
        return int(round(microns * self.units))

    def read(self):
        try:
            self.read_statements()
        except (ValueError, IndexError) as error:
            raise CheckError(f"{self.path}:{self.number}: unparsed statement ({error})") from None
        if self.units is None or self.die is None:
            raise CheckError(f"{self.path}: no UNITS or DIEAREA")
        if not self.grid["X"] or not self.grid["Y"]:
            raise CheckError(f"{self.path}: no GCELLGRID in both directions, so it was not written from a global-route database")
        if not self.nets:
            raise CheckError(f"{self.path}: no NETS")

    def read_statements(self):
        section = None
        statement = []
        start = 0
        net = None
        in_net_attributes = False
        with layout_data.opened(self.path) as handle:
            for number, line in enumerate(handle, 1):
                self.number = number
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if words[0] in READ_SECTIONS or words[0] in SKIPPED_SECTIONS:
                        section = words[0]
                        continue
                    if words[0] == "END":
                        continue
                    statement.extend(words)
                    if words[-1] == ";":
                        self.header(statement, start or number)
                        statement, start = [], 0
                    elif not start:
                        start = number
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement or in_net_attributes:
                        self.fail(number, f"section {section} ends inside a statement")
                    section = None
                    continue
                if section in SKIPPED_SECTIONS:
                    continue
                if section == "NETS":
                    # Routed DEFs carry long wiring after the pins, which only needs scanning for the end
                    if in_net_attributes:
                        self.net_attributes(net, words)
                        if words[-1] == ";":
                            in_net_attributes = False
                        continue
                    if "+" in words:
                        cut = words.index("+")
                        statement.extend(words[:cut])
                        net = self.add_net(statement, start or number)
                        statement, start = [], 0
                        self.net_attributes(net, words[cut:])
                        in_net_attributes = words[-1] != ";"
                        continue
                    statement.extend(words)
                    if words[-1] == ";":
                        self.add_net(statement[:-1], start or number)
                        statement, start = [], 0
                    elif not start:
                        start = number
                    continue
                statement.extend(words)
                if not start:
                    start = number
                if words[-1] == ";":
                    getattr(self, "add_" + section.lower())(statement, start)
                    statement, start = [], 0
        if section is not None:
            raise CheckError(f"{self.path}: section {section} has no END")

    def header(self, words, number):
        text = " ".join(words)
        if words[0] == "UNITS":
            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
            if not match:
                self.fail(number, "unparsed UNITS")
            self.units = int(match.group(1))
        elif words[0] == "DIEAREA":
            values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(values) < 4 or len(values) % 2:
                self.fail(number, "unparsed DIEAREA")
            self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif words[0] == "GCELLGRID":
            match = re.fullmatch(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", text)
            if not match:
                self.fail(number, "unparsed GCELLGRID")
            start, count, step = int(match.group(2)), int(match.group(3)), int(match.group(4))
            self.grid[match.group(1)].update(start + index * step for index in range(count))
        elif words[0] in SKIPPED_STATEMENTS:
            return
        elif words[0] == "TRACKS":
            match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ([\w ]+) ;", text)
            if not match:
                self.fail(number, "unparsed TRACKS")
            start, count, step = int(match.group(2)), int(match.group(3)), int(match.group(4))
            for layer in match.group(5).split():
                self.tracks.setdefault((layer, match.group(1)), set()).update(start + index * step for index in range(count))
        else:
            self.fail(number, f"unparsed statement {words[0]}")

    # Sections

    def add_vias(self, words, number):
        if words[0] != "-" or len(words) < 3:
            self.fail(number, "unparsed via")
        name = words[1]
        fields = {}
        shapes = []
        index = 2
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                self.fail(number, f"unparsed via {name}")
            key = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            values = words[index + 2:end]
            if key == "RECT":
                points = [int(word) for word in values[1:] if re.fullmatch(r"-?\d+", word)]
                if len(points) != 4:
                    self.fail(number, f"unparsed RECT of via {name}")
                shapes.append((values[0], (min(points[0], points[2]), min(points[1], points[3]),
                                           max(points[0], points[2]), max(points[1], points[3]))))
            elif key == "POLYGON":
                points = [int(word) for word in values[1:] if re.fullmatch(r"-?\d+", word)]
                shapes.append((values[0], (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))))
            else:
                fields[key] = values
            index = end
        if "VIARULE" in fields:
            shapes = self.generated_via(name, fields, number)
        if not shapes:
            self.fail(number, f"via {name} has no shape")
        self.vias[name] = shapes

    def generated_via(self, name, fields, number):
        try:
            cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            enclosure = [int(value) for value in fields["ENCLOSURE"]]
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            self.fail(number, f"unparsed generated via {name}")
        half_x = (columns * cut_width + (columns - 1) * space_x) / 2
        half_y = (rows * cut_height + (rows - 1) * space_y) / 2
        shapes = []
        for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                             (top, enclosure[2:4], offset[2:4])):
            centre_x, centre_y = origin[0] + shift_x, origin[1] + shift_y
            shapes.append((layer, (int(centre_x - half_x - grow_x), int(centre_y - half_y - grow_y),
                                   int(centre_x + half_x + grow_x), int(centre_y + half_y + grow_y))))
        return shapes

    def add_nondefaultrules(self, words, number):
        if words[0] != "-":
            self.fail(number, "unparsed non-default rule")
        rule = {}
        for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)(?: DIAGWIDTH \d+)? SPACING (\d+)", " ".join(words)):
            rule[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        self.rules[words[1]] = rule

    def add_components(self, words, number):
        if words[0] != "-" or len(words) < 4:
            self.fail(number, "unparsed component")
        name, master = words[1], words[2]
        self.masters[name] = master
        if master not in self.macros:
            return
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                break
        else:
            self.fail(number, f"macro {name} is not placed")
        (width, height), shapes = self.macros[master]
        outline = [orient_point(px, py, width, height, orient) for px, py in ((0, 0), (width, height))]
        self.placed_macros.append((name, self.box(x, y, outline)))
        for layer, (x0, y0, x1, y1) in shapes:
            corners = [orient_point(px, py, width, height, orient) for px, py in ((x0, y0), (x1, y1))]
            self.obstructions.append((layer, self.box(x, y, corners), MACRO_SHAPE))

    def box(self, x, y, corners):
        xs = [x + self.dbu(corner[0]) for corner in corners]
        ys = [y + self.dbu(corner[1]) for corner in corners]
        return (min(xs), min(ys), max(xs), max(ys))

    def add_blockages(self, words, number):
        if words[:2] != ["-", "LAYER"]:
            return
        layer = words[2]
        found = 0
        for index, word in enumerate(words):
            if word == "RECT":
                values = words[index + 1:index + 9]
                if values[0] == "+":
                    values = words[index + 3:index + 11]
                if [values[0], values[3], values[4], values[7]] != ["(", ")", "(", ")"]:
                    self.fail(number, f"unparsed routing blockage on {layer}")
                x0, y0, x1, y1 = int(values[1]), int(values[2]), int(values[5]), int(values[6])
                self.obstructions.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), GRID_SHAPE))
                found += 1
            elif word == "POLYGON":
                self.fail(number, f"routing blockage on {layer} is a polygon, which is not read")
        if not found:
            self.fail(number, f"routing blockage on {layer} has no RECT")

    def add_specialnets(self, words, number):
        if words[0] != "-":
            self.fail(number, "unparsed special net")
        name = words[1]
        index = words.index("+") if "+" in words else len(words) - 1
        layer = width = None
        points = []
        while index < len(words) and words[index] != ";":
            word = words[index]
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 2
                if words[index - 1] == "SHIELD":
                    index += 1
                layer, width, points = words[index], int(words[index + 1]), []
                index += 2
            elif word == "NEW":
                layer, width, points = words[index + 1], int(words[index + 2]), []
                index += 3
            elif word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                                                      "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY"):
                index += 3
            elif word == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                values = [int(value) for value in words[index + 3:index + 11] if re.fullmatch(r"-?\d+", value)]
                if len(values) != 4:
                    self.fail(number, f"unparsed RECT of special net {name}")
                self.obstructions.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                  max(values[0], values[2]), max(values[1], values[3])), GRID_SHAPE))
                index = words.index(")", words.index(")", index) + 1) + 1
            elif word == "+" and words[index + 1] == "POLYGON":
                layer = words[index + 2]
                end = index + 3
                while end < len(words) and words[end] not in ("+", ";", "NEW"):
                    end += 1
                values = [int(value) for value in words[index + 3:end] if re.fullmatch(r"-?\d+", value)]
                self.obstructions.append((layer, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])), GRID_SHAPE))
                index = end
            elif word == "(":
                if layer is None:
                    self.fail(number, f"special net {name} has a point before its layer")
                end = words.index(")", index)
                values = words[index + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                if points and width:
                    self.special_wire(layer, width, points[-1], (x, y), name)
                points.append((x, y))
                index = end + 1
            elif word == "MASK":
                index += 2
            elif word == "DO":
                self.fail(number, f"special net {name} has a via array (DO), which is not read")
            elif re.fullmatch(r"[A-Za-z_][\w.$\[\]]*", word) and points:
                layer = self.special_via(word, points[-1], layer, name, number)
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if words[index] != "N":
                        self.fail(number, f"special net {name} turns via {word}, which is not read")
                    index += 1
            else:
                self.fail(number, f"unparsed wiring '{word}' in special net {name}")

    def special_wire(self, layer, width, start, end, name):
        half = width // 2
        if start[1] == end[1]:
            box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
        elif start[0] == end[0]:
            box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
        else:
            raise CheckError(f"{self.path}: special net {name} has a diagonal wire")
        self.obstructions.append((layer, box, GRID_SHAPE))

    def special_via(self, via, point, layer, name, number):
        if via in self.vias:
            shapes = self.vias[via]
        elif via in self.lef_vias:
            shapes = [(shape_layer, tuple(self.dbu(value) for value in box)) for shape_layer, box in self.lef_vias[via]]
        else:
            self.fail(number, f"special net {name} uses via {via}, which neither the DEF nor the LEF defines")
        other = layer
        for shape_layer, (x0, y0, x1, y1) in shapes:
            self.obstructions.append((shape_layer, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1), GRID_SHAPE))
            if shape_layer != layer and shape_layer in self.layers and self.layers[shape_layer].kind == "ROUTING":
                other = shape_layer
        return other

    def add_net(self, words, number):
        if len(words) < 2 or words[0] != "-":
            self.fail(number, "unparsed net")
        net = Net()
        name = words[1]
        index = 2
        while index < len(words):
            if words[index] != "(":
                self.fail(number, f"unparsed pin list of net {name}")
            end = words.index(")", index)
            instance, pin = words[index + 1], words[index + 2]
            index = end + 1
            net.pins += 1
            if instance == "PIN":
                continue
            if self.bus_from is None:
                continue
            if instance.startswith(self.bus_from):
                if pin not in self.skip_pins:
                    net.ends |= 1
            elif instance.startswith(self.bus_to):
                if pin not in self.skip_pins:
                    net.ends |= 2
            elif self.through.match(self.masters.get(instance, "")):
                self.buffers.setdefault(instance, []).append(name)
        self.nets[name] = net
        return net

    def net_attributes(self, net, words):
        for index, word in enumerate(words[:-1]):
            if word == "USE":
                net.use = words[index + 1]
            elif word == "NONDEFAULTRULE":
                net.rule = words[index + 1]

    def join_bus(self):
        """Nets joined through buffers and inverters outside both ends form one bit, so a bit that repair buffered
        stays one bit."""
        parent = {}

        def root(name):
            while parent.get(name, name) != name:
                parent[name] = parent.get(parent[name], parent[name])
                name = parent[name]
            return name

        for instance, names in self.buffers.items():
            names = [name for name in names if self.nets[name].use not in ("CLOCK", "POWER", "GROUND")]
            for name in names[1:]:
                first, other = root(names[0]), root(name)
                if first != other:
                    parent[other] = first
        ends = {}
        for name, net in self.nets.items():
            if net.use == "CLOCK":
                continue
            group = root(name)
            ends[group] = ends.get(group, 0) | net.ends
        self.bus_nets = 0
        self.bus_groups = set()
        for name, net in self.nets.items():
            if net.use != "CLOCK" and ends.get(root(name)) == 3:
                net.group = root(name)
                self.bus_nets += 1
                self.bus_groups.add(net.group)


# Gcell grid and cuts

class Plane:
    """One routing direction: its layers' free tracks and demand on every gcell edge that a wire of that direction crosses.

    For horizontal layers the cuts are the vertical gcell lines and the bins are the gcell rows; vertical layers swap
    the two."""

    def __init__(self, direction, layers, cut_edges, bin_edges, adjust):
        self.direction = direction
        self.adjust = adjust
        self.layers = layers
        self.cut_edges = cut_edges
        self.bin_edges = bin_edges
        self.cuts = cut_edges[1:-1]
        self.centres = [(low + high) / 2 for low, high in zip(cut_edges[:-1], cut_edges[1:])]
        self.bins = len(bin_edges) - 1
        self.tracks = {}
        self.free = {}
        self.capacity = {}
        self.demand = {layer.name: [[0] * (len(self.cuts) + 1) for _ in range(self.bins)] for layer in layers}
        self.bus = {layer.name: [[0] * (len(self.cuts) + 1) for _ in range(self.bins)] for layer in layers}

    def split(self, box):
        """(along, across) extents of a box: along is the layer's direction."""
        if self.direction == HORIZONTAL:
            return (box[0], box[2]), (box[1], box[3])
        return (box[1], box[3]), (box[0], box[2])

    def count_free(self, layout):
        by_layer = {}
        for layer, box, kind in layout.obstructions:
            by_layer.setdefault(layer, []).append((box, kind))
        key = "Y" if self.direction == HORIZONTAL else "X"
        for layer in self.layers:
            tracks = sorted(layout.tracks.get((layer.name, key), ()))
            if not tracks:
                raise CheckError(f"{layout.path}: no {key} tracks on {layer.name}")
            self.tracks[layer.name] = tracks
            # A track is lost at a gcell line where an obstruction, grown by the layer's spacing and half a wire,
            # lies on it. Supply shapes count anywhere between the two gcell centres, since a wire crossing the line
            # runs that far. Macros count only across the line itself, as wires run up to the pins on their edges.
            grow = layout.dbu(layer.spacing + layer.width / 2)
            blocked = {}
            for box, kind in by_layer.get(layer.name, ()):
                (along_low, along_high), (across_low, across_high) = self.split(box)
                first = bisect.bisect_right(tracks, across_low - grow)
                last = bisect.bisect_left(tracks, across_high + grow)
                if first >= last:
                    continue
                if kind == MACRO_SHAPE:
                    cuts = range(bisect.bisect_left(self.cuts, along_low), bisect.bisect_right(self.cuts, along_high))
                else:
                    cuts = range(max(0, bisect.bisect_left(self.centres, along_low) - 1),
                                 min(len(self.cuts), bisect.bisect_right(self.centres, along_high)))
                for cut in cuts:
                    row = blocked.get(cut)
                    if row is None:
                        row = blocked[cut] = bytearray(len(tracks))
                    row[first:last] = b"\x01" * (last - first)
            spans = [(bisect.bisect_left(tracks, low), bisect.bisect_left(tracks, high))
                     for low, high in zip(self.bin_edges[:-1], self.bin_edges[1:])]
            spans[-1] = (spans[-1][0], bisect.bisect_right(tracks, self.bin_edges[-1]))
            free = []
            for first, last in spans:
                counts = [last - first] * len(self.cuts)
                for cut, row in blocked.items():
                    counts[cut] -= row[first:last].count(1)
                free.append(counts)
            self.free[layer.name] = free
            # Rounded down on every edge, as the derated totals in the router's own log suggest it does
            kept = 1 - self.adjust[layer.name]
            self.capacity[layer.name] = [[int(count * kept + 1e-9) for count in counts] for counts in free]

    def add_wire(self, layer, box, weight, bus):
        (along_low, along_high), (across_low, across_high) = self.split(box)
        first = bisect.bisect_right(self.cut_edges, along_low) - 1
        last = bisect.bisect_left(self.cut_edges, along_high) - 1
        if last <= first:
            return False
        low_bin = bisect.bisect_right(self.bin_edges, across_low) - 1
        high_bin = bisect.bisect_left(self.bin_edges, across_high) - 1
        if low_bin != high_bin:
            raise CheckError(f"a wire on {layer} spans gcells both ways {box}")
        row = self.demand[layer][low_bin]
        row[first] += weight
        row[last] -= weight
        if bus:
            row = self.bus[layer][low_bin]
            row[first] += weight
            row[last] -= weight
        return True

    def settle(self):
        """Turn the per-wire start and end marks into crossings per cut."""
        for table in (self.demand, self.bus):
            for layer, rows in table.items():
                for index, row in enumerate(rows):
                    total = 0
                    settled = []
                    for value in row[:-1]:
                        total += value
                        settled.append(total)
                    rows[index] = settled


def read_guides(path, layout, planes, routing):
    weights = {}
    for rule_name, rule in layout.rules.items():
        for name, (width, spacing) in rule.items():
            layer = layout.layers.get(name)
            if layer is not None and layer.kind == "ROUTING":
                default = layout.dbu(layer.width + layer.spacing)
                weights[(rule_name, name)] = max(1, -(-(width + spacing) // default))
    missing = []
    wires = 0
    net = None
    name = None
    opened = False
    with layout_data.opened(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 5 and opened:
                layer = fields[4]
                try:
                    box = tuple(int(field) for field in fields[:4])
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed guide box") from None
                if layer not in layout.layers:
                    raise CheckError(f"{path}:{number}: layer {layer} is in no LEF")
                plane = routing.get(layer)
                if plane is None or net is None:
                    continue
                weight = weights.get((net.rule, layer), 1) if net.rule else 1
                try:
                    wires += plane.add_wire(layer, box, weight, net.group is not None)
                except CheckError as error:
                    raise CheckError(f"{path}:{number}: {error}") from None
            elif len(fields) == 1 and fields[0] == "(" and name is not None and not opened:
                opened = True
            elif len(fields) == 1 and fields[0] == ")" and opened:
                opened, name, net = False, None, None
            elif len(fields) == 1 and name is None and not opened and fields[0] not in "()":
                name = fields[0]
                net = layout.nets.get(name)
                if net is None:
                    missing.append(name)
                else:
                    net.guided = True
            else:
                raise CheckError(f"{path}:{number}: unparsed guide line '{line.strip()[:60]}'")
    if opened or name is not None:
        raise CheckError(f"{path}: the last net's guide has no closing parenthesis")
    if missing:
        raise CheckError(f"{path}: {len(missing)} guided nets are not in {layout.path}, such as {missing[0]}")
    unguided = [name for name, net in layout.nets.items()
                if net.pins > 1 and not net.guided and net.use not in ("POWER", "GROUND")]
    if unguided:
        raise CheckError(f"{path}: {len(unguided)} nets of two or more pins have no guide, such as {unguided[0]}")
    if not wires:
        raise CheckError(f"{path}: no guide crosses a gcell line on the routing layers")
    for plane in planes:
        plane.settle()
    return wires


class Cut:
    def __init__(self, plane, index, bins):
        self.position = plane.cuts[index]
        self.bins = bins
        self.layers = []
        for layer in plane.layers:
            tracks = sum(len(plane.tracks[layer.name][first:last])
                         for first, last in [plane_span(plane, layer.name, row) for row in bins])
            free = sum(plane.free[layer.name][row][index] for row in bins)
            capacity = sum(plane.capacity[layer.name][row][index] for row in bins)
            demand = sum(plane.demand[layer.name][row][index] for row in bins)
            bus = sum(plane.bus[layer.name][row][index] for row in bins)
            self.layers.append((layer.name, tracks, free, capacity, demand, bus))
        self.tracks = sum(item[1] for item in self.layers)
        self.free = sum(item[2] for item in self.layers)
        self.capacity = sum(item[3] for item in self.layers)
        self.demand = sum(item[4] for item in self.layers)
        self.bus = sum(item[5] for item in self.layers)
        self.share = self.demand / self.capacity if self.capacity else (float("inf") if self.demand else 0.0)


def plane_span(plane, layer, row):
    tracks = plane.tracks[layer]
    first = bisect.bisect_left(tracks, plane.bin_edges[row])
    last = bisect.bisect_left(tracks, plane.bin_edges[row + 1])
    if row == plane.bins - 1:
        last = bisect.bisect_right(tracks, plane.bin_edges[row + 1])
    return first, last


def all_cuts(plane, window):
    """Every cut inside the window, each summed over the bins whose centres lie in it."""
    along, across = plane.split(window)
    bins = [row for row in range(plane.bins)
            if across[0] <= (plane.bin_edges[row] + plane.bin_edges[row + 1]) / 2 <= across[1]]
    if not bins:
        raise CheckError("the window holds no gcell centre")
    return [Cut(plane, index, bins) for index, position in enumerate(plane.cuts) if along[0] < position < along[1]]


# Report

def microns(value, units):
    return f"{value / units:.3f}"


def cut_table(cut, units, label, axis):
    lines = [f"{label} at {axis} = {microns(cut.position, units)} um",
             f"  {'layer':6} {'tracks':>7} {'blocked':>7} {'free':>7} {'capacity':>8} {'demand':>7} {'bus':>6} {'share':>7}"]
    for name, tracks, free, capacity, demand, bus in cut.layers + [("total", cut.tracks, cut.free, cut.capacity, cut.demand, cut.bus)]:
        share = f"{100 * demand / capacity:6.1f}%" if capacity else "      -"
        lines.append(f"  {name:6} {tracks:7d} {tracks - free:7d} {free:7d} {capacity:8d} {demand:7d} {bus:6d} {share}")
    return lines


def bus_rows(plane, cut, units):
    """Where the bus crosses one cut: lowest and highest crossing, and the middle 90%."""
    cut_index = plane.cuts.index(cut.position)
    crossings = []
    for row in cut.bins:
        count = sum(plane.bus[layer.name][row][cut_index] for layer in plane.layers)
        crossings.extend([(plane.bin_edges[row] + plane.bin_edges[row + 1]) / 2] * count)
    if not crossings:
        return "no crossing"
    crossings.sort()
    low = crossings[int(0.05 * (len(crossings) - 1))]
    high = crossings[int(0.95 * (len(crossings) - 1))]
    return (f"between {microns(crossings[0], units)} and {microns(crossings[-1], units)} um, "
            f"90% of them between {microns(low, units)} and {microns(high, units)} um")


def gcell_usage(horizontal, vertical):
    """Per gcell, the larger of its horizontal and vertical share, each the worse of the gcell's two edges, and the
    largest overflow in tracks of those edges."""
    rows, columns = horizontal.bins, vertical.bins
    usage = [[0.0] * columns for _ in range(rows)]
    overflow = [[0] * columns for _ in range(rows)]
    for plane in (horizontal, vertical):
        for bin_index in range(plane.bins):
            edges = []
            for cut in range(len(plane.cuts)):
                capacity = sum(plane.capacity[layer.name][bin_index][cut] for layer in plane.layers)
                demand = sum(plane.demand[layer.name][bin_index][cut] for layer in plane.layers)
                edges.append((demand / capacity if capacity else (2.0 if demand else 0.0), demand - capacity))
            for cell in range(len(plane.cuts) + 1):
                sides = [edges[cut] for cut in (cell - 1, cell) if 0 <= cut < len(edges)]
                row, column = (bin_index, cell) if plane is horizontal else (cell, bin_index)
                usage[row][column] = max([usage[row][column]] + [side[0] for side in sides])
                overflow[row][column] = max([overflow[row][column]] + [side[1] for side in sides])
    return usage, overflow


# Picture

DIGITS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "%": "101001010100101",
}
RAMP = [(0.0, (24, 32, 96)), (0.5, (32, 150, 160)), (0.8, (210, 210, 60)), (1.0, (220, 40, 30))]
STEPS = 48
BACKGROUND, OVERFLOW, MACRO, MARK, CUT_LINE, TEXT = range(STEPS, STEPS + 6)


def ramp_colour(value):
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def palette():
    colours = [ramp_colour(step / (STEPS - 1)) for step in range(STEPS)]
    colours += [(0, 0, 0), (235, 80, 235), (170, 170, 170), (255, 255, 255), (200, 200, 200), (230, 230, 230)]
    return colours


def colour_index(value):
    if value > 1.0:
        return OVERFLOW
    return min(STEPS - 1, int(value * (STEPS - 1) + 0.5))


def draw_text(image, x, y, text, scale):
    for character in text:
        glyph = DIGITS[character]
        for row in range(5):
            for column in range(3):
                if glyph[row * 3 + column] == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            put(image, x + column * scale + dx, y + row * scale + dy, TEXT)
        x += 4 * scale


def put(image, x, y, colour):
    if 0 <= y < len(image) and 0 <= x < len(image[0]):
        image[y][x] = colour


def write_picture(path, usage, marks, macros, cuts, grid, note):
    """Indexed PNG, north up: scale pixels a gcell, hottest gcells boxed, worst cuts dashed, a colour bar on the right."""
    column_edges, row_edges = grid
    rows, columns = len(usage), len(usage[0])
    scale = 2
    legend = 70
    width, height = columns * scale + legend, rows * scale
    image = [bytearray([BACKGROUND]) * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            colour = colour_index(usage[row][column])
            for dy in range(scale):
                line = image[height - 1 - (row * scale + dy)]
                line[column * scale:column * scale + scale] = bytes([colour]) * scale

    def pixel_x(value):
        column = min(bisect.bisect_right(column_edges, value) - 1, columns - 1)
        low, high = column_edges[column], column_edges[column + 1]
        return int((column + (value - low) / (high - low)) * scale)

    def pixel_y(value):
        row = min(bisect.bisect_right(row_edges, value) - 1, rows - 1)
        low, high = row_edges[row], row_edges[row + 1]
        return height - 1 - int((row + (value - low) / (high - low)) * scale)

    for x0, y0, x1, y1 in macros:
        left, right, bottom, top = pixel_x(x0), pixel_x(x1), pixel_y(y0), pixel_y(y1)
        for x in range(left, right + 1):
            put(image, x, top, MACRO)
            put(image, x, bottom, MACRO)
        for y in range(top, bottom + 1):
            put(image, left, y, MACRO)
            put(image, right, y, MACRO)
    for axis, position in cuts:
        if axis == "x":
            x = pixel_x(position)
            for y in range(0, height, 6):
                for dy in range(3):
                    put(image, x, y + dy, CUT_LINE)
        else:
            y = pixel_y(position)
            for x in range(0, columns * scale, 6):
                for dx in range(3):
                    put(image, x + dx, y, CUT_LINE)
    for row, column in marks:
        centre_x, centre_y = column * scale + scale // 2, height - 1 - (row * scale + scale // 2)
        for offset in range(-5, 6):
            for x, y in ((centre_x + offset, centre_y - 5), (centre_x + offset, centre_y + 5),
                         (centre_x - 5, centre_y + offset), (centre_x + 5, centre_y + offset)):
                put(image, x, y, MARK)

    # Colour bar, 0 to 120%
    bar_left, bar_top, bar_bottom = columns * scale + 8, 10, height - 10
    for y in range(bar_top, bar_bottom + 1):
        value = 1.2 * (bar_bottom - y) / (bar_bottom - bar_top)
        image[y][bar_left:bar_left + 14] = bytes([colour_index(value)]) * 14
    for percent in (0, 50, 80, 100, 120):
        y = bar_bottom - int((bar_bottom - bar_top) * percent / 120)
        for x in range(bar_left + 14, bar_left + 18):
            put(image, x, y, TEXT)
        draw_text(image, bar_left + 20, max(0, min(height - 10, y - 5)), f"{percent}%", 2)

    raw = b"".join(b"\x00" + bytes(line) for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    data = b"\x89PNG\r\n\x1a\n"
    data += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", b"".join(bytes(colour) for colour in palette()))
    data += chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1", "replace"))
    data += chunk(b"IDAT", zlib.compress(raw, 9))
    data += chunk(b"IEND", b"")
    Path(path).write_bytes(data)


def write_profile(path, vertical, horizontal, units):
    with open(path, "w") as handle:
        for axis, cuts in (("x", vertical), ("y", horizontal)):
            names = [item[0] for item in cuts[0].layers]
            handle.write("\t".join(["cut", "position_um"] + [f"{field}_{name}" for name in names
                                                             for field in ("free", "capacity", "demand", "bus")]
                                   + ["free", "capacity", "demand", "bus", "share"]) + "\n")
            for cut in cuts:
                fields = [axis, microns(cut.position, units)]
                for _, _, free, capacity, demand, bus in cut.layers:
                    fields += [str(free), str(capacity), str(demand), str(bus)]
                fields += [str(cut.free), str(cut.capacity), str(cut.demand), str(cut.bus), f"{cut.share:.4f}"]
                handle.write("\t".join(fields) + "\n")


# Main

def layer_range(text, layers):
    routing = sorted((layer for layer in layers.values() if layer.kind == "ROUTING"), key=lambda layer: layer.index)
    names = [layer.name for layer in routing]
    match = re.fullmatch(r"(\w+)-(\w+)", text)
    if not match or match.group(1) not in names or match.group(2) not in names:
        raise CheckError(f"routing layers '{text}' are not two routing layers of the LEF joined by '-'")
    first, last = names.index(match.group(1)), names.index(match.group(2))
    for layer in routing[first:last + 1]:
        if layer.width is None or layer.spacing is None:
            raise CheckError(f"routing layer {layer.name} has no WIDTH or SPACING in the LEF")
    return routing[first:last + 1]


def adjustments(items, layers):
    """A bare fraction for every layer, LAYER=FRACTION for one."""
    adjust = {layer.name: 0.0 for layer in layers}
    for item in items:
        name, _, value = item.rpartition("=")
        try:
            fraction = float(value)
        except ValueError:
            raise CheckError(f"unparsed adjustment '{item}'") from None
        if not 0 <= fraction < 1:
            raise CheckError(f"adjustment '{item}' is not a fraction below 1")
        if name and name not in adjust:
            raise CheckError(f"adjustment '{item}' names no routing layer")
        for layer in adjust:
            if not name or layer == name:
                adjust[layer] = fraction
    return adjust


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True, help="routing guides of the global route")
    parser.add_argument("--def", dest="layout_def", required=True, help="DEF of the same database, with its gcell grid")
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF first, then the macros' LEFs")
    parser.add_argument("--layers", default="M2-M7", help="routing layers of the global route")
    parser.add_argument("--adjust", nargs="+", default=["0.25"], help="capacity withheld by the router: FRACTION or LAYER=FRACTION")
    parser.add_argument("--window", help="x0,y0,x1,y1 in um: cuts inside it, summed over the gcells inside it")
    parser.add_argument("--bus-from", help="instance prefix at one end of a bus to follow")
    parser.add_argument("--bus-to", help="instance prefix at the other end")
    parser.add_argument("--through", default=r"^(BUF|HB|INV)", help="cells outside both ends whose nets are one bus bit")
    parser.add_argument("--skip-pins", default="CLK SE SI", help="pins that do not make a net part of the bus")
    parser.add_argument("--hottest", type=int, default=10, help="gcells marked and listed")
    parser.add_argument("--png", help="congestion map to write")
    parser.add_argument("--profile", help="every cut's figures as a table")
    args = parser.parse_args()

    if (args.bus_from is None) != (args.bus_to is None):
        raise CheckError("a bus needs both --bus-from and --bus-to")
    layers, lef_vias, macros = read_lef(args.lef)
    routing_layers = layer_range(args.layers, layers)
    adjust = adjustments(args.adjust, routing_layers)
    layout = Layout(args.layout_def, layers, lef_vias, macros, args.bus_from, args.bus_to,
                    re.compile(args.through), set(args.skip_pins.split()))
    units = layout.units
    die = layout.die
    column_edges = sorted({die[0], die[2]} | {x for x in layout.grid["X"] if die[0] < x < die[2]})
    row_edges = sorted({die[1], die[3]} | {y for y in layout.grid["Y"] if die[1] < y < die[3]})
    horizontal = Plane(HORIZONTAL, [layer for layer in routing_layers if layer.direction == HORIZONTAL],
                       column_edges, row_edges, adjust)
    vertical = Plane(VERTICAL, [layer for layer in routing_layers if layer.direction == VERTICAL],
                     row_edges, column_edges, adjust)
    if not horizontal.layers or not vertical.layers:
        raise CheckError(f"routing layers {args.layers} do not hold both directions")
    for plane in (horizontal, vertical):
        plane.count_free(layout)
    routing = {layer.name: horizontal for layer in horizontal.layers}
    routing.update({layer.name: vertical for layer in vertical.layers})
    wires = read_guides(args.guide, layout, (horizontal, vertical), routing)

    window = die
    if args.window:
        try:
            window = tuple(layout.dbu(float(value)) for value in args.window.split(","))
        except ValueError:
            raise CheckError(f"unparsed window '{args.window}'") from None
        if len(window) != 4 or window[0] >= window[2] or window[1] >= window[3]:
            raise CheckError(f"window '{args.window}' is not x0,y0,x1,y1 with x0 < x1 and y0 < y1")
    vertical_cuts = all_cuts(horizontal, window)
    horizontal_cuts = all_cuts(vertical, window)
    if not vertical_cuts or not horizontal_cuts:
        raise CheckError("the window holds no gcell line in one of the directions")
    worst_vertical = max(vertical_cuts, key=lambda cut: (cut.share, cut.demand))
    worst_horizontal = max(horizontal_cuts, key=lambda cut: (cut.share, cut.demand))
    busiest = max(vertical_cuts, key=lambda cut: (cut.bus, cut.share))

    print(f"guides {args.guide}: {wires} wires crossing gcell lines")
    print(f"DEF {args.layout_def}: {len(layout.nets)} nets, {len(layout.placed_macros)} macros, "
          f"{len(layout.obstructions)} obstructions")
    print(f"gcells {len(column_edges) - 1} x {len(row_edges) - 1}; routing layers {args.layers}; adjustment "
          + ", ".join(f"{name} {100 * value:.0f}%" for name, value in adjust.items()))
    print(f"window {', '.join(microns(value, units) for value in window)} um")
    if args.bus_from:
        print(f"bus {args.bus_from}* to {args.bus_to}*: {len(layout.bus_groups)} bits on {layout.bus_nets} nets")
    print()
    print("every gcell edge of the die, by layer")
    print(f"  {'layer':6} {'direction':10} {'free':>9} {'capacity':>9} {'demand':>9} {'share':>7}")
    for plane in (horizontal, vertical):
        for layer in plane.layers:
            free = sum(sum(row) for row in plane.free[layer.name])
            capacity = sum(sum(row) for row in plane.capacity[layer.name])
            demand = sum(sum(row) for row in plane.demand[layer.name])
            share = f"{100 * demand / capacity:6.2f}%" if capacity else "      -"
            print(f"  {layer.name:6} {plane.direction.lower():10} {free:9d} {capacity:9d} {demand:9d} {share}")
    print()
    for line in cut_table(worst_vertical, units, "worst vertical cut", "x"):
        print(line)
    if args.bus_from:
        print(f"  bus crossings {bus_rows(horizontal, worst_vertical, units)}")
        print()
        for line in cut_table(busiest, units, "vertical cut with the most bus crossings", "x"):
            print(line)
        print(f"  bus crossings {bus_rows(horizontal, busiest, units)}")
    print()
    for line in cut_table(worst_horizontal, units, "worst horizontal cut", "y"):
        print(line)
    print()

    usage, overflow = gcell_usage(horizontal, vertical)
    ranked = sorted(((overflow[row][column], usage[row][column], row, column)
                     for row in range(len(usage)) for column in range(len(usage[0]))), reverse=True)[:args.hottest]
    print("hottest gcells, by tracks over capacity on their worst edge")
    for excess, value, row, column in ranked:
        share = f"{100 * value:6.1f}%" if value < 2.0 else "no capacity"
        print(f"  ({microns(column_edges[column], units)}, {microns(row_edges[row], units)}) "
              f"({microns(column_edges[column + 1], units)}, {microns(row_edges[row + 1], units)}) um "
              f"{excess:+3d} tracks {share}")
    if args.png:
        note = (f"Congestion map written by scripts/route_cuts.py from {Path(args.guide).parent.name}/{Path(args.guide).name} "
                f"and {Path(args.layout_def).parent.name}/{Path(args.layout_def).name}")
        write_picture(args.png, usage, [(row, column) for _, _, row, column in ranked],
                      [box for _, box in layout.placed_macros],
                      [("x", worst_vertical.position), ("y", worst_horizontal.position)], (column_edges, row_edges), note)
        print(f"picture {args.png}")
    if args.profile:
        write_profile(args.profile, vertical_cuts, horizontal_cuts, units)
        print(f"profile {args.profile}")
    print(f"{NAME}: done (worst vertical cut at x = {microns(worst_vertical.position, units)} um, "
          f"{100 * worst_vertical.share:.1f}% of {worst_vertical.capacity} tracks)")
    return 0


if __name__ == "__main__":
    layout_data.run(NAME, main)

#!/usr/bin/env python3
"""Compare this hand-off with the previous release's: what an integrator must find unchanged, and what moved."""

import argparse
import bisect
import csv
import difflib
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

import layout_data

CHECK = "release diff"
TOP = "ipred"

# A LEF comment that names only the writer, its version or a date
BANNER = re.compile(r"^\s*#.*(generated|written|created|\bdate\b|\d{4}-\d{2}-\d{2}|\d{1,2}:\d{2}:\d{2})", re.I)

ADDED_KINDS = (("spare_*", "spare_"), ("u_ahb.u_revision.*", "u_ahb.u_revision."), ("eco_rev_*", "eco_rev_"),
               ("other", ""))
INTERFACES = (("clocks and reset", r"^(clk|hclk|rst_n)$"), ("descriptor", r"^desc_"), ("prediction", r"^pred_"),
              ("writeback", r"^wb_"), ("AHB-Lite", r"^h"), ("scan", r"^scan_"), ("other", r""))
BOUNDARY = db.LayerInfo(235, 0)
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def interface(pin):
    return next(name for name, pattern in INTERFACES if re.match(pattern, pin))


def added_kind(name):
    return next(label for label, prefix in ADDED_KINDS if name.startswith(prefix))


def number(value):
    return f"{value:,}"


# LEF

def compare_lef(previous, current, problems, notes):
    texts = []
    ignored = []
    for path in (previous, current):
        with layout_data.opened(path) as handle:
            lines = handle.read().splitlines()
        kept = [(index, line) for index, line in enumerate(lines, 1) if not BANNER.match(line)]
        ignored.append([(index, line) for index, line in enumerate(lines, 1) if BANNER.match(line)])
        texts.append((lines, kept))
        if not kept:
            raise layout_data.CheckError(f"{path}: empty")
    for label, lines in zip(("previous", "current"), ignored):
        for index, line in lines:
            notes.append(f"LEF {label}: line {index} ignored: {line.strip()}")

    before = [line for _, line in texts[0][1]]
    after = [line for _, line in texts[1][1]]
    if before != after:
        pins = set()
        for tag, first, last, _, _ in difflib.SequenceMatcher(None, before, after, autojunk=False).get_opcodes():
            if tag == "equal":
                continue
            for index in range(first, max(last, first + 1)):
                owner = next((" ".join(line.split()[:2]) for line in reversed(before[:index + 1])
                              if line.split()[:1] in (["PIN"], ["MACRO"], ["OBS"])), "header")
                pins.add(owner)
        diff = list(difflib.unified_diff(before, after, "previous", "current", n=0, lineterm=""))
        changed = sum(1 for line in diff[2:] if line[:1] in "+-")
        problems.append(f"LEF differs in {changed} lines, within {', '.join(sorted(pins)[:8])}")
        notes.extend(f"LEF diff: {line}" for line in diff[2:14])
        result = "differs"
    else:
        result = "identical"
    lines_ignored = sorted({index for lines in ignored for index, _ in lines})
    if lines_ignored:
        result += f", line {', '.join(map(str, lines_ignored))} (writer banner) ignored"
    return f"{number(len(texts[0][0]))} lines", f"{number(len(texts[1][0]))} lines", result


# LEF of a derivative

RECT = re.compile(r"^RECT (?:MASK \d+ )?(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;$")
SUPPLY = ("POWER", "GROUND")


class Macro:
    """A block LEF with its outline and shapes apart from every other line, each kept with its section."""

    def __init__(self, path, notes, label):
        with layout_data.opened(path) as handle:
            lines = handle.read().splitlines()
        self.path = path
        self.lines = len(lines)
        self.banners = []
        self.units = None
        self.size = None
        self.skeleton = []
        self.pins = {}
        self.uses = {}
        self.obstructions = {}
        section, layer = "header", None
        for index, line in enumerate(lines, 1):
            words = line.split()
            if BANNER.match(line):
                notes.append(f"LEF {label}: line {index} ignored: {line.strip()}")
                self.banners.append(index)
                continue
            if not words:
                continue
            if words[0] == "RECT":
                match = RECT.match(" ".join(words))
                if not match or layer is None or section in ("header", "MACRO"):
                    raise layout_data.CheckError(f"{path}:{index}: unparsed shape {line.strip()!r}")
                shape = (layer, *(self.dbu(value, index) for value in match.groups()))
                (self.obstructions.setdefault(layer, []) if section == "OBS" else self.pins[section]).append(shape)
                continue
            if words[0] == "SIZE" and section == "MACRO":
                if len(words) != 5 or words[2] != "BY" or self.size is not None:
                    raise layout_data.CheckError(f"{path}:{index}: unparsed outline {line.strip()!r}")
                self.size = (self.dbu(words[1], index), self.dbu(words[3], index))
                continue
            self.skeleton.append((section, " ".join(words)))
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) > 2:
                self.units = float(words[2])
            elif words[0] == "MACRO":
                section = "MACRO"
            elif words[0] == "PIN" and section == "MACRO":
                section, layer = words[1], None
                self.pins[section] = []
            elif words[0] == "OBS" and section == "MACRO":
                section, layer = "OBS", None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "USE" and section in self.pins:
                self.uses[section] = words[1]
            elif words[0] == "END" and (section == "OBS" and len(words) == 1 or words[1:2] == [section]):
                section = "MACRO"
            elif words[0] == "END" and section == "MACRO":
                section = "footer"
        if self.size is None or not self.pins:
            raise layout_data.CheckError(f"{path}: no macro SIZE or no PIN")

    def dbu(self, text, index):
        if self.units is None:
            raise layout_data.CheckError(f"{self.path}:{index}: a shape before the database units")
        try:
            return round(float(text) * self.units)
        except ValueError:
            raise layout_data.CheckError(f"{self.path}:{index}: {text!r} is not a number") from None

    def um(self, value):
        return f"{value / self.units:.3f}"

    def shape(self, shape, layer=True):
        box = f"({', '.join(self.um(value) for value in shape[1:])})"
        return f"{shape[0]} {box}" if layer else box

    def edge(self, shapes):
        width, height = self.size
        x = sum(left + right for _, left, _, right, _ in shapes) / 2 / len(shapes)
        y = sum(bottom + top for _, _, bottom, _, top in shapes) / 2 / len(shapes)
        distances = {"south": y, "north": height - y, "west": x, "east": width - x}
        return min(distances, key=distances.get)

    def supply_top(self):
        tops = [top for name, shapes in self.pins.items() if self.uses.get(name) in SUPPLY for *_, top in shapes]
        return max(tops) if tops else self.size[1]


def compare_lef_derivative(previous, current, problems, notes):
    """The same macro on a lower die: north pins follow the top edge, supply straps end lower and obstruction
    straps above them go, everything else as before."""
    before = Macro(previous, notes, "previous")
    after = Macro(current, notes, "current")
    if before.units != after.units:
        raise layout_data.CheckError(f"database units {after.units}, previously {before.units}")
    width, height = before.size
    shift = after.size[1] - height
    if after.size[0] != width:
        problems.append(f"LEF die width {after.um(after.size[0])} um, previously {before.um(width)}")
    if after.size[1] <= 0:
        problems.append(f"LEF die height {after.um(after.size[1])} um")

    # Lines other than the outline and the shapes
    lines_before = [text for _, text in before.skeleton]
    lines_after = [text for _, text in after.skeleton]
    if lines_before != lines_after:
        sections = set()
        for tag, first, last, _, _ in difflib.SequenceMatcher(None, lines_before, lines_after,
                                                              autojunk=False).get_opcodes():
            if tag != "equal":
                sections.update(before.skeleton[index][0] for index in range(first, min(max(last, first + 1),
                                                                                        len(before.skeleton))))
        diff = list(difflib.unified_diff(lines_before, lines_after, "previous", "current", n=0, lineterm=""))
        changed = sum(1 for line in diff[2:] if line[:1] in "+-")
        problems.append(f"LEF differs in {changed} lines apart from the outline and the shapes, within "
                        f"{', '.join(sorted(sections)[:8])}")
        notes.extend(f"LEF diff: {line}" for line in diff[2:14])

    gone = sorted(set(before.pins) - set(after.pins))
    added = sorted(set(after.pins) - set(before.pins))
    for label, names in (("no pin", gone), ("new pins", added)):
        if names:
            problems.append(f"LEF has {label} {', '.join(names[:5])}"
                            + (f" and {len(names) - 5} more" if len(names) > 5 else ""))

    # Signal pins: north ones move with the top edge, the others stay
    moved = Counter()
    kept = Counter()
    for name in sorted(set(before.pins) & set(after.pins)):
        if before.uses.get(name) in SUPPLY:
            continue
        shapes = before.pins[name]
        north = bool(shapes) and all(top == height for *_, top in shapes)
        edge = "north" if north else before.edge(shapes) if shapes else "unplaced"
        expected = [(layer, left, bottom + shift, right, top + shift) for layer, left, bottom, right, top in shapes] \
            if north else shapes
        group = "north" if north else "other"
        kept[group] += 1
        if after.pins[name] != expected:
            moved[group] += 1
            problems.append(f"LEF {edge} pin {name} at {'; '.join(after.shape(shape) for shape in after.pins[name])}, "
                            f"expected at {'; '.join(after.shape(shape) for shape in expected)}")

    # Supply pins: every strap keeps its layer, x, width and foot, and ends inside the die
    straps = [0, 0]
    shortened = []
    for name in sorted(set(before.pins) & set(after.pins)):
        if before.uses.get(name) not in SUPPLY:
            continue
        shapes_before, shapes_after = before.pins[name], after.pins[name]
        straps[0] += len(shapes_before)
        straps[1] += len(shapes_after)
        if len(shapes_before) != len(shapes_after):
            problems.append(f"LEF supply pin {name} has {len(shapes_after)} straps, previously {len(shapes_before)}")
        for old, new in zip(shapes_before, shapes_after):
            if old[:4] != new[:4]:
                problems.append(f"LEF supply pin {name}: strap {before.shape(old)} is now {after.shape(new)}, "
                                "its layer, x, width or foot changed")
            elif new[4] <= new[2] or new[4] > after.size[1]:
                problems.append(f"LEF supply pin {name}: strap {after.shape(new)} does not end inside the die")
            else:
                shortened.append(old[4] - new[4])

    # Obstructions: whole-die ones follow the die, strap ones may only go above the supply straps' top
    die_before = (0, 0, width, height)
    die_after = (0, 0, *after.size)
    limit = after.supply_top()
    removed = 0
    counts = [0, 0]
    for layer in sorted(set(before.obstructions) | set(after.obstructions)):
        shapes_before = before.obstructions.get(layer, [])
        shapes_after = after.obstructions.get(layer, [])
        counts[0] += len(shapes_before)
        counts[1] += len(shapes_after)
        whole_before = sum(tuple(shape[1:]) == die_before for shape in shapes_before)
        whole_after = sum(tuple(shape[1:]) == die_after for shape in shapes_after)
        if whole_before != whole_after:
            problems.append(f"LEF OBS {layer}: {whole_after} rectangles cover the die, previously {whole_before}")
        rest_before = Counter(shape for shape in shapes_before if tuple(shape[1:]) != die_before)
        rest_after = Counter(shape for shape in shapes_after if tuple(shape[1:]) != die_after)
        new = sorted((rest_after - rest_before).elements())
        if new:
            problems.append(f"LEF OBS {layer}: {len(new)} rectangles new or moved, such as "
                            f"{after.shape(new[0], False)}")
        outside = [shape for shape in rest_after.elements() if shape[3] > width or shape[4] > after.size[1]]
        if outside:
            problems.append(f"LEF OBS {layer}: {len(outside)} rectangles reach beyond the die, such as "
                            f"{after.shape(outside[0], False)}")
        vanished = sorted((rest_before - rest_after).elements(), key=lambda shape: shape[2])
        below = [shape for shape in vanished if shape[4] <= limit]
        if below:
            problems.append(f"LEF OBS {layer}: {len(below)} rectangles gone below the supply straps' top at "
                            f"{after.um(limit)} um, such as {before.shape(below[0], False)}")
        for shape in vanished:
            if shape[4] > limit:
                removed += 1
                notes.append(f"LEF OBS {layer}: {before.shape(shape, False)} gone above the supply straps' top")

    banner = f", line {', '.join(map(str, sorted(set(before.banners + after.banners))))} (writer banner) ignored" \
        if before.banners or after.banners else ""
    same = lines_before == lines_after and not gone and not added
    rows = [("LEF", f"{number(before.lines)} lines", f"{number(after.lines)} lines",
             ("identical apart from outline and shapes" if same else "differs") + banner),
            ("  die (um)", f"{before.um(width)} x {before.um(height)}", f"{after.um(after.size[0])} x "
             f"{after.um(after.size[1])}", f"{after.um(shift)} high" if after.size[0] == width else "differs"),
            ("  south, east and west pins", number(kept["other"]), number(kept["other"]),
             "in place" if not moved["other"] else f"{moved['other']} moved"),
            ("  north pins", number(kept["north"]), number(kept["north"]),
             f"follow the top edge ({after.um(shift)})" if not moved["north"] else f"{moved['north']} moved"),
            ("  supply straps", number(straps[0]), number(straps[1]),
             f"layer, x and width kept, {after.um(min(shortened))}"
             + (f" to {after.um(max(shortened))}" if max(shortened) != min(shortened) else "") + " um shorter"
             if shortened else "none kept"),
            ("  obstruction rectangles", number(counts[0]), number(counts[1]),
             f"{removed} gone above the supply straps")]
    return rows, after.size[1] / after.units, shift / after.units


# Pin table

def read_pin_rows(path, notes, label):
    with layout_data.opened(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines, 1):
        if line.startswith("#"):
            notes.append(f"pin table {label}: line {index} ignored: {line[:100]}")
    rows = list(csv.reader((line for line in lines if not line.startswith("#")), delimiter="\t"))
    if len(rows) < 2 or rows[0][:2] != ["index", "pin"]:
        raise layout_data.CheckError(f"{path}: no pin table header")
    return rows[0], rows[1:]


def compare_pins(previous, current, problems, notes):
    header_before, before = read_pin_rows(previous, notes, "previous")
    header_after, after = read_pin_rows(current, notes, "current")
    if header_before != header_after:
        problems.append(f"pin table columns {header_after}, previously {header_before}")
    moved = []
    for row_before, row_after in zip(before, after):
        if row_before != row_after:
            moved.append(f"{' '.join(row_before[1:])} is now {' '.join(row_after[1:])}")
    if len(before) != len(after):
        problems.append(f"pin table has {len(after)} rows, previously {len(before)}")
    if moved:
        problems.append(f"pin table differs in {len(moved)} rows, first: {moved[0]}")
        notes.extend(f"pin table: {line}" for line in moved[:10])
    result = "identical" if not moved and len(before) == len(after) else "differs"
    if any(line.startswith("pin table") and "ignored" in line for line in notes):
        result += ", comment lines ignored"
    return f"{number(len(before))} rows", f"{number(len(after))} rows", result


def compare_pins_derivative(previous, current, height, shift, problems, notes):
    """Every row as before, apart from the y of north pins, which move with the top edge, and of supply straps,
    which stay inside the die."""
    header_before, before = read_pin_rows(previous, notes, "previous")
    header_after, after = read_pin_rows(current, notes, "current")
    if header_before != header_after:
        problems.append(f"pin table columns {header_after}, previously {header_before}")
    if not {"edge", "y_um"} <= set(header_before):
        raise layout_data.CheckError(f"{previous}: no edge or y_um column")
    edge_column, y_column = header_before.index("edge"), header_before.index("y_um")
    moved = []
    lifted = 0
    for row_before, row_after in zip(before, after):
        if len(row_before) != len(header_before) or len(row_after) != len(header_before):
            raise layout_data.CheckError(f"pin table row {row_before[:2]} or {row_after[:2]} has another length "
                                         "than the header")
        try:
            y_before, y_after = float(row_before[y_column]), float(row_after[y_column])
        except ValueError:
            raise layout_data.CheckError(f"pin table row {row_before[:2]} or {row_after[:2]} has no y") from None
        edge = row_before[edge_column]
        if edge == "north":
            held = abs(y_after - y_before - shift) < 0.0011
            lifted += 1
        elif edge == "area":
            held = 0 < y_after < height
        else:
            held = y_after == y_before
        rest_before = row_before[:y_column] + row_before[y_column + 1:]
        rest_after = row_after[:y_column] + row_after[y_column + 1:]
        if rest_before != rest_after or not held:
            moved.append(f"{' '.join(row_before[1:])} is now {' '.join(row_after[1:])}")
    if len(before) != len(after):
        problems.append(f"pin table has {len(after)} rows, previously {len(before)}")
    if moved:
        problems.append(f"pin table differs in {len(moved)} rows beyond the north pins' and supply straps' y, "
                        f"first: {moved[0]}")
        notes.extend(f"pin table: {line}" for line in moved[:10])
    same = not moved and len(before) == len(after)
    result = f"{lifted} north pins {shift:+.3f} um in y, the rest in place" if same else "differs"
    return f"{number(len(before))} rows", f"{number(len(after))} rows", result


# Netlist

def compare_netlists(previous, current, problems, notes):
    before = layout_data.Netlist(previous)
    after = layout_data.Netlist(current)
    if before.top != after.top:
        problems.append(f"netlist top module {after.top}, previously {before.top}")
    if before.ports != after.ports:
        differ = sorted(set(before.ports.items()) ^ set(after.ports.items()))
        problems.append(f"netlist ports differ in {len(differ)} bits, such as {differ[0][0]}")

    removed = sorted(set(before.instances) - set(after.instances))
    remastered = sorted(name for name, (cell, _) in before.instances.items()
                        if name in after.instances and after.instances[name][0] != cell)
    rewired = sorted(name for name, (_, pins) in before.instances.items()
                     if name in after.instances and after.instances[name][1] != pins)
    if removed:
        problems.append(f"{len(removed)} instances of the previous netlist are gone, such as {removed[0]}")
    if remastered:
        name = remastered[0]
        problems.append(f"{len(remastered)} instances have another cell, such as {name} "
                        f"({before.instances[name][0]} to {after.instances[name][0]})")

    added = {label: Counter() for label, _ in ADDED_KINDS}
    for name in sorted(set(after.instances) - set(before.instances)):
        added[added_kind(name)][after.instances[name][0]] += 1
        if added_kind(name) == "other":
            notes.append(f"netlist: added instance {name} ({after.instances[name][0]})")
    for name in rewired[:10]:
        changed = sorted(pin for pin in set(before.instances[name][1]) | set(after.instances[name][1])
                         if before.instances[name][1].get(pin) != after.instances[name][1].get(pin))
        notes.append(f"netlist: {name} reconnected at {', '.join(changed)}")

    summary = ", ".join(f"+{sum(cells.values())} {label}" for label, cells in added.items())
    result = f"{summary}, {len(removed)} removed, {len(remastered)} with another cell"
    return (f"{number(len(before.instances))} instances", f"{number(len(after.instances))} instances", result,
            added, len(rewired))


def compare_netlists_base(previous, current, problems, notes):
    """Ports held, instances and cells only counted: a new synthesis renames and re-masters every cell."""
    before = layout_data.Netlist(previous)
    after = layout_data.Netlist(current)
    if before.top != after.top:
        problems.append(f"netlist top module {after.top}, previously {before.top}")
    if before.ports != after.ports:
        differ = sorted(set(before.ports.items()) ^ set(after.ports.items()))
        problems.append(f"netlist ports differ in {len(differ)} bits, such as {differ[0][0]}")

    common = set(before.instances) & set(after.instances)
    removed = len(before.instances) - len(common)
    added = len(after.instances) - len(common)
    remastered = sorted(name for name in common if before.instances[name][0] != after.instances[name][0])
    kept = len(common) - len(remastered)
    for name in remastered[:5]:
        notes.append(f"netlist: {name} is now {after.instances[name][0]}, previously {before.instances[name][0]}")

    cells_before = Counter(cell for cell, _ in before.instances.values())
    cells_after = Counter(cell for cell, _ in after.instances.values())
    rows = [("simulation netlist", f"{number(len(before.instances))} instances",
             f"{number(len(after.instances))} instances", f"{len(after.instances) - len(before.instances):+,}"),
            ("  kept with name and cell", "", "", number(kept)),
            ("  removed", "", "", number(removed)),
            ("  added", "", "", number(added)),
            ("  with another cell", "", "", number(len(remastered))),
            ("  cells used", number(len(cells_before)), number(len(cells_after)),
             f"{len(set(cells_before) - set(cells_after))} dropped, {len(set(cells_after) - set(cells_before))} new")]
    masters = sorted((cell for cell in set(cells_before) | set(cells_after) if cells_before[cell] != cells_after[cell]),
                     key=lambda cell: (-abs(cells_after[cell] - cells_before[cell]), cell))
    counts = [(cell, number(cells_before[cell]), number(cells_after[cell]), f"{cells_after[cell] - cells_before[cell]:+,}")
              for cell in masters]
    return rows, counts


# GDS

def read_gds(path):
    if not Path(path).is_file():
        raise layout_data.CheckError(f"no file at {path}")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise layout_data.CheckError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    index = layout.find_layer(BOUNDARY)
    boxes = [shape.dbbox() for shape in top.shapes(index).each()] if index is not None else []
    if len(boxes) != 1:
        raise layout_data.CheckError(f"{path}: {len(boxes)} shapes on the boundary layer {BOUNDARY}, not one")
    kinds = Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.upper().startswith("VIA"):
            kind = "vias"
        elif name.startswith(PHYSICAL) or name.endswith("_DEF_FILL"):
            kind = "fill, decap, tap and metal fill cells"
        else:
            kind = "logic cells" if "_ASAP7_" in name else "macros"
        kinds[kind] += instance.size() if instance.is_regular_array() else 1
    return top.name, boxes[0], kinds


def compare_gds(previous, current, problems, height=None):
    """The die box as before, or with its top at height for a derivative."""
    top_before, box_before, kinds_before = read_gds(previous)
    top_after, box_after, kinds_after = read_gds(current)
    if top_before != top_after or top_after != TOP:
        problems.append(f"GDS top cell {top_after}, previously {top_before}")
    expected = box_before if height is None else db.DBox(box_before.left, box_before.bottom, box_before.right, height)
    corners = [(round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
               for box in (expected, box_after)]
    if corners[0] != corners[1]:
        problems.append(f"GDS die box {box_after}, expected {expected}")
    result = "same" if box_before == box_after else "top follows the LEF" if corners[0] == corners[1] else "differs"
    rows = [("GDS top cell", top_before, top_after, "same" if top_before == top_after else "differs"),
            ("GDS die box (um)", str(box_before), str(box_after), result)]
    total_before, total_after = sum(kinds_before.values()), sum(kinds_after.values())
    rows.append(("GDS references in the top", number(total_before), number(total_after),
                 f"{total_after - total_before:+,}"))
    for kind in ("logic cells", "fill, decap, tap and metal fill cells", "macros", "vias"):
        before, after = kinds_before.get(kind, 0), kinds_after.get(kind, 0)
        rows.append((f"  of them {kind}", number(before), number(after), f"{after - before:+,}"))
    return rows


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(path):
    with layout_data.opened(path) as handle:
        text = handle.read()
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise layout_data.CheckError(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        word = match.group(0)
        position = match.end()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            found.append(word)
    return found


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    words = tokens(path)
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise layout_data.CheckError(f"{path}: unbalanced braces")
            index += 1
            continue
        following = words[index + 1] if index + 1 < len(words) else None
        if following == ":":
            end = words.index(";", index)
            if {"{", "}", ":"} & set(words[index + 2:end]):
                raise layout_data.CheckError(f"{path}: attribute {word} has no end")
            stack[-1].attributes[word] = " ".join(unquote(part) for part in words[index + 2:end])
            index = end + 1
        elif following == "(":
            close = words.index(")", index)
            args = [unquote(part) for part in words[index + 2:close] if part != ","]
            after = words[close + 1] if close + 1 < len(words) else None
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].complex[word] = args
                index = close + 2 if after == ";" else close + 1
        else:
            raise layout_data.CheckError(f"{path}: unparsed statement at {' '.join(words[index:index + 4])!r}")
    if len(stack) != 1:
        raise layout_data.CheckError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise layout_data.CheckError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def floats(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Table:
    def __init__(self, axes, values):
        self.axes = axes
        self.values = values

    def at(self, point):
        """Value at a point, linear between the table's points and beyond its edges."""
        if not self.axes:
            return self.values[0][0]
        weights = []
        for axis, value in zip(self.axes, point):
            if len(axis) == 1:
                weights.append([(0, 1.0)])
                continue
            upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
            low, high = axis[upper - 1], axis[upper]
            share = (value - low) / (high - low)
            weights.append([(upper - 1, 1.0 - share), (upper, share)])
        if len(weights) == 1:
            return sum(weight * self.values[0][column] for column, weight in weights[0])
        return sum(wr * wc * self.values[row][column] for row, wr in weights[0] for column, wc in weights[1])

    def points(self):
        if not self.axes:
            return [((), 0, 0)]
        if len(self.axes) == 1:
            return [((value,), 0, column) for column, value in enumerate(self.axes[0])]
        return [((first, second), row, column) for row, first in enumerate(self.axes[0])
                for column, second in enumerate(self.axes[1])]


def read_model(path):
    library = parse_liberty(path)
    time_unit = library.attributes.get("time_unit")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(time_unit)
    if scale is None:
        raise layout_data.CheckError(f"{path}: time unit {time_unit}")
    templates = {}
    for group in library.find("lu_table_template"):
        axes = [floats(group.complex[key][0]) for key in ("index_1", "index_2", "index_3") if key in group.complex]
        templates[group.args[0]] = axes
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].args[0] != TOP:
        raise layout_data.CheckError(f"{path}: cells {[cell.args for cell in cells]}, expected only {TOP}")
    cell = cells[0]

    types = {group.args[0]: tuple(group.attributes.get(field) for field in ("bit_width", "bit_from", "bit_to"))
             for group in library.find("type")}
    buses = {bus.args[0]: (bus.attributes.get("direction"), *types.get(bus.attributes.get("bus_type"), (None,) * 3),
                           tuple(sorted(pin.args[0] for pin in bus.find("pin"))))
             for bus in cell.find("bus")}

    pin_groups = cell.find("pin")
    for bus in cell.find("bus"):
        if bus.find("timing"):
            raise layout_data.CheckError(f"{path}: bus {bus.args[0]} carries timing of its own")
        pin_groups += bus.find("pin")
    pins = {}
    arcs = {}
    for pin in pin_groups:
        name = pin.args[0]
        pins[name] = (pin.attributes.get("direction"), pin.attributes.get("clock", "false"),
                      float(pin.attributes.get("capacitance", "nan")))
        seen = Counter()
        for timing in pin.find("timing"):
            key = tuple(timing.attributes.get(field, "") for field in
                        ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when"))
            seen[key] += 1
            for table in timing.groups:
                if "values" not in table.complex:
                    continue
                template = table.args[0] if table.args else "scalar"
                axes = [] if template == "scalar" else list(templates.get(template, []))
                if template != "scalar" and template not in templates:
                    raise layout_data.CheckError(f"{path}: pin {name} uses template {template}, which is not defined")
                for number_, key_name in enumerate(("index_1", "index_2", "index_3")):
                    if key_name in table.complex:
                        axes[number_] = floats(table.complex[key_name][0])
                values = [[value * scale for value in floats(row)] for row in table.complex["values"]]
                shape = [len(values), len(values[0])] if len(axes) == 2 else [len(values[0])] if axes else []
                if shape != [len(axis) for axis in axes] or len({len(row) for row in values}) != 1:
                    raise layout_data.CheckError(f"{path}: pin {name} has a {table.kind} table of another shape "
                                                 f"than its index")
                arcs[(name, *key, seen[key], table.kind)] = Table(axes, values)
    if not pins:
        raise layout_data.CheckError(f"{path}: no pin")
    area = cell.attributes.get("area")
    leakage = cell.attributes.get("cell_leakage_power")
    if leakage is None and cell.find("leakage_power"):
        leakage = " + ".join(group.attributes.get("value", "?") for group in cell.find("leakage_power"))
    return pins, arcs, area, leakage, library.attributes.get("leakage_power_unit", ""), buses


def compare_corner(corner, previous, current, problems, notes, mode="eco"):
    pins_before, arcs_before, area_before, leakage_before, unit_before, buses_before = read_model(previous)
    pins_after, arcs_after, area_after, leakage_after, unit_after, buses_after = read_model(current)

    differ = sorted(name for name in set(pins_before) | set(pins_after)
                    if pins_before.get(name, (None,) * 3)[:2] != pins_after.get(name, (None,) * 3)[:2])
    for name in differ[:10]:
        notes.append(f"{corner}: pin {name} was {pins_before.get(name, ('absent',))[:2]}, "
                     f"is {pins_after.get(name, ('absent',))[:2]}")
    if differ:
        problems.append(f"{corner}: {len(differ)} Liberty pins differ in name, direction or clock, such as {differ[0]}")

    # Largest change of any table value, by interface and direction
    moves = {}
    reshaped = 0
    for key, table in arcs_before.items():
        other = arcs_after.get(key)
        if other is None:
            continue
        worst = moves.setdefault((interface(key[0]), pins_before[key[0]][0]), empty_move())
        worst["tables"] += 1
        same_axes = table.axes == other.axes
        reshaped += not same_axes
        for point, row, column in table.points():
            value = table.values[row][column]
            moved = (other.values[row][column] if same_axes else other.at(point)) - value
            if abs(moved) > abs(worst["value"][0]):
                worst["value"] = (moved, key, value)
    gone = sorted(set(arcs_before) - set(arcs_after))
    new = sorted(set(arcs_after) - set(arcs_before))
    for key in gone[:5]:
        notes.append(f"{corner}: table gone: {' '.join(str(part) for part in key if part != '')}")
    for key in new[:5]:
        notes.append(f"{corner}: table added: {' '.join(str(part) for part in key if part != '')}")
    if reshaped:
        notes.append(f"{corner}: {reshaped} tables have other index values; the current table is read at the "
                     "previous points")

    for name in set(pins_before) & set(pins_after):
        moved = pins_after[name][2] - pins_before[name][2]
        worst = moves.setdefault((interface(name), pins_before[name][0]), empty_move())
        if abs(moved) > abs(worst["capacitance"][0]):
            worst["capacitance"] = (moved, name)

    summary = [(f"{corner} Liberty pins", number(len(pins_before)), number(len(pins_after)),
                "identical" if not differ else f"{len(differ)} differ"),
               (f"{corner} Liberty tables", number(len(arcs_before)), number(len(arcs_after)),
                f"{len(gone)} gone, {len(new)} added"),
               (f"{corner} area (um2)", area_before or "none", area_after or "none", area_change(area_before, area_after)),
               (f"{corner} leakage ({unit_after or unit_before or 'no unit'})",
                leakage_before or "not in the model", leakage_after or "not in the model",
                "-" if leakage_before == leakage_after else "differs")]
    if mode in ("base", "derivative"):
        summary[1:1] = base_liberty_rows(corner, buses_before, buses_after, arcs_before, arcs_after, problems, notes,
                                         hold_arcs=mode == "derivative")
    return summary, moves


def base_liberty_rows(corner, buses_before, buses_after, arcs_before, arcs_after, problems, notes, hold_arcs=False):
    """Buses held by name, direction, width and bits, and timing arcs counted, or held with hold_arcs."""
    for label, buses in (("previous", buses_before), ("current", buses_after)):
        untyped = sorted(name for name, bus in buses.items() if bus[1] is None)
        if untyped:
            problems.append(f"{corner} {label}: bus {untyped[0]} has no bus_type with a bit_width")
    differ = sorted(name for name in set(buses_before) | set(buses_after)
                    if buses_before.get(name) != buses_after.get(name))
    for name in differ[:10]:
        was, now = buses_before.get(name), buses_after.get(name)
        notes.append(f"{corner}: bus {name} was {was[:4] if was else 'absent'}, is {now[:4] if now else 'absent'}"
                     + (", other bits" if was and now and was[:4] == now[:4] else ""))
    if differ:
        problems.append(f"{corner}: {len(differ)} Liberty buses differ in name, direction, width or bits, "
                        f"such as {differ[0]}")

    # An arc is one timing group, whatever tables it holds
    arcs_old = {key[:-1] for key in arcs_before}
    arcs_new = {key[:-1] for key in arcs_after}
    for label, keys in (("arc removed", arcs_old - arcs_new), ("arc added", arcs_new - arcs_old)):
        for key in sorted(keys)[:5]:
            notes.append(f"{corner}: {label}: {' '.join(str(part) for part in key if part != '')}")
        if hold_arcs and keys:
            first = " ".join(str(part) for part in sorted(keys)[0] if part != "")
            problems.append(f"{corner}: {len(keys)} Liberty {label.replace('arc ', 'arcs ')}, such as {first}")
    return [(f"{corner} Liberty buses", number(len(buses_before)), number(len(buses_after)),
             "identical" if not differ else f"{len(differ)} differ"),
            (f"{corner} Liberty arcs", number(len(arcs_old)), number(len(arcs_new)),
             f"{len(arcs_old - arcs_new)} removed, {len(arcs_new - arcs_old)} added")]


def empty_move():
    return {"tables": 0, "value": (0.0, None, None), "capacitance": (0.0, None)}


def arc_rows(corners, moves, old):
    """One row per interface and direction, with the change at every corner and where the largest one lies."""
    rows = []
    for side in [(group, direction) for group, _ in INTERFACES for direction in ("input", "output")]:
        found = [(corner, moves[corner][side]) for corner in corners if side in moves[corner]]
        if not found:
            continue
        changes = [f"{worst['value'][0]:+.2f}" for _, worst in found]
        corner, worst = max(found, key=lambda item: abs(item[1]["value"][0]))
        moved, key, value = worst["value"]
        if key is None or abs(moved) < 0.005:
            place, shown = "-", "-"
        else:
            place = f"{corner}: ``{key[0]}`` {key[2]}" + (f" from ``{key[1]}``" if key[1] and key[1] != key[0] else "")
            place += f" {key[-1]}" + (" (early)" if key[4] else "")
            shown = f"{value:.2f}"
        capacitance, pin = max((worst["capacitance"] for _, worst in found), key=lambda item: abs(item[0]))
        rows.append((f"{side[0]} {side[1]}s", number(found[0][1]["tables"]), *changes, place, shown,
                     f"{capacitance:+.4f} (``{pin}``)" if abs(capacitance) >= 0.00005 else "+0.0000"))
    return ("interface", "tables", *corners, "largest change", old, "capacitance"), rows


def area_change(before, after):
    try:
        return f"{float(after) - float(before):+.3f}"
    except (TypeError, ValueError):
        return "not comparable"


# Report

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--previous", required=True, help="hand-off folder of the previous release")
    parser.add_argument("--current", required=True, help="hand-off folder of this release")
    parser.add_argument("--names", nargs=2, default=("previous", "current"), metavar=("PREVIOUS", "CURRENT"))
    parser.add_argument("--corners", nargs="+", default=("ss", "ff", "tt"))
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    parser.add_argument("--mode", choices=("eco", "base", "derivative"), default="eco",
                        help="eco: every previous instance kept with its cell; base: a new synthesis, the netlist "
                             "and the timing arcs only reported; derivative: a new synthesis on a lower die behind "
                             "the same south edge, the timing arcs held")
    args = parser.parse_args()

    previous, current = Path(args.previous), Path(args.current)
    if previous.resolve() == current.resolve():
        raise layout_data.CheckError(f"{previous} is compared with itself")
    problems = []
    notes = []
    views = []
    height = None
    if args.mode == "derivative":
        rows, height, shift = compare_lef_derivative(previous / "ipred.lef", current / "ipred.lef", problems, notes)
        views += rows
        views.append(("pin table", *compare_pins_derivative(previous / "ipred_pins.tsv", current / "ipred_pins.tsv",
                                                            height, shift, problems, notes)))
    else:
        views.append(("LEF", *compare_lef(previous / "ipred.lef", current / "ipred.lef", problems, notes)))
        views.append(("pin table", *compare_pins(previous / "ipred_pins.tsv", current / "ipred_pins.tsv", problems,
                                                 notes)))
    if args.mode == "eco":
        *netlist, added, rewired = compare_netlists(previous / "ipred.v", current / "ipred.v", problems, notes)
        views.append(("simulation netlist", *netlist))
        views.append((f"  instances of {args.names[0]} reconnected", "", "", number(rewired)))
    else:
        netlist, masters = compare_netlists_base(previous / "ipred.v", current / "ipred.v", problems, notes)
        views += netlist
    views += compare_gds(previous / "ipred.gds", current / "ipred.gds", problems, height)
    moves = {}
    for corner in args.corners:
        summary, moves[corner.upper()] = compare_corner(corner.upper(), previous / f"ipred_{corner}.lib",
                                                         current / f"ipred_{corner}.lib", problems, notes, args.mode)
        views += summary

    old, new = args.names
    title = f"Release {new} against {old}" if args.names != ("previous", "current") else "Hand-off against the previous"
    if args.mode == "base":
        title += ", base layers respun"
    elif args.mode == "derivative":
        title += ", base layers respun on a lower die"
    lines = [title, "=" * len(title), ""]
    lines += table(("view", old, new, "change"), views) + [""]
    if args.mode == "eco":
        lines += ["Instances added to the simulation netlist, by name:", ""]
        lines += table(("names", "instances", "cells"),
                       [(f"``{label}``", number(sum(cells.values())),
                         ", ".join(f"{cell} {count}" for cell, count in cells.most_common(4))
                         + (", ..." if len(cells) > 4 else "") if cells else "-")
                        for label, cells in added.items()]) + [""]
    elif masters:
        lines += ["Instances of each cell in the simulation netlist, where the count changed:", ""]
        lines += table(("cell", old, new, "change"), masters) + [""]
    else:
        lines += ["Every cell has as many instances in the simulation netlist as before.", ""]
    lines += ["Largest change of a Liberty table value (ps) at each corner, where the largest of them lies and its "
              f"value in {old}, and the largest change of pin capacitance (fF):", ""]
    lines += table(*arc_rows([corner.upper() for corner in args.corners], moves, old))
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for line in notes:
        print(line)
    for line in lines[3:]:
        print(line)
    corners = ", ".join(corner.upper() for corner in args.corners)
    if args.mode == "derivative":
        return layout_data.finish(CHECK, problems, f"derivative mode: die {height:.3f} um high, south pins, north "
                                  f"pins' x, supply straps' x and width, ports and outline width identical, the same "
                                  f"Liberty pins, buses and arcs at {corners}, netlist reported; {args.table}")
    if args.mode == "base":
        return layout_data.finish(CHECK, problems, f"base mode: LEF, pin table, ports and outline identical, the same "
                                  f"Liberty pins and buses at {corners}, netlist and arcs reported; {args.table}")
    return layout_data.finish(CHECK, problems, f"LEF and pin table identical, no instance of {old} removed or "
                              f"re-mastered, the same Liberty pins at {corners}; "
                              f"{args.table}")


if __name__ == "__main__":
    try:
        layout_data.run(CHECK, main)
    except Exception as error:
        print(f"{CHECK}: FAIL (cannot run: {error})")
        sys.exit(1)

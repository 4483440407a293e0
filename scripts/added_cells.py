#!/usr/bin/env python3
"""Cells that the layout adds to the synthesized netlist, counted by kind, with hold repair by mode and unit."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import layout_data
from layout_data import CheckError

# Names that the flow and its hooks give the cells they insert
SPARE = re.compile(r"^spare_\d+_")
LOCKUP = re.compile(r"^scan_lockup_\d+_\d+$")
SCAN_INVERTER = re.compile(r"_qn_inv$")
TREE_BUILDER = re.compile(r"^(clkbuf|clkload)_")
SRAM_CLOCK = re.compile(r"^ipred_sram_(trunk|repeater|clock)_")
CLOCK_PORT = re.compile(r"^ipred_(clk_port|hclk_port|hclk_delay|clock_root)")
HOLD = re.compile(r"^hold\d+$")
SETUP = re.compile(r"^(rebuffer|remap|split|clone)\d+$")
DESIGN_RULE = re.compile(r"^(load_slew|max_cap|max_length|wire|fanout)\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
ROUTE_ECO_PORT = re.compile(r"^ipred_port_eco_\d+$")
ROUTE_ECO_RESET_HOLD = re.compile(r"^ipred_reset_hold_\d+$")

REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|DLY)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|ICG)")
LATCH = re.compile(r"^(DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(HI|LO)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Rows of the kind table, in order: kind, detail
ROWS = [
    ("well taps", ""), ("end caps", ""), ("fill", ""), ("decap", ""),
    ("clock tree", "tree builder"), ("clock tree", "SRAM clock twins and repeaters"),
    ("clock tree", "clock port buffers and hclk delay"), ("clock tree", "clock gate clones"),
    ("setup repair", "rebuffered"), ("setup repair", "logic remapped"), ("setup repair", "split or cloned"),
    ("slew and capacitance repair", "in timing-driven placement"), ("slew and capacitance repair", "after placement"),
    ("hold repair", "shift"), ("hold repair", "func"), ("hold repair", "shift and func"),
    ("hold repair", "SRAM input"),
    ("port buffers", ""), ("port buffers", "route ECO"), ("rst_n test-mode hold", "route ECO"), ("lockup latches", ""), ("scan flop inverters", ""), ("spare cells", ""),
    ("ties", ""), ("other", ""),
]
PHYSICAL_KINDS = ("well taps", "end caps", "fill", "decap")


def unit_of(name):
    """u_stores, or u_datapath.u_window: one level of hierarchy, two under u_datapath."""
    levels = re.split(r"\.(?![^\[]*\])", name)
    if len(levels) == 1:
        return "top"
    if levels[0] == "u_datapath" and len(levels) > 2:
        return ".".join(levels[:2])
    return levels[0]


def base_cell(master):
    return FLAVOUR.sub("", master)


def read_components(path):
    """Component names and masters of a DEF, up to the end of its COMPONENTS section."""
    components = {}
    declared = None
    statement = []
    with layout_data.opened(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise CheckError(f"{path}:{number}: unparsed COMPONENTS line")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 4:
                    raise CheckError(f"{path}:{number}: unparsed component '{' '.join(statement)[:80]}'")
                components[layout_data.clean(statement[1])] = statement[2]
                statement = []
        else:
            raise CheckError(f"{path}: no complete COMPONENTS section")
    if declared != len(components):
        raise CheckError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


class Layout:
    """The final netlist's connectivity with each net's driver and loads."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.root, self.drivers, self.loads = netlist.connectivity(masters)
        self.ports = netlist.ports

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pins(self, name, direction):
        master = self.masters[self.cell(name)]
        for pin, net in self.netlist.instances[name][1].items():
            if net is not None and (master.pins[pin][0] == "OUTPUT") == (direction == "OUTPUT"):
                yield pin, self.root(net)


def classify_physical(name, master):
    if master.startswith("TAPCELL"):
        return "end caps" if name.startswith("PHY_EDGE") else "well taps"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("FILLER"):
        return "fill"
    return None


def classify(name, master, first_stage, placement_stage):
    """Kind and detail of an added cell by the name the flow gave it, checked against its master."""
    if SPARE.match(name):
        return "spare cells", ""
    if LOCKUP.match(name) and LATCH.match(master):
        return "lockup latches", ""
    if SCAN_INVERTER.search(name) and master.startswith("INV"):
        return "scan flop inverters", ""
    if CLOCK_CELL.match(master):
        if TREE_BUILDER.match(name):
            return "clock tree", "tree builder"
        if SRAM_CLOCK.match(name):
            return "clock tree", "SRAM clock twins and repeaters"
        if CLOCK_PORT.match(name):
            return "clock tree", "clock port buffers and hclk delay"
        if master.startswith("ICG"):
            return "clock tree", "clock gate clones"
    if HOLD.match(name) and REPEATER.match(master):
        return "hold repair", None
    if SETUP.match(name):
        if name.startswith("rebuffer"):
            # Timing-driven placement repairs design rules with cells of this name, and keeps them.
            if placement_stage is not None and first_stage == placement_stage:
                return "slew and capacitance repair", "in timing-driven placement"
            return "setup repair", "rebuffered"
        if name.startswith("remap"):
            return "setup repair", "logic remapped"
        return "setup repair", "split or cloned"
    if DESIGN_RULE.match(name) and REPEATER.match(master):
        return "slew and capacitance repair", "after placement"
    if PORT_BUFFER.match(name) and REPEATER.match(master):
        return "port buffers", ""
    # The route stage's ECO gives an output port that shares its net with logic a buffer of its own.
    if ROUTE_ECO_PORT.match(name) and REPEATER.match(master):
        return "port buffers", "route ECO"
    # The route stage's ECO of 3.0 and 2.0 pads rst_n's test-mode hold with buffers of this name.
    if ROUTE_ECO_RESET_HOLD.match(name) and REPEATER.match(master):
        return "rst_n test-mode hold", "route ECO"
    if TIE.match(master):
        return "ties", ""
    return "other", ""


def trace_hold(layout, added, transparent):
    """End pins and start of each transparent cell, through the other transparent cells."""
    ends_memo = {}

    def ends(name):
        if name in ends_memo:
            return ends_memo[name]
        ends_memo[name] = found = []
        for _, net in layout.pins(name, "OUTPUT"):
            if net in layout.ports:
                found.append(("port", net))
            for load, pin in layout.loads.get(net, []):
                if load in transparent:
                    found.extend(ends(load))
                else:
                    found.append((load, pin))
        return found

    def start(name):
        for _ in range(256):
            inputs = [net for _, net in layout.pins(name, "INPUT")]
            if len(inputs) != 1:
                return ("none", f"{name} has {len(inputs)} inputs")
            net = inputs[0]
            driver = layout.drivers.get(net)
            if driver is None:
                return ("port", net) if net in layout.ports else ("none", net)
            if driver[0] not in transparent:
                return driver
            name = driver[0]
        return ("none", "loop")

    return ends, start


def end_role(layout, added, end):
    """What an end pin is: SRAM input, scan path or data."""
    name, pin = end
    if name == "port":
        return "shift" if pin.startswith("scan_out") else "func"
    master = layout.masters[layout.cell(name)]
    if master.is_block:
        return "sram"
    cell = layout.cell(name)
    if pin == "SI" and SCAN_FLOP.match(cell):
        return "shift"
    if pin == "D" and name in added and LATCH.match(cell):
        return "shift"
    return "func"


def place_of(layout, added, point):
    """Unit of a start or end point."""
    name, _ = point
    if name in ("port", "none"):
        return name
    if LOCKUP.match(name):
        return "lockup latch"
    if SPARE.match(name):
        return "spare cells"
    if name in added:
        return "added cell"
    return unit_of(name)


def table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def count(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist of the layout, without taps and fill")
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF, for taps, fill and decap")
    parser.add_argument("--lef", required=True, nargs="+", help="technology, cell and macro LEFs")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=DEF",
                        help="DEF of an earlier stage, in flow order; each added cell is given the first that holds it")
    parser.add_argument("--placement-stage", help="stage label whose new rebuffer cells are the placement's design repair")
    parser.add_argument("--rst", required=True, help="table of kinds, written")
    parser.add_argument("--tsv", required=True, help="every added cell with its kind, written")
    parser.add_argument("--title", default="Added cells")
    parser.add_argument("--top", type=int, default=10, help="unit pairs listed for hold repair")
    parser.add_argument("--strict", action="store_true", help="fail if any added cell is left as other")
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        label, separator, path = item.partition("=")
        if not separator or not label or not path:
            raise CheckError(f"--stage {item}: expected LABEL=DEF")
        stages.append((label, path))
    if args.placement_stage is not None and args.placement_stage not in [label for label, _ in stages]:
        raise CheckError(f"--placement-stage {args.placement_stage} names no --stage")

    masters, _ = layout_data.read_lef(args.lef)
    synth = layout_data.Netlist(args.synth)
    final = layout_data.Netlist(args.final)
    components = read_components(args.routed)
    layout = Layout(final, masters)
    for name, (cell, _) in synth.instances.items():
        if cell not in masters:
            raise CheckError(f"cell {cell} of {name} in the synthesized netlist is in no LEF")

    # The final netlist and the DEF must be one layout
    for name, (cell, _) in final.instances.items():
        if name not in components:
            raise CheckError(f"{name} of the final netlist is not in the DEF")
        if components[name] != cell:
            raise CheckError(f"{name} is {cell} in the final netlist and {components[name]} in the DEF")

    stage_names = []
    for label, path in stages:
        stage_names.append((label, set(read_components(path))))

    # A name that the flow removed and later gave to a new cell counts from its last arrival.
    def first_stage(name):
        if not stage_names:
            return ""
        found = f"after {stage_names[-1][0]}"
        for label, names in reversed(stage_names):
            if name not in names:
                break
            found = label
        return found

    added = {name for name in final.instances if name not in synth.instances}
    kinds = {}
    for name in sorted(added):
        kinds[name] = classify(name, final.instances[name][0], first_stage(name), args.placement_stage)
    physical = {}
    for name, master in components.items():
        if name in final.instances:
            continue
        kind = classify_physical(name, master)
        physical[name] = (kind, "") if kind else ("other", "")

    # Hold buffers: modes from the pins their chains end on
    transparent = {name for name in added
                   if REPEATER.match(final.instances[name][0])
                   and kinds[name][0] in ("hold repair", "setup repair", "slew and capacitance repair", "port buffers")}
    ends, start = trace_hold(layout, added, transparent)
    hold = {}
    for name in sorted(added):
        if kinds[name][0] != "hold repair":
            continue
        end_pins = ends(name)
        roles = {end_role(layout, added, end) for end in end_pins}
        if not end_pins:
            mode = None
        elif "sram" in roles:
            mode = "SRAM input"
        elif roles == {"shift"}:
            mode = "shift"
        elif "shift" in roles:
            mode = "shift and func"
        else:
            mode = "func"
        if mode is None:
            kinds[name] = ("other", "")
            continue
        kinds[name] = ("hold repair", mode)
        start_point = start(name)
        end_units = sorted({place_of(layout, added, end) for end in end_pins})
        hold[name] = (start_point, place_of(layout, added, start_point),
                      end_units[0] if len(end_units) == 1 else "several", end_pins)

    # Cells that kept their name
    swapped = Counter()
    resized = Counter()
    for name, (cell, _) in final.instances.items():
        if name not in synth.instances:
            continue
        before = synth.instances[name][0]
        if before == cell:
            continue
        if FLOP.match(before) and not SCAN_FLOP.match(before) and SCAN_FLOP.match(cell):
            swapped["scan flops swapped in place"] += 1
        elif base_cell(before) == base_cell(cell):
            resized["threshold voltage only"] += 1
        elif FLAVOUR.search(before) and FLAVOUR.search(before).group(1) == FLAVOUR.search(cell).group(1):
            resized["drive only"] += 1
        else:
            resized["drive and threshold voltage"] += 1
    removed = Counter()
    for name, (cell, _) in synth.instances.items():
        if name not in final.instances:
            removed["buffers and inverters" if REPEATER.match(cell) else "other logic"] += 1

    # SRAM input pins, clock pins aside
    sram_pins = 0
    sram_hold_pins = 0
    sram_pin_drivers = Counter()
    for name, (cell, pins) in final.instances.items():
        if not masters[cell].is_block:
            continue
        for pin, net in pins.items():
            if masters[cell].pins[pin][0] != "INPUT" or pin == "clk":
                continue
            sram_pins += 1
            driver = layout.drivers.get(layout.root(net)) if net else None
            if driver is None:
                sram_pin_drivers["port, constant or open"] += 1
            elif driver[0] in kinds:
                kind = kinds[driver[0]]
                sram_pin_drivers[kind[0]] += 1
                if kind[0] == "hold repair":
                    sram_hold_pins += 1
            else:
                sram_pin_drivers["synthesized cell"] += 1

    # TSV of every added cell
    with open(args.tsv, "w") as tsv:
        tsv.write("instance\tmaster\tkind\tdetail\tstage\tstart\tstart_unit\tend_unit\tends\tend_pins\n")
        for name in sorted(kinds):
            kind, detail = kinds[name]
            row = [name, final.instances[name][0], kind, detail, first_stage(name)]
            if name in hold:
                start_point, start_unit, end_unit, end_pins = hold[name]
                listed = " ".join("/".join(end) for end in end_pins[:8]) + (" ..." if len(end_pins) > 8 else "")
                row += ["/".join(start_point), start_unit, end_unit, str(len(end_pins)), listed]
            else:
                row += ["", "", "", "", ""]
            tsv.write("\t".join(row) + "\n")
        for name in sorted(physical):
            kind, detail = physical[name]
            tsv.write("\t".join([name, components[name], kind, detail, ""] + [""] * 5) + "\n")

    # Tables
    totals = Counter(kinds.values()) + Counter(physical.values())
    logic_total = len(kinds)
    lines = [args.title, "=" * len(args.title), ""]
    lines.append(f"Synthesized netlist {args.synth}, final netlist {args.final}, routed DEF {args.routed}.")
    lines.append(f"{count(len(synth.instances))} synthesized cells, {count(len(final.instances))} in the final netlist, "
                 f"{count(logic_total)} of them added, {count(len(physical))} physical cells in the DEF only.")
    lines.append("")
    rows = []
    for kind, detail in ROWS:
        rows.append([kind, detail, count(totals[(kind, detail)])])
    rows.append(["logic cells added", "", count(logic_total)])
    lines += ["Kinds", "-----", "", table(rows, ["kind", "detail", "cells"]), ""]

    other = sorted(name for name, kind in list(kinds.items()) + list(physical.items()) if kind[0] == "other")
    if other:
        lines.append(f"Other, {count(len(other))} cells: " + ", ".join(
            f"{name} ({components[name]})" for name in other[:20]) + (" and more" if len(other) > 20 else ""))
        lines.append("")

    if stage_names:
        by_stage = defaultdict(Counter)
        labels = [label for label, _ in stage_names] + [f"after {stage_names[-1][0]}"]
        for name, kind in kinds.items():
            by_stage[kind[0]][first_stage(name)] += 1
        rows = [[kind] + [count(by_stage[kind][label]) for label in labels]
                for kind in dict.fromkeys(kind for kind, _ in ROWS) if kind not in PHYSICAL_KINDS and by_stage[kind]]
        lines += ["First stage", "-----------", "", "Logic cells by the first stage whose DEF holds them.", "",
                  table(rows, ["kind"] + labels), ""]

    rows = [[label, count(value)] for label, value in sorted(swapped.items()) + sorted(resized.items())]
    rows += [[f"removed, {label}", count(value)] for label, value in sorted(removed.items())]
    lines += ["Kept names", "----------", "", "Synthesized cells that the layout swapped, resized or removed.", "",
              table(rows, ["change", "cells"]), ""]

    pairs = Counter((start_unit, end_unit) for _, start_unit, end_unit, _ in hold.values())
    modes = defaultdict(Counter)
    for name, (_, start_unit, end_unit, _) in hold.items():
        modes[(start_unit, end_unit)][kinds[name][1]] += 1
    mode_names = ["shift", "func", "shift and func", "SRAM input"]
    rows = [[start_unit, end_unit, count(total)] + [count(modes[(start_unit, end_unit)][mode]) for mode in mode_names]
            for (start_unit, end_unit), total in pairs.most_common(args.top)]
    lines += ["Hold repair by unit", "-------------------", "",
              f"The {min(args.top, len(pairs))} busiest of {len(pairs)} pairs of start and end unit, "
              f"out of {count(len(hold))} hold buffers.", "",
              table(rows, ["start unit", "end unit", "buffers"] + mode_names), ""]

    rows = [[label, count(value)] for label, value in sorted(sram_pin_drivers.items())]
    sram_buffers = sum(1 for name in hold if kinds[name][1] == "SRAM input")
    lines += ["SRAM input pins", "---------------", "",
              f"{count(sram_hold_pins)} of the {count(sram_pins)} SRAM input pins (clock pins aside) are driven by a hold "
              f"buffer, and {count(sram_buffers)} hold buffers stand in chains that end on SRAM input pins.", "",
              table(rows, ["driver of the pin", "pins"]), ""]

    with open(args.rst, "w") as rst:
        rst.write("\n".join(lines))

    print(f"added cells: {count(logic_total)} logic, {count(len(physical))} physical, "
          f"{count(len(hold))} hold buffers, {count(sram_hold_pins)} of {count(sram_pins)} SRAM input pins behind one, "
          f"{count(len(other))} other")
    if args.strict and other:
        print(f"added cells: FAIL ({count(len(other))} cell{'' if len(other) == 1 else 's'} of no kind, such as {other[0]})")
        return 1
    return 0


if __name__ == "__main__":
    layout_data.run("added cells", main)

#!/usr/bin/env python3
"""Hold a placed ipred DEF to the floorplan and scan targets of the layout flow."""

import argparse
import os
import re
import sys
from collections import defaultdict

ITEMS = ("utilization", "aspect", "macros", "keepout", "pins", "layers", "scan", "slices")
MACRO_ORIENTS = {"N", "FN", "S", "FS"}
MACRO_NAMES = {
    "fakeram_256x128": re.compile(r"[./]u_ram_lo$"),
    "fakeram7_256x32": re.compile(r"[./]u_ram_hi$"),
    "fakeram7_64x256": re.compile(r"[./]u_ram$"),
}
MACRO_COUNTS = {"fakeram_256x128": 3, "fakeram7_256x32": 3, "fakeram7_64x256": 2}
AHB_PORT = re.compile(r"^h[a-z]+(\[\d+\])?$")
CENTRE_PORTS = ("hclk", "clk", "rst_n")
SCAN_PORT = re.compile(r"^scan_[a-z]+(\[\d+\])?$")
LANE_SAMPLES = 16
# Scan chains by location (um): a lockup latch beside the flop it feeds, chain ends near their pins
LOCKUP_REACH = 10.0
# Chains are stitched before setup repair and legalization, which moved a chain's end flop 11.4 um
# against its neighbours in run final1, so the ends are judged with 15 um of slack.
END_TOLERANCE = 15.0


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def clean(name):
    return name.replace("\\", "")


# Settings

def read_settings(path):
    settings = {}
    pattern = re.compile(r"^(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?+]?=\s*(.*)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).replace("$$", "$").strip()
    return settings


# LEF

class Lef:
    def __init__(self):
        self.directions = {}
        self.layer_order = []
        self.sizes = {}
        self.blocks = set()
        self.pin_sides = {}
        self.sites = {}

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE ROUTING", body):
                self.layer_order.append(name)
                direction = re.search(r"DIRECTION (\w+)", body)
                self.directions[name] = direction.group(1) if direction else ""
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            self.sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            self.sizes[name] = (width, height)
            if re.search(r"CLASS BLOCK", body):
                self.blocks.add(name)
                xs = []
                for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                    if "USE SIGNAL" not in pin_body:
                        continue
                    rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body)
                    xs.append((float(rect.group(1)) + float(rect.group(3))) / 2)
                if xs and max(xs) < width / 2:
                    self.pin_sides[name] = "west"
                elif xs and min(xs) > width / 2:
                    self.pin_sides[name] = "east"
                else:
                    self.pin_sides[name] = "both"


# DEF

class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.supplies = set()
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0] == "#":
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        points = [float(word) / self.units for word in words if re.match(r"^-?\d+$", word)]
                        xs, ys = points[0::2], points[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "ROW":
                        self.add_row(words)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    getattr(self, "add_" + section.lower())(statement)
                    statement = []

    def add_row(self, words):
        x, y = float(words[3]) / self.units, float(words[4]) / self.units
        count = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
        step = float(words[11]) / self.units if "STEP" in words else 0.0
        self.rows.append((words[2], x, y, x + count * step))

    def add_components(self, words):
        name, master = clean(words[1]), words[2]
        location, orient, status = None, "N", "UNPLACED"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = word
                location = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                orient = words[index + 5]
        self.components[name] = (master, location, orient, status)

    def add_pins(self, words):
        name = clean(words[1])
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            self.supplies.add(name)
            return
        layer, rect, location, orient = None, None, None, "N"
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                numbers = [float(item) / self.units for item in words[index + 2:index + 10]
                           if re.match(r"^-?\d+$", item)]
                rect = numbers[:4]
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                location = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                orient = words[index + 5]
        if location is None or rect is None:
            self.pins[name] = (layer, None)
            return
        x0, y0, x1, y1 = rect
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        turn = {"N": (cx, cy), "S": (-cx, -cy), "W": (-cy, cx), "E": (cy, -cx),
                "FN": (-cx, cy), "FS": (cx, -cy), "FW": (cy, cx), "FE": (-cy, -cx)}[orient]
        self.pins[name] = (layer, (location[0] + turn[0], location[1] + turn[1]))

    def add_nets(self, words):
        name = clean(words[1])
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((clean(words[index + 1]), words[index + 2]))
            index += 4
        self.nets[name] = members


# Checks

class Report:
    def __init__(self, only):
        self.only = only
        self.failed = 0
        self.passed = 0

    def wanted(self, item):
        return self.only is None or item in self.only

    def result(self, item, problems, summary):
        if problems:
            self.failed += 1
            for problem in problems:
                print(f"FAIL {item}: {problem}")
        else:
            self.passed += 1
            print(f"pass {item}: {summary}")


def core_of(lef, design):
    if not design.rows:
        return None
    top = max(row[2] + lef.sites[row[0]][1] for row in design.rows)
    return (min(row[1] for row in design.rows), min(row[2] for row in design.rows),
            max(row[3] for row in design.rows), top)


def placed_box(lef, component):
    master, location, orient, _ = component
    width, height = lef.sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def overlap(a, b, slack=1e-4):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def check_utilization(report, lef, design, label, limits):
    core = core_of(lef, design)
    if core is None:
        report.result("utilization", [f"{label} has no rows"], "")
        return
    area = 0.0
    for component in design.components.values():
        width, height = lef.sizes[component[0]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    problems = []
    if not limits[0] <= utilization <= limits[1]:
        problems.append(f"{utilization:.1f}% of the core at placement start ({label}), "
                        f"outside {limits[0]:g} to {limits[1]:g}%")
    report.result("utilization", problems,
                  f"{utilization:.1f}% at placement start ({label}), within {limits[0]:g} to {limits[1]:g}%")


def check_aspect(report, core, limits):
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    problems = []
    if not limits[0] <= aspect <= limits[1]:
        problems.append(f"core aspect {aspect:.3f} (width over height), outside {limits[0]:g} to {limits[1]:g}")
    report.result("aspect", problems, f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
                                      f"aspect {aspect:.3f} within {limits[0]:g} to {limits[1]:g}")


def check_macros(report, lef, design, core, settings):
    problems = []
    macros = {name: component for name, component in design.components.items() if component[0] in lef.blocks}
    counts = defaultdict(int)
    for name, (master, location, orient, status) in sorted(macros.items()):
        counts[master] += 1
        if master not in MACRO_NAMES or not MACRO_NAMES[master].search(name):
            problems.append(f"{name} ({master}) is not one of the SRAM wrappers' macros")
        if location is None:
            problems.append(f"{name} is not placed")
            continue
        if orient not in MACRO_ORIENTS:
            problems.append(f"{name} is rotated ({orient})")
        box = placed_box(lef, macros[name])
        if core[3] - box[3] > 1.0:
            problems.append(f"{name} top edge at {box[3]:.2f} um is not on the north edge ({core[3]:.2f} um)")
    for master, expected in MACRO_COUNTS.items():
        if counts[master] != expected:
            problems.append(f"{counts[master]} {master} macros, expected {expected}")

    # Pin edges face a channel
    channel = float(settings.get("IPRED_CHANNEL_MIN", "0"))
    boxes = {name: placed_box(lef, component) for name, component in macros.items() if component[1] is not None}
    for name, box in sorted(boxes.items()):
        master, _, orient, _ = macros[name]
        side = lef.pin_sides.get(master, "both")
        if orient in ("FN", "S"):
            side = {"west": "east", "east": "west"}.get(side, side)
        if side == "west":
            strip = (box[0] - channel, box[1], box[0], box[3])
        elif side == "east":
            strip = (box[2], box[1], box[2] + channel, box[3])
        else:
            problems.append(f"{name} has pins on more than one edge")
            continue
        if strip[0] < core[0] - 1e-3 or strip[2] > core[2] + 1e-3:
            problems.append(f"{name} pins face the core edge, not a channel of {channel} um")
        for other, other_box in boxes.items():
            if other != name and overlap(strip, other_box):
                problems.append(f"{name} pins face {other} closer than the {channel} um channel")

    # CfL pair at the east end
    cfl = [box[0] for name, box in boxes.items() if re.search(r"cfl", name, re.I)]
    rest = [box[0] for name, box in boxes.items() if not re.search(r"cfl", name, re.I)]
    if len(cfl) != 2:
        problems.append(f"{len(cfl)} CfL macros found by name, expected 2")
    elif rest and min(cfl) < max(rest):
        problems.append("the CfL pair is not at the east end")
    report.result("macros", problems, f"{len(macros)} macros on the north edge, unrotated, pins facing channels")
    return boxes


def check_keepout(report, lef, design, core, settings, boxes):
    problems = []
    halo_x, halo_y = (float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split())
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlap(boxes[name], boxes[other]):
                problems.append(f"macros {name} and {other} overlap")
    zones = {name: (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for name, box in boxes.items()}
    inside = defaultdict(list)
    for name, component in design.components.items():
        if component[0] in lef.blocks or component[1] is None:
            continue
        box = placed_box(lef, component)
        for macro, zone in zones.items():
            if overlap(box, zone):
                inside[macro].append(name)
    for macro, cells in sorted(inside.items()):
        problems.append(f"{len(cells)} cells inside the {halo_x} x {halo_y} um keep-out of {macro}, such as {cells[0]}")
    report.result("keepout", problems, f"no cell within {halo_x} x {halo_y} um of a macro")


def expected_south():
    names = ["desc_valid", "desc_ready"] + [f"desc_data[{bit}]" for bit in range(64)]
    names += ["pred_valid", "pred_ready", "wb_valid", "wb_ready"]
    for sample in range(LANE_SAMPLES):
        for bit in range(10):
            names += [f"pred_data[{10 * sample + bit}]", f"wb_data[{10 * sample + bit}]"]
    return names


def check_pins(report, lef, design):
    problems = []
    die = design.die
    middle = (die[0] + die[2]) / 2
    south, north = [], []
    for name, (layer, point) in sorted(design.pins.items()):
        if point is None:
            if layer is not None:
                problems.append(f"pin {name} is not placed")
            continue
        if layer is not None and lef.directions.get(layer) != "VERTICAL":
            problems.append(f"pin {name} is on {layer}, not a vertical layer")
        distances = {"south": point[1] - die[1], "north": die[3] - point[1],
                     "west": point[0] - die[0], "east": die[2] - point[0]}
        edge = min(distances, key=distances.get)
        if edge == "south":
            south.append((point[0], name))
        elif edge == "north":
            north.append((point[0], name))
        else:
            problems.append(f"pin {name} is on the {edge} edge")

    # South: exact order, west to east
    wanted = expected_south()
    placed = [name for _, name in sorted(south)]
    missing = [name for name in wanted if name not in placed]
    stray = [name for name in placed if name not in wanted]
    for name in missing:
        problems.append(f"pin {name} is not on the south edge")
    for name in stray:
        problems.append(f"pin {name} does not belong on the south edge")
    ordered = [name for name in placed if name in wanted]
    expected = [name for name in wanted if name in ordered]
    for position, (got, want) in enumerate(zip(ordered, expected)):
        if got != want:
            problems.append(f"south pin {position} from the west is {got}, expected {want}")

    # North: AHB west half, hclk, clk and rst_n at the centre, scan east half
    tolerance = 0.05 * (die[2] - die[0])
    for x, name in north:
        if name in CENTRE_PORTS:
            if abs(x - middle) > tolerance:
                problems.append(f"pin {name} at x {x:.2f} um is not at the centre ({middle:.2f} um)")
        elif AHB_PORT.match(name):
            if x >= middle:
                problems.append(f"AHB pin {name} at x {x:.2f} um is not in the west half")
        elif SCAN_PORT.match(name):
            if x <= middle:
                problems.append(f"scan pin {name} at x {x:.2f} um is not in the east half")
        else:
            problems.append(f"pin {name} does not belong on the north edge")
    for name in CENTRE_PORTS:
        if name not in [pin for _, pin in north]:
            problems.append(f"pin {name} is not on the north edge")
    report.result("pins", problems, f"{len(south)} south pins in order, {len(north)} north pins in their halves")


def check_layers(report, lef, settings):
    problems = []
    allowed = [f"M{index}" for index in range(1, 8)]
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        value = settings.get(key)
        if value is None:
            problems.append(f"{key} is not set")
        elif value not in allowed:
            problems.append(f"{key} is {value}, outside M1 to M7")
    report.result("layers", problems, f"routing on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")


def clock_root(design, net_of, drivers, net):
    for _ in range(64):
        if net is None:
            return None
        for member, pin in design.nets.get(net, []):
            if member == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        master = design.components[driver][0]
        if master.startswith("ICG"):
            net = net_of.get((driver, "CLK"))
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = net_of.get((driver, "A"))
        else:
            return None
    return None


PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")


def check_scan(report, design, settings, unstitched_ok):
    problems = []
    net_of = {}
    drivers = {}
    loads = defaultdict(list)
    ports = defaultdict(list)
    for net, members in design.nets.items():
        for member, pin in members:
            if member == "PIN":
                ports[net].append(pin)
                continue
            net_of[(member, pin)] = net
            if pin in ("Y", "GCLK", "QN", "Q", "H", "L"):
                drivers[net] = member
            else:
                loads[net].append((member, pin))
    flops = sorted(name for name, component in design.components.items() if component[0].startswith("SDFH"))
    # Spare flops (top-level spare_*) stay off the chains until an ECO uses them.
    spares = [name for name in flops if name.startswith("spare_")]
    flops = [name for name in flops if not name.startswith("spare_")]
    if not flops:
        report.result("scan", ["no SDFH scan flop in the design"], "")
        return
    stitched = [name for name in flops if (name, "SI") in net_of]
    if not stitched:
        if unstitched_ok:
            print(f"note scan: {len(flops)} scan flops, chains not stitched yet")
            report.result("scan", [], f"{len(flops)} scan flops, not stitched")
        else:
            report.result("scan", [f"none of the {len(flops)} scan flops is on a chain"], "")
        return

    def reach(net):
        # Scan inputs and ports behind a net, through buffers and inverters
        found, outputs, queue, visited = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            outputs += ports.get(current, [])
            for member, pin in loads.get(current, []):
                master = design.components[member][0]
                if (pin == "SI" and master.startswith("SDFH")) or (pin == "D" and master.startswith("DLL")):
                    found.append(member)
                elif pin == "A" and PASS_THROUGH.match(master):
                    queue.append(net_of.get((member, "Y")))
        return found, outputs

    pin_nets = {}
    for net, names in ports.items():
        for name in names:
            pin_nets[name] = net
    chains = int(settings.get("IPRED_SCAN_CHAINS", "16"))
    sync_first = re.compile(settings.get("IPRED_SYNC_FIRST_STAGE", "stage1"))
    lengths = []
    seen = set()
    for chain in range(chains):
        net = pin_nets.get(f"scan_in[{chain}]")
        if net is None:
            problems.append(f"chain {chain}: scan_in[{chain}] has no net")
            lengths.append(0)
            continue
        length, last, root, visited, members = 0, None, None, set(), []
        while True:
            found, outputs = reach(net)
            if f"scan_out[{chain}]" in outputs and not found:
                break
            if len(found) != 1:
                problems.append(f"chain {chain}: after {last or 'scan_in'} come {len(found)} scan inputs"
                                + (f" and ports {', '.join(outputs)}" if outputs else ""))
                break
            member = found[0]
            if member in visited:
                problems.append(f"chain {chain}: loops at {member}")
                break
            visited.add(member)
            if last is not None and design.components[last][0].startswith("DLL"):
                gap = distance(design.components[last][1], design.components[member][1])
                if gap > LOCKUP_REACH:
                    problems.append(f"chain {chain}: lockup {last} stands {gap:.1f} um from {member}, which it feeds")
            if design.components[member][0].startswith("SDFH"):
                members.append(member)
                flop_root = clock_root(design, net_of, drivers, net_of.get((member, "CLK")))
                after_lockup = last is not None and design.components[last][0].startswith("DLL")
                if root is not None and flop_root != root and not after_lockup:
                    problems.append(f"chain {chain}: {member} on {flop_root} follows a {root} flop without a lockup latch")
                root = flop_root
                length += 1
                seen.add(member)
                net = net_of.get((member, "QN"))
            else:
                net = net_of.get((member, "Q"))
            last = member
        if last is not None and sync_first.search(last):
            problems.append(f"chain {chain} ends on the synchronizer first stage {last}")
        # Ends near the chain's own pins. The pins of a chain stand side by side, so the flop nearest
        # scan_out is often the first one; each end is judged among the flops that could stand there.
        for pin, member, others in ((f"scan_in[{chain}]", members[0] if members else None, members[:-1]),
                                    (f"scan_out[{chain}]", members[-1] if members else None, members[1:])):
            point = design.pins.get(pin, (None, None))[1]
            if member is None or point is None or not others:
                continue
            nearest = min(distance(design.components[name][1], point) for name in others)
            gap = distance(design.components[member][1], point)
            if gap > nearest + END_TOLERANCE:
                problems.append(f"chain {chain}: {member} is {gap:.1f} um from {pin}, the nearest flop {nearest:.1f} um")
        lengths.append(length)
    off_chain = [name for name in flops if name not in seen]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chains are unbalanced: {min(lengths)} to {max(lengths)} flops")
    summary = f"{chains} chains of {min(lengths)} to {max(lengths)} flops" if lengths else ""
    if spares:
        summary += f", {len(spares)} spare flops on no chain"
    report.result("scan", problems, summary)


def check_slices(report, design, settings, slices_path):
    problems = []
    if slices_path is None or not os.path.exists(slices_path):
        report.result("slices", [f"no slice regions at {slices_path}"], "")
        return
    regions = {}
    with open(slices_path) as handle:
        next(handle)
        for line in handle:
            fields = line.split()
            regions[int(fields[0])] = tuple(float(value) for value in fields[1:5])
    pattern = re.compile(settings["IPRED_SLICE_PATTERN"])
    count = 0
    for name, (master, location, orient, status) in sorted(design.components.items()):
        if not re.match(r"^(SDF|DFF)", master):
            continue
        match = pattern.search(name)
        if not match:
            continue
        count += 1
        lane = int(match.group(1))
        region = regions.get(lane)
        if region is None:
            problems.append(f"{name}: lane {lane} has no slice region")
        elif location is None:
            problems.append(f"{name} is not placed")
        elif not (region[0] - 1e-3 <= location[0] <= region[2] and region[1] - 1e-3 <= location[1] <= region[3]):
            problems.append(f"{name} at ({location[0]:.2f}, {location[1]:.2f}) lies outside the lane {lane} slice region")
    if count == 0:
        problems.append("no lane register matches the slice pattern")
    report.result("slices", problems, f"{count} lane registers inside their {len(regions)} slice regions")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="DEF at placement start, for utilization (default: the placed DEF)")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--slices", help="slice regions written by the placement hook")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--only", help="comma-separated items: " + ", ".join(ITEMS))
    parser.add_argument("--unstitched-ok", action="store_true", help="scan flops without chains pass")
    parser.add_argument("--utilization-range", nargs=2, type=float, default=(50.0, 56.0), metavar=("LOW", "HIGH"),
                        help="utilization at placement start, percent (default: 50 56)")
    parser.add_argument("--aspect-range", nargs=2, type=float, default=(1.7, 1.9), metavar=("LOW", "HIGH"),
                        help="core width over height (default: 1.7 1.9)")
    args = parser.parse_args()

    for option, (low, high) in (("--utilization-range", args.utilization_range), ("--aspect-range", args.aspect_range)):
        if not 0 < low <= high:
            parser.error(f"{option} {low:g} {high:g}: LOW must be above 0 and at most HIGH")

    only = None
    if args.only:
        only = set(args.only.split(","))
        unknown = only - set(ITEMS)
        if unknown:
            parser.error(f"unknown items: {', '.join(sorted(unknown))}")

    settings = read_settings(args.config)
    lef = Lef()
    lef_dir = os.path.join(args.platform, "lef")
    lef.read(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    for flavour in ("R", "L", "SL"):
        lef.read(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    for macro in MACRO_COUNTS:
        lef.read(os.path.join(lef_dir, f"{macro}.lef"))

    report = Report(only)
    design = Def(args.placed)
    core = core_of(lef, design)

    for item in ITEMS:
        if not report.wanted(item):
            print(f"skip {item}: not asked for")
    if report.wanted("utilization"):
        start = Def(args.start_def) if args.start_def else design
        check_utilization(report, lef, start, os.path.basename(args.start_def or args.placed), args.utilization_range)
    if core is None and any(report.wanted(item) for item in ("aspect", "macros", "keepout")):
        report.result("aspect", ["the DEF has no rows"], "")
    else:
        if report.wanted("aspect"):
            check_aspect(report, core, args.aspect_range)
        boxes = {}
        if report.wanted("macros") or report.wanted("keepout"):
            boxes = check_macros(report, lef, design, core, settings) if report.wanted("macros") else {
                name: placed_box(lef, component) for name, component in design.components.items()
                if component[0] in lef.blocks and component[1] is not None}
        if report.wanted("keepout"):
            check_keepout(report, lef, design, core, settings, boxes)
    if report.wanted("pins"):
        check_pins(report, lef, design)
    if report.wanted("layers"):
        check_layers(report, lef, settings)
    if report.wanted("scan"):
        check_scan(report, design, settings, args.unstitched_ok)
    if report.wanted("slices"):
        check_slices(report, design, settings, args.slices)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

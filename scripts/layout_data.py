"""LEF, DEF and flat Verilog readers shared by the project's own sign-off checks."""

import gzip
import re
import sys
from pathlib import Path


class CheckError(Exception):
    """An input that a check cannot read, which fails the check."""


def opened(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no file at {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def finish(check, failures, summary):
    """Print the one result line and return the exit code."""
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        if len(failures) > 20:
            print(f"  ... and {len(failures) - 20} more")
        print(f"{check}: FAIL ({len(failures)} problem{'' if len(failures) == 1 else 's'})")
        return 1
    print(f"{check}: PASS ({summary})")
    return 0


def run(check, main):
    """Run a check's main(), turning an unreadable input into a failure."""
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"{check}: FAIL (cannot run: {error})")
        sys.exit(1)


def clean(name):
    return name.replace("\\", "")


# Spare cells
# Only top-level names count: the intake unit has registers of its own called spare_* under u_.
SPARE = re.compile(r"^spare_")
TIE_LOW = re.compile(r"^TIELO")


def is_spare(name):
    return bool(SPARE.match(name))


def tied_low(netlist, root, drivers, net):
    """A net held at 0 by a tie-low cell or a constant."""
    if net is None:
        return False
    net = root(net)
    if net == "1'b0":
        return True
    driver = drivers.get(net)
    return driver is not None and bool(TIE_LOW.match(netlist.instances[driver[0]][0]))


def spare_flop(netlist, root, drivers, name):
    """A spare cluster's flop, which the plan leaves with its clock pin tied low."""
    return is_spare(name) and tied_low(netlist, root, drivers, netlist.instances[name][1].get("CLK"))


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        """Fill, decap, well tap and end cap: no logic."""
        return self.kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL") or self.kind.startswith("ENDCAP")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with opened(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            master = Master(name)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not kind or not size:
                raise CheckError(f"{path}: macro {name} has no CLASS or SIZE")
            master.kind = kind.group(1)
            master.width, master.height = float(size.group(1)), float(size.group(2))
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                master.pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[name] = master
    if not masters:
        raise CheckError("the LEF files hold no macro")
    return masters, sites


# DEF

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Def:
    """Die, rows and components of a DEF; other sections are skipped."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        declared = None
        seen = set()
        with opened(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        xs, ys = points[0::2], points[1::2]
                        self.die = tuple(value / self.units for value in (min(xs), min(ys), max(xs), max(ys)))
                    elif words[0] == "ROW":
                        self.add_row(words, number)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "PROPERTYDEFINITIONS",
                                      "REGIONS", "GROUPS", "NONDEFAULTRULES", "FILLS", "STYLES"):
                        if words[0] in seen and words[0] == "COMPONENTS":
                            raise CheckError(f"{path}:{number}: a second COMPONENTS section")
                        section = words[0]
                        seen.add(section)
                        if section == "COMPONENTS":
                            declared = int(words[1])
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section != "COMPONENTS":
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    self.add_component(statement, number)
                    statement = []
        if self.units is None or self.die is None:
            raise CheckError(f"{path}: no UNITS or DIEAREA")
        if not self.rows:
            raise CheckError(f"{path}: no ROW")
        if "COMPONENTS" not in seen:
            raise CheckError(f"{path}: no COMPONENTS section")
        if section is not None:
            raise CheckError(f"{path}: section {section} has no END")
        if declared != len(self.components):
            raise CheckError(f"{path}: COMPONENTS declares {declared}, {len(self.components)} read")

    def add_row(self, words, number):
        match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", " ".join(words))
        if not match:
            raise CheckError(f"{self.path}:{number}: unparsed row")
        site, x, y, count, step = match.group(2), int(match.group(3)), int(match.group(4)), int(match.group(6)), int(match.group(8))
        self.rows.append((site, x / self.units, y / self.units, (x + count * step) / self.units))

    def add_component(self, words, number):
        if words[0] != "-" or len(words) < 4:
            raise CheckError(f"{self.path}:{number}: unparsed component")
        name, master = clean(words[1]), words[2]
        x = y = None
        orient, status = "N", "UNPLACED"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and index + 5 < len(words) and words[index + 1] == "(":
                status = word
                x, y = int(words[index + 2]) / self.units, int(words[index + 3]) / self.units
                orient = words[index + 5]
        self.components[name] = Component(name, master, x, y, orient, status)

    def core(self, sites):
        """Bounding box of the rows, which is the core."""
        for row in self.rows:
            if row[0] not in sites:
                raise CheckError(f"site {row[0]} of the rows is in no LEF")
        top = max(row[2] + sites[row[0]][1] for row in self.rows)
        return (min(row[1] for row in self.rows), min(row[2] for row in self.rows), max(row[3] for row in self.rows), top)


def footprint(component, master):
    """Placed box of a component, turned as its orientation says."""
    if component.x is None:
        return None
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# Flat Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """A flat structural netlist: one module, instances of cells, assigns."""

    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.read(path)

    def read(self, path):
        with opened(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        ended = False
        for number, statement in enumerate(text.split(";")):
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head == "endmodule":
                ended = True
                words = words[1:]
                if not words:
                    continue
                raise CheckError(f"{path}: text after endmodule")
            if head == "module":
                if self.top is not None:
                    raise CheckError(f"{path}: more than one module")
                self.top = clean(words[1].split("(")[0])
            elif head in ("input", "output", "inout"):
                self.add_ports(head, statement)
            elif head in ("wire", "tri", "supply0", "supply1"):
                continue
            elif head == "assign":
                match = re.fullmatch(r"\s*assign\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?|\d+'[bB][01xXzZ])\s*", statement)
                if not match:
                    raise CheckError(f"{path}: unparsed assign '{' '.join(words)[:80]}'")
                self.assigns.append((self.net(match.group(1)), self.net(match.group(2))))
            else:
                self.add_instance(statement)
        if self.top is None or not ended:
            raise CheckError(f"{path}: no complete module")
        if not self.instances:
            raise CheckError(f"{path}: no cell instance")

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:]
        return re.sub(r"\s+", "", text)

    def add_ports(self, direction, statement):
        match = re.fullmatch(r"\s*\w+\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*?)\s*", statement, re.S)
        if not match:
            raise CheckError(f"{self.path}: unparsed port declaration '{statement.strip()[:80]}'")
        for name in match.group(3).split(","):
            name = self.net(name)
            if match.group(1) is None:
                self.ports[name] = direction
                self.widths[name] = None
            else:
                high, low = int(match.group(1)), int(match.group(2))
                self.widths[name] = (high, low)
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def add_instance(self, statement):
        match = re.fullmatch(r"\s*(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*", statement, re.S)
        if not match:
            raise CheckError(f"{self.path}: unparsed statement '{' '.join(statement.split())[:80]}'")
        cell, name, body = match.group(1), self.net(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{") and net.endswith("}"):
                bits = [self.net(part) for part in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = self.net(net) if net else None
        if body.strip() and not pins:
            raise CheckError(f"{self.path}: instance {name} has connections that are not by name")
        self.instances[name] = (cell, pins)

    def connectivity(self, masters):
        """Driver and loads of every net, through the assigns, by pin direction from the LEF."""
        alias = {}
        for target, source in self.assigns:
            alias[target] = source

        def root(net):
            seen = 0
            while net in alias and seen < 64:
                net = alias[net]
                seen += 1
            return net

        drivers = {}
        loads = {}
        for name, (cell, pins) in self.instances.items():
            master = masters.get(cell)
            if master is None:
                raise CheckError(f"cell {cell} of {name} is in no LEF")
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin not in master.pins:
                    raise CheckError(f"{name} connects pin {pin}, which {cell} does not have")
                net = root(net)
                if master.pins[pin][0] == "OUTPUT":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        return root, drivers, loads

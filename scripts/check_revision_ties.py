#!/usr/bin/env python3
"""Checks the revision tie cells in a flat netlist of ipred.

    python3 scripts/check_revision_ties.py NETLIST [--value 0x0100]

Every bit of REVISION needs its pair, u_ahb.u_revision.u_base<k>_hi and _lo (bits 15:8)
and u_metal<k>_hi and _lo (bits 7:0), as tie-high and tie-low cells under exactly these
names. With --value, the cell that the value picks must drive logic and its twin must
be open, which is what a metal-only change of the bit relies on.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PREFIX = "u_ahb.u_revision."
HIGH = ("TIEHIx1_ASAP7_75t_R", "H")
LOW = ("TIELOx1_ASAP7_75t_R", "L")

OUTPUT = re.compile(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def expected():
    """(instance name, bit, cell, pin) of all 32 tie cells."""
    cells = []
    for field, offset in (("base", 8), ("metal", 0)):
        for k in range(7, -1, -1):
            cells.append((f"{PREFIX}u_{field}{k}_hi", offset + k) + HIGH)
            cells.append((f"{PREFIX}u_{field}{k}_lo", offset + k) + LOW)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--value", type=lambda text: int(text, 0), help="16-bit revision the netlist must carry")
    args = parser.parse_args()

    text = args.netlist.read_text()
    instances = {}
    loads = Counter()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\").strip()] = (cell, pins)
        for pin, net in pins.items():
            loads[net] += 1
    if not instances:
        sys.exit(f"FAIL: no cell instance read from {args.netlist}")

    # An output port reads its net too
    outputs = set(OUTPUT.findall(text))
    for net in list(loads):
        if net.split("[")[0] in outputs:
            loads[net] += 1

    failures = []
    print(f"{'instance':<34} {'cell':<20} {'net':<34} readers")
    for name, bit, cell, pin in expected():
        if name not in instances:
            failures.append(f"missing {name}")
            print(f"{name:<34} {'missing':<20}")
            continue
        found_cell, pins = instances[name]
        net = pins.get(pin)
        readers = loads[net] - 1 if net else 0
        print(f"{name:<34} {found_cell:<20} {net or '-':<34} {readers}")
        if found_cell != cell:
            failures.append(f"{name} is {found_cell}, expected {cell}")
            continue
        if net is None:
            failures.append(f"{name} has no connection on {pin}")
            continue
        if args.value is not None:
            picked = bool((args.value >> bit) & 1) == (cell == HIGH[0])
            if picked and readers == 0:
                failures.append(f"{name} drives nothing, but bit {bit} of {args.value:#06x} takes it")
            if not picked and readers > 0:
                failures.append(f"{name} drives {readers} pins, but bit {bit} of {args.value:#06x} does not take it")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS: all 32 revision tie cells" + (f", wired for {args.value:#06x}" if args.value is not None else ""))


if __name__ == "__main__":
    main()

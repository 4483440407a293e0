#!/usr/bin/env python3
"""Workload power of a sign-off power run by group, by unit and for each SRAM."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SRAM_CELLS = ("fakeram7_64x256", "fakeram_256x128", "fakeram7_256x32")


def fail(message):
    print(f"power_groups: FAIL ({message})")
    sys.exit(1)


def read_groups(path):
    groups = {}
    for line in path.read_text().splitlines():
        if line.startswith("GROUP "):
            _, group, name = line.split(" ", 2)
            groups.setdefault(name, group)
    if not groups:
        fail(f"no GROUP lines in {path}")
    return groups


def clock_cell_kind(name, cell):
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf_"):
        return "clock buffers, tree"
    if name.startswith("ipred_sram_"):
        return "clock buffers, SRAM twins"
    return "clock buffers, ports and roots"


def unit_of(name, depth=1):
    """Instance prefix; a tree buffer counts to the unit whose gated clock it carries."""
    if name.startswith("u_"):
        return ".".join(name.split(".")[:depth])
    match = re.match(r"clkbuf_(?:leaf_)?[0-9_]+(?:_f_)?(u_[a-z0-9]+)", name)
    if match:
        return match.group(1)
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("ipred_sram_"):
        return "SRAM twin chains"
    if re.match(r"(rebuffer|hold|load_slew|split|remap|input|output)\d+$", name):
        return "repair and hold buffers"
    if re.match(r"clkbuf_.*_hclk$", name) or "hclk" in name:
        return "hclk tree"
    if name.startswith("clkbuf_") or name.startswith("ipred_"):
        return "clk tree (shared)"
    return "top level"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder with power/instances.tsv and power/clocks.log")
    parser.add_argument("--limits", type=Path, default=Path("signoff/ipred.limits.toml"))
    parser.add_argument("--units", action="store_true", help="also print the power of each unit")
    parser.add_argument("--depth", type=int, default=1, help="levels of instance name that make a unit")
    args = parser.parse_args()

    table = args.run / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"no {table}")
    groups = read_groups(args.run / "power" / "clocks.log")
    macro_mw = tomllib.loads(args.limits.read_text())["power"]["macro_mw"]

    by_group = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    srams = {}
    rows = 0
    with table.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            fail(f"unexpected header in {table}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {table}: {line.strip()}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            rows += 1
            if cell in SRAM_CELLS:
                srams[name] = (cell, internal, switching, leakage)
                group = "SRAMs (Liberty)"
            elif groups.get(name) == "clock":
                group = clock_cell_kind(name, cell)
            elif groups.get(name) == "sequential":
                group = "registers and latches"
            else:
                group = "combinational"
            for totals in (by_group[group], by_unit[unit_of(name, args.depth)]):
                totals[0] += internal
                totals[1] += switching
                totals[2] += leakage
                totals[3] += 1
    if len(srams) != 8:
        fail(f"{len(srams)} SRAMs in {table}, expected 8")

    allowance = sum(macro_mw[cell] for cell, *_ in srams.values())
    total = sum(sum(values[:3]) for values in by_group.values()) + allowance
    print(f"{rows} instances from {table}")
    print(f"{'group':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s} {'share':>6s}")
    for group, (internal, switching, leakage, count) in sorted(by_group.items(), key=lambda item: -sum(item[1][:3])):
        subtotal = internal + switching + leakage
        print(f"{group:34s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {subtotal:9.3f} {100 * subtotal / total:5.1f}%")
    print(f"{'SRAMs (power.macro_mw)':34s} {8:7d} {'':9s} {'':9s} {'':9s} {allowance:9.3f} {100 * allowance / total:5.1f}%")
    internal = sum(values[0] for values in by_group.values())
    switching = sum(values[1] for values in by_group.values())
    leakage = sum(values[2] for values in by_group.values())
    print(f"{'total':34s} {rows:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f}")

    print()
    print(f"{'SRAM':32s} {'cell':16s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'macro_mw':>9s} {'total mW':>9s}")
    for name, (cell, internal, switching, leakage) in sorted(srams.items()):
        print(f"{name:32s} {cell:16s} {internal:9.4f} {switching:9.4f} {leakage:9.4f} {macro_mw[cell]:9.3f} "
              f"{internal + switching + leakage + macro_mw[cell]:9.4f}")

    if args.units:
        print()
        print(f"{'unit':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
        for unit, (internal, switching, leakage, count) in sorted(by_unit.items(), key=lambda item: -sum(item[1][:3])):
            print(f"{unit:34s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {internal + switching + leakage:9.3f}")


if __name__ == "__main__":
    main()

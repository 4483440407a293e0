#!/usr/bin/env python3
"""SLVT share of the standard cells of a layout netlist."""

import argparse
import re

import layout_data

CHECK = "vt_share"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="percent of the standard cells")
    args = parser.parse_args()

    masters, _ = layout_data.read_lef(args.lef)
    netlist = layout_data.Netlist(args.netlist)

    # Macros, taps and fill are not standard cells
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    areas = {flavour: 0.0 for flavour in FLAVOURS.values()}
    failures = []
    for name, (cell, _) in netlist.instances.items():
        master = masters.get(cell)
        if master is None:
            raise layout_data.CheckError(f"cell {cell} of {name} is in no LEF")
        if master.is_block or master.is_physical:
            continue
        match = re.search(r"_ASAP7_75t_(SL|R|L)$", cell)
        if not match:
            failures.append(f"{name}: cell {cell} has no known threshold flavour")
            continue
        flavour = FLAVOURS[match.group(1)]
        counts[flavour] += 1
        areas[flavour] += master.width * master.height
    total = sum(counts.values())
    if total == 0:
        raise layout_data.CheckError(f"{args.netlist} has no standard cell")

    total_area = sum(areas.values())
    print("flavour      cells   share   area_um2   share")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8}{counts[flavour]:9} {counts[flavour] / total:7.1%} {areas[flavour]:10.1f} {areas[flavour] / total_area:7.1%}")
    print(f"{'total':8}{total:9} {'':7} {total_area:10.1f}")

    share = counts["SLVT"] / total
    if share > args.max_slvt / 100:
        failures.append(f"SLVT cells are {share:.1%} of the standard cells, more than {args.max_slvt}%")
    return layout_data.finish(CHECK, failures, f"SLVT {share:.1%} of {total} standard cells, at most {args.max_slvt}%")


if __name__ == "__main__":
    layout_data.run(CHECK, main)

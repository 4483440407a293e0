#!/usr/bin/env python3
"""Every lane pipeline register of a layout DEF inside its lane's slice region."""

import argparse
import re

import layout_data

CHECK = "slices"
REGISTER = re.compile(r"^(SDF|DFF)")


def read_settings(path, names):
    settings = {}
    pattern = re.compile(r"^(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$")
    with layout_data.opened(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match and match.group(1) in names:
                settings[match.group(1)] = match.group(2).strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise layout_data.CheckError(f"{path} does not set {', '.join(missing)}")
    return settings


def read_regions(path):
    regions = {}
    with layout_data.opened(path) as handle:
        header = handle.readline().split()
        if header != ["lane", "llx_um", "lly_um", "urx_um", "ury_um", "registers"]:
            raise layout_data.CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 6:
                raise layout_data.CheckError(f"{path}:{number}: unparsed line")
            regions[int(fields[0])] = (tuple(float(field) for field in fields[1:5]), int(fields[5]))
    if not regions:
        raise layout_data.CheckError(f"{path}: no region")
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--slices", required=True, help="slice regions written by the flow")
    parser.add_argument("--config", required=True, help="flow settings with the slice pattern and lane count")
    parser.add_argument("--lef", required=True, nargs="+")
    args = parser.parse_args()

    settings = read_settings(args.config, ["IPRED_SLICE_PATTERN", "IPRED_LANES"])
    pattern = re.compile(settings["IPRED_SLICE_PATTERN"])
    lanes = int(settings["IPRED_LANES"])
    regions = read_regions(args.slices)
    masters, _ = layout_data.read_lef(args.lef)
    design = layout_data.Def(args.layout_def)

    failures = []
    if sorted(regions) != list(range(lanes)):
        failures.append(f"regions for lanes {sorted(regions)}, expected 0 to {lanes - 1}")

    # Lane registers by name, each against its lane's box
    found = {lane: 0 for lane in range(lanes)}
    outside = {lane: 0 for lane in range(lanes)}
    tolerance = 0.5 / design.units
    for component in design.components.values():
        if not REGISTER.match(component.master):
            continue
        match = pattern.match(component.name)
        if not match:
            continue
        lane = int(match.group(1))
        if lane not in regions:
            failures.append(f"{component.name} names lane {lane}, which has no region")
            continue
        found[lane] = found.get(lane, 0) + 1
        master = masters.get(component.master)
        if master is None:
            raise layout_data.CheckError(f"master {component.master} is in no LEF")
        box = layout_data.footprint(component, master)
        (x0, y0, x1, y1), _ = regions[lane]
        if box is None:
            failures.append(f"{component.name} is not placed")
            outside[lane] += 1
        elif box[0] < x0 - tolerance or box[1] < y0 - tolerance or box[2] > x1 + tolerance or box[3] > y1 + tolerance:
            failures.append(f"{component.name} at ({box[0]:.3f}, {box[1]:.3f}) lies outside lane {lane}'s region "
                            f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
            outside[lane] += 1

    print("lane  region (um)                          registers  expected  outside")
    for lane in sorted(found):
        if lane not in regions:
            continue
        (x0, y0, x1, y1), expected = regions[lane]
        print(f"{lane:4}  ({x0:7.3f}, {y0:7.3f}) to ({x1:7.3f}, {y1:7.3f})  {found[lane]:9}  {expected:8}  {outside[lane]:7}")
        if found[lane] != expected:
            failures.append(f"lane {lane} has {found[lane]} registers, its region was made for {expected}")
    total = sum(found.values())
    if total == 0:
        raise layout_data.CheckError(f"no register of {args.layout_def} matches the slice pattern")
    return layout_data.finish(CHECK, failures, f"{total} lane registers inside the regions of {len(regions)} lanes")


if __name__ == "__main__":
    layout_data.run(CHECK, main)

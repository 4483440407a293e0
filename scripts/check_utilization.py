#!/usr/bin/env python3
"""Utilization and aspect of the ipred core at the start of placement and at a later stage."""

import argparse

import layout_data

CHECK = "utilization"


def figures(design, masters, sites):
    core = design.core(sites)
    width, height = core[2] - core[0], core[3] - core[1]
    areas = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    cell_count = 0
    spare_count = 0
    spare_area = 0.0
    unplaced = []
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise layout_data.CheckError(f"{design.path}: master {component.master} is in no LEF")
        if component.x is None:
            unplaced.append(component.name)
        if master.is_block:
            kind = "macros"
        elif master.kind == "CORE SPACER":
            kind = "fill"
        elif master.is_physical:
            kind = "taps"
        else:
            kind = "cells"
            cell_count += 1
            if layout_data.is_spare(component.name):
                spare_count += 1
                spare_area += master.width * master.height
        areas[kind] += master.width * master.height
    if areas["cells"] == 0 or areas["macros"] == 0:
        raise layout_data.CheckError(f"{design.path}: no standard cells or no macros")
    core_area = width * height
    return {
        "core": core,
        "width": width,
        "height": height,
        "aspect": width / height,
        "core_area": core_area,
        "cell_area": areas["cells"],
        "tap_area": areas["taps"],
        "fill_area": areas["fill"],
        "macro_area": areas["macros"],
        # Cells, taps and SRAMs over the whole core, the measure the outline was sized by
        "utilization": (areas["cells"] + areas["taps"] + areas["macros"]) / core_area,
        "cell_utilization": areas["cells"] / (core_area - areas["macros"]),
        "cell_count": cell_count,
        "spare_count": spare_count,
        "spare_area": spare_area,
        "spare_count_share": spare_count / cell_count,
        "spare_area_share": spare_area / areas["cells"],
        "unplaced": unplaced,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True, help="DEF at the start of placement")
    parser.add_argument("--def", dest="stage_def", required=True, help="DEF of the stage to check")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--utilization", type=float, default=52.0, help="starting utilization, percent")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="percentage points")
    parser.add_argument("--aspect", type=float, default=1.8)
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    args = parser.parse_args()

    masters, sites = layout_data.read_lef(args.lef)
    start = figures(layout_data.Def(args.start_def), masters, sites)
    stage = figures(layout_data.Def(args.stage_def), masters, sites)

    print(f"{'':34}{'start':>12}{'stage':>12}")
    rows = [
        ("core width (um)", "width", "{:.3f}"),
        ("core height (um)", "height", "{:.3f}"),
        ("aspect, width / height", "aspect", "{:.4f}"),
        ("core area (um2)", "core_area", "{:.1f}"),
        ("standard cells (um2)", "cell_area", "{:.1f}"),
        ("taps (um2)", "tap_area", "{:.1f}"),
        ("fill and decaps (um2)", "fill_area", "{:.1f}"),
        ("macros (um2)", "macro_area", "{:.1f}"),
        ("cells, taps and macros / core", "utilization", "{:.2%}"),
        ("cells / (core - macros)", "cell_utilization", "{:.2%}"),
        ("standard cell count", "cell_count", "{:d}"),
        ("spare cell count", "spare_count", "{:d}"),
        ("spare cell area (um2)", "spare_area", "{:.2f}"),
        ("spare share of the cells", "spare_count_share", "{:.2%}"),
        ("spare share of cell area", "spare_area_share", "{:.2%}"),
    ]
    for label, key, form in rows:
        print(f"{label:34}{form.format(start[key]):>12}{form.format(stage[key]):>12}")
    print(f"spare cells at the stage, for information: {stage['spare_count']} cells, {stage['spare_area']:.2f} um2, "
          f"{stage['spare_count_share']:.2%} of the standard cells and {stage['spare_area_share']:.2%} of their area")

    points = "point" if args.utilization_tolerance == 1 else "points"
    print(f"starting figures held to: utilization {args.utilization:g}% within {args.utilization_tolerance:g} {points}, "
          f"aspect {args.aspect:g} within {args.aspect_tolerance:g}")

    failures = []
    target = args.utilization / 100
    if abs(start["utilization"] - target) > args.utilization_tolerance / 100:
        failures.append(f"starting utilization {start['utilization']:.2%} is not within "
                        f"{args.utilization_tolerance} points of {args.utilization}%")
    if abs(start["aspect"] - args.aspect) > args.aspect_tolerance:
        failures.append(f"aspect {start['aspect']:.4f} is not within {args.aspect_tolerance} of {args.aspect}")
    if start["width"] <= start["height"]:
        failures.append("the south edge is not the long one")
    if any(abs(a - b) > 0.001 for a, b in zip(start["core"], stage["core"])):
        failures.append(f"the core moved from {start['core']} to {stage['core']}")
    if stage["utilization"] >= 1:
        failures.append(f"the stage fills {stage['utilization']:.2%} of the core")
    if stage["unplaced"]:
        failures.append(f"{len(stage['unplaced'])} components are not placed, such as {stage['unplaced'][0]}")
    return layout_data.finish(CHECK, failures,
                              f"start {start['utilization']:.1%} at aspect {start['aspect']:.3f}, "
                              f"stage {stage['utilization']:.1%}, spare cells {stage['spare_count']}")


if __name__ == "__main__":
    layout_data.run(CHECK, main)

#!/usr/bin/env python3
"""Picture of where the spare clusters and the REVISION cells stand in a routed DEF."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": 0x808080, "macro": 0x3060C0, "spare": 0xE03030, "revision": 0x30C030}
MARK_UM = 1.5


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("eco_rev_") or name.startswith("u_ahb.u_revision."):
        return "revision"
    if master.startswith("fakeram"):
        return "macro"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = macro_sizes(args.lef)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ipred")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, 1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    counts = {"spare": 0, "revision": 0, "macro": 0}
    placement = re.compile(r"^\s*- (\S+) (\S+)\s[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, master, x, y, orient in placement.findall(text):
        kind = kind_of(name.replace("\\", ""), master)
        if kind is None:
            continue
        left, bottom = int(x) / units, int(y) / units
        if kind == "macro":
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.DBox(left, bottom, left + width, bottom + height)
        else:
            box = db.DBox(left - MARK_UM, bottom - MARK_UM, left + MARK_UM, bottom + MARK_UM)
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    if not counts["spare"]:
        raise SystemExit(f"spares picture: FAIL (no spare cell in {args.def_path})")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer = layout.get_info(layer).layer
        properties.source_datatype = 0
        properties.fill_color = COLOURS[kind]
        properties.frame_color = COLOURS[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(args.png, 1400, 800)
    print(f"spares picture: {args.png} ({counts['spare']} spare cells, {counts['revision']} REVISION cells, "
          f"{counts['macro']} macros)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold a pin table to the pin order of the interface document, and the document's example to that order."""

import argparse
import csv
import re

import layout_data

CHECK = "pin_order"
PIN_LAYER = "M5"
SAMPLE_BITS = 10
AHB_ORDER = ("haddr", "hrdata", "hready", "hreadyout", "hresetn", "hresp", "hsel", "hsize", "htrans",
             "hwdata", "hwrite")
DIRECTIONS = {"in": "input", "out": "output"}


def section(text, title):
    match = re.search(rf"^{re.escape(title)}\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.S | re.M)
    if not match:
        raise layout_data.CheckError(f"the interface document has no section {title}")
    return match.group(1)


def simple_table(text, columns, title):
    """Rows of the first simple table in text, as lists of cells split on the column rules."""
    lines = text.splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)*", line.strip())]
    if len(rules) < 3:
        raise layout_data.CheckError(f"section {title} has no table")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    if len(spans) != columns:
        raise layout_data.CheckError(f"the table of section {title} has {len(spans)} columns, not {columns}")
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = [line[start:(spans[index + 1][0] if index + 1 < len(spans) else len(line))].strip()
                 for index, (start, _) in enumerate(spans)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    return rows


def read_ports(text):
    ports = {}
    for name, direction, width, *_ in simple_table(section(text, "Ports"), 4, "Ports"):
        name = name.strip("`")
        if direction not in DIRECTIONS or not width.isdigit():
            raise layout_data.CheckError(f"Ports table: unparsed row for {name}")
        ports[name] = (DIRECTIONS[direction], int(width))
    return ports


def bits(ports, name):
    width = ports[name][1]
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def rule(ports):
    """The order of each edge, west to east, from the port widths."""
    south = ["desc_valid", "desc_ready"] + bits(ports, "desc_data")
    south += ["pred_valid", "pred_ready", "wb_valid", "wb_ready"]
    width = ports["pred_data"][1]
    if width != ports["wb_data"][1] or width % SAMPLE_BITS:
        raise layout_data.CheckError("pred_data and wb_data do not hold whole samples of equal count")
    for sample in range(width // SAMPLE_BITS):
        for bit in range(SAMPLE_BITS):
            index = SAMPLE_BITS * sample + bit
            south += [f"pred_data[{index}]", f"wb_data[{index}]"]
    north = []
    for name in AHB_ORDER:
        north += bits(ports, name)
    north += ["hclk", "clk", "rst_n", "scan_en", "scan_mode"]
    for chain in range(ports["scan_in"][1]):
        north += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    everything = [pin for name in ports for pin in bits(ports, name)]
    placed = south + north
    if sorted(placed) != sorted(everything):
        missing = sorted(set(everything) - set(placed))
        extra = sorted(set(placed) - set(everything))
        raise layout_data.CheckError(f"the rule leaves out {missing} or adds {extra}")
    return {"south": south, "north": north}


def read_table(path):
    with layout_data.opened(path) as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    wanted = {"pin", "direction", "edge", "layer", "x_um", "y_um"}
    if not rows or not wanted <= set(rows[0]):
        raise layout_data.CheckError(f"{path} has no pin table with columns {sorted(wanted)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="pin table of a layout")
    parser.add_argument("--doc", required=True, help="the interface document")
    args = parser.parse_args()

    with layout_data.opened(args.doc) as handle:
        text = handle.read()
    ports = read_ports(text)
    expected = rule(ports)
    failures = []

    # The document's example against the rule
    example = simple_table(section(text, "Pin order"), 3, "Pin order")
    for edge, position, pin in example:
        pin = pin.strip("`")
        if edge not in expected or not position.isdigit():
            raise layout_data.CheckError(f"Pin order example: unparsed row {edge} {position} {pin}")
        order = expected[edge]
        index = int(position) - 1
        if not 0 <= index < len(order) or order[index] != pin:
            want = order[index] if 0 <= index < len(order) else "nothing"
            failures.append(f"document example: {edge} position {position} is {pin}, the rule gives {want}")

    # The pin table against the rule
    rows = read_table(args.table)
    placed = {"south": [], "north": []}
    for row in rows:
        if row["edge"] == "area":
            continue
        name = row["pin"]
        if row["edge"] not in placed:
            failures.append(f"pin {name} is on the {row['edge']} edge")
            continue
        if row["layer"] != PIN_LAYER:
            failures.append(f"pin {name} is on {row['layer']}, not {PIN_LAYER}")
        base = name.split("[")[0]
        if base in ports and ports[base][0] != row["direction"]:
            failures.append(f"pin {name} is an {row['direction']}, the interface has an {ports[base][0]}")
        placed[row["edge"]].append((float(row["x_um"]), name))
    for edge, order in expected.items():
        names = [name for _, name in sorted(placed[edge])]
        for position, (got, want) in enumerate(zip(names, order), 1):
            if got != want:
                failures.append(f"{edge} position {position} is {got}, the rule gives {want}")
        if len(names) != len(order):
            failures.append(f"{edge} edge has {len(names)} pins, the rule gives {len(order)}")

    counts = ", ".join(f"{len(order)} {edge}" for edge, order in expected.items())
    return layout_data.finish(CHECK, failures, f"{counts} pins in the interface's order, "
                              f"{len(example)} example positions agree")


if __name__ == "__main__":
    layout_data.run(CHECK, main)

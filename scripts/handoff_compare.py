#!/usr/bin/env python3
"""Hold each timing model to the routed block's own port timing, and its pins to what the block times."""

import argparse
import csv
import re
import sys
from collections import defaultdict

CHECK = "model against block"
# The Liberty prints two decimals, so a model may read up to 0.005 ps under the block at a table point.
TOLERANCE_PS = 0.01
INTERFACES = (("descriptor", r"^desc_"), ("prediction", r"^pred_"), ("writeback", r"^wb_"),
              ("AHB-Lite", r"^h"), ("scan", r"^scan_"), ("other", r""))
SHOWN = ("desc_valid", "desc_data[0]", "desc_data[45]", "desc_ready", "pred_ready", "pred_valid", "pred_data[0]",
         "pred_data[159]", "wb_valid", "wb_data[0]", "wb_data[159]", "wb_ready", "hsel", "htrans[1]", "haddr[11]",
         "hwdata[0]", "hready", "hreadyout", "hrdata[0]", "hrdata[31]")


def interface(port):
    return next(name for name, pattern in INTERFACES if re.match(pattern, port))


def read_ports(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no port")
    return {row["port"]: row for row in rows}


def read_liberty_pins(path):
    """Timing types, clock flag and capacitance of every pin of the model."""
    pins = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
            if match:
                current = pins.setdefault(match.group(1), {"types": set(), "clock": False, "capacitance": None})
                continue
            if current is None:
                continue
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                current["types"].add(match.group(1))
            elif re.match(r"\s*clock\s*:\s*true", line):
                current["clock"] = True
            else:
                match = re.match(r"\s*capacitance\s*:\s*([-\d.eE+]+)", line)
                if match:
                    current["capacitance"] = float(match.group(1))
    if not pins:
        raise ValueError(f"{path}: no pin")
    return pins


def compare(corner, block, model, problems):
    """Margins of the model over the block: positive is pessimistic."""
    margins = {}
    for port, row in block.items():
        other = model.get(port)
        if other is None:
            problems.append(f"{corner}: {port} is not a port of the model")
            continue
        if row["clock"] == "-":
            if other["clock"] != "-":
                problems.append(f"{corner}: {port} is timed in the model but not in the block")
            continue
        if other["clock"] != row["clock"]:
            problems.append(f"{corner}: {port} has clock {other['clock']} in the model, {row['clock']} in the block")
            continue
        late = float(other["late_ps"]) - float(row["late_ps"])
        early = float(other["early_ps"]) - float(row["early_ps"])
        if row["direction"] == "output":
            early = -early
        margins[port] = (late, early)
        what = ("setup", "hold") if row["direction"] == "input" else ("clock-to-output", "shortest clock-to-output")
        for margin, name in zip((late, early), what):
            if margin < -TOLERANCE_PS:
                problems.append(f"{corner}: {port} {name} of the model is {-margin:.3f} ps kinder than the block's")
    for port in model:
        if port not in block:
            problems.append(f"{corner}: model port {port} is not in the block")
    return margins


def check_pins(corner, block, pins, problems):
    for port, row in block.items():
        types = pins.get(port, {}).get("types", set())
        if row["clock"] == "-":
            continue
        wanted = {"setup_rising", "hold_rising"} if row["direction"] == "input" else {"rising_edge"}
        if not wanted <= types:
            problems.append(f"{corner}: {port} lacks {', '.join(sorted(wanted - types))} in the Liberty")
    clocks = [name for name, pin in pins.items() if pin["clock"]]
    for name in clocks:
        if not pins[name]["capacitance"]:
            problems.append(f"{corner}: clock pin {name} has no capacitance")
    if sorted(clocks) != ["clk", "hclk"]:
        problems.append(f"{corner}: clock pins {clocks}, expected clk and hclk")
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "BLOCK_TSV", "MODEL_TSV", "LIB"))
    parser.add_argument("--table", required=True, help="table of the shown ports, as reStructuredText")
    args = parser.parse_args()

    problems = []
    shown = defaultdict(dict)
    summary = []
    for name, block_path, model_path, lib_path in args.corner:
        block = read_ports(block_path)
        model = read_ports(model_path)
        pins = read_liberty_pins(lib_path)
        clocks = check_pins(name, block, pins, problems)
        margins = compare(name, block, model, problems)
        untimed = sorted(port for port, row in block.items() if row["clock"] == "-")
        capacitances = " ".join(f"{clock} {pins[clock]['capacitance']} fF" for clock in clocks)
        summary.append(f"{name}: {len(margins)} ports compared, {len(untimed)} without a check in the block, "
                       f"clock pins {capacitances}")
        worst = {}
        for port, (late, early) in margins.items():
            key = (interface(port), block[port]["direction"])
            if key not in worst or late < worst[key][0]:
                worst[key] = (late, port)
        for (group, direction), (late, port) in sorted(worst.items()):
            summary.append(f"  {group} {direction}s: least late margin {late:+.3f} ps at {port}")
        for port in SHOWN:
            if port in margins:
                shown[port][name] = (block[port], model[port])

    # Table of the shown ports: setup for inputs, clock-to-output for outputs
    corners = [name for name, *_ in args.corner]
    header = ["port", "clock", "kind"] + [f"{corner} {side}" for corner in corners for side in ("block", "model")]
    rows = []
    for port in SHOWN:
        if port not in shown:
            continue
        first = next(iter(shown[port].values()))[0]
        row = [f"``{port}``", first["clock"], "setup" if first["direction"] == "input" else "clk-to-out"]
        for corner in corners:
            block_row, model_row = shown[port].get(corner, ({"late_ps": "-"}, {"late_ps": "-"}))
            row += [f"{float(block_row['late_ps']):.1f}", f"{float(model_row['late_ps']):.1f}"]
        rows.append(row)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    with open(args.table, "w") as handle:
        handle.write(rule + "\n" + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for row in rows:
            handle.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        handle.write(rule + "\n")

    for line in summary:
        print(line)
    print(f"table of {len(rows)} ports: {args.table}")
    for problem in problems[:30]:
        print(f"  {problem}")
    if problems:
        print(f"{CHECK}: FAIL ({len(problems)} problems)")
        return 1
    print(f"{CHECK}: PASS (no model arc kinder than the block by more than {TOLERANCE_PS} ps)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"{CHECK}: FAIL (cannot run: {error})")
        sys.exit(1)

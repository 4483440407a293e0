#!/usr/bin/env python3
"""Rising delay and output slew of one cell arc in a Liberty file, at a given input slew and load, or its internal energy."""

import argparse
import bisect
import gzip
import re
import sys


def fail(message):
    print(f"liberty_arc: FAIL ({message})")
    sys.exit(1)


def block(text, start):
    """Text of the brace block that opens at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    fail("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def table(arc, name):
    match = re.search(rf"\b{name}\s*\(\w+\)\s*\{{", arc)
    if not match:
        fail(f"no {name} table")
    body = block(arc, match.start())
    slews = numbers(re.search(r"index_1\s*\(\"([^\"]*)\"\)", body).group(1))
    loads = numbers(re.search(r"index_2\s*\(\"([^\"]*)\"\)", body).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1).replace("\\", " "))
    if len(values) != len(slews) * len(loads):
        fail(f"{name}: {len(values)} values for a {len(slews)} x {len(loads)} table")
    return slews, loads, [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return index - 1, (value - low) / (high - low)


def lookup(slews, loads, values, slew, load):
    row, row_weight = interpolate(slews, slew)
    column, column_weight = interpolate(loads, load)
    top = values[row][column] * (1 - column_weight) + values[row][column + 1] * column_weight
    bottom = values[row + 1][column] * (1 - column_weight) + values[row + 1][column + 1] * column_weight
    return top * (1 - row_weight) + bottom * row_weight


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("cell")
    parser.add_argument("related", help="input pin of the arc")
    parser.add_argument("output", help="output pin of the arc")
    parser.add_argument("--slew", type=float, required=True, help="input slew in the library's time unit")
    parser.add_argument("--load", type=float, required=True, help="output load in the library's capacitance unit")
    parser.add_argument("--energy", action="store_true", help="internal energy of a rising and a falling output instead")
    args = parser.parse_args()

    opener = gzip.open if args.liberty.endswith(".gz") else open
    with opener(args.liberty, "rt") as handle:
        text = handle.read()
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(args.cell)}\"?\s*\)\s*\{{", text)
    if not match:
        fail(f"no cell {args.cell} in {args.liberty}")
    cell = block(text, match.start())
    match = re.search(rf"\bpin\s*\(\s*\"?{re.escape(args.output)}\"?\s*\)\s*\{{", cell)
    if not match:
        fail(f"no pin {args.output} on {args.cell}")
    pin = block(cell, match.start())
    if args.energy:
        for start in [found.start() for found in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", pin)]:
            group = block(pin, start)
            if re.search(rf"related_pin\s*:\s*\"?{re.escape(args.related)}\"?\s*;", group) and "rise_power" in group:
                rise = lookup(*table(group, "rise_power"), args.slew, args.load)
                fall = lookup(*table(group, "fall_power"), args.slew, args.load)
                print(f"{args.cell} {args.related}->{args.output} internal energy: rise {rise:.2f}, fall {fall:.2f}, "
                      f"cycle {rise + fall:.2f} (input slew {args.slew:g}, load {args.load:g}; {args.liberty.split('/')[-1]})")
                return
        fail(f"no internal power from {args.related} on {args.output} of {args.cell}")
    for start in [found.start() for found in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin)]:
        arc = block(pin, start)
        if re.search(rf"related_pin\s*:\s*\"?{re.escape(args.related)}\"?\s*;", arc) and "cell_rise" in arc:
            delay = lookup(*table(arc, "cell_rise"), args.slew, args.load)
            slew = lookup(*table(arc, "rise_transition"), args.slew, args.load)
            print(f"{args.cell} {args.related}->{args.output} rise: delay {delay:.1f}, slew {slew:.1f} "
                  f"(input slew {args.slew:g}, load {args.load:g}; {args.liberty.split('/')[-1]})")
            return
    fail(f"no rising arc from {args.related} to {args.output} on {args.cell}")


if __name__ == "__main__":
    main()

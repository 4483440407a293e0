#!/usr/bin/env python3
"""Apply the block's derates to the clock-to-output arcs of its timing model, and a guard to every arc.

The place-and-route tool's write_timing_model derates the setup and hold arcs of a block but not its
clock-to-output arcs, which then come out 5% short of the block's own timing at the late side and 5% long
at the early side. The block's SDC holds one late and one early derate for cells and nets alike, so scaling
those tables by the same factors gives the block's own times. A guard on every setup, hold and output arc
covers what the tables still miss: their interpolation between load points (up to 0.9 ps at the outputs)
and the setup through the sequencer's adders from desc_*, which the model gave 1.3 ps short at FF and TT
in run final1 and 2.3 ps short at SS in run final2.
"""

import argparse
import re
import sys

CHECK = "model derates"
OUTPUT_ARCS = ("rising_edge", "falling_edge")
CHECK_ARCS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "removal_rising")
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")


def read_derates(path):
    derates = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set_timing_derate"):
                continue
            words = line.split()
            if "[get_lib_cells" in line or "[get_cells" in line or "[get_nets" in line:
                continue
            kinds = [word for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
            if kinds:
                raise ValueError(f"{path}: derate split by kind ({line.strip()}); one factor per side is expected")
            side = "early" if "-early" in words else "late" if "-late" in words else None
            if side is None:
                raise ValueError(f"{path}: derate without a side ({line.strip()})")
            derates[side] = float(words[-1])
    if set(derates) != {"early", "late"}:
        raise ValueError(f"{path}: no global early and late derate")
    return derates


def scale_numbers(text, factor, guard):
    return re.sub(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?", lambda match: f"{float(match.group()) * factor + guard:.2f}", text)


def derate(lines, derates, guard):
    """Scale the delay tables of every output arc, whose early ones carry an sdf_cond, and guard the checks."""
    out = []
    group = None
    depth = 0
    scaled = {"early": 0, "late": 0, "checks": 0}
    for line in lines:
        stripped = line.strip()
        if group is None and stripped.startswith("timing()"):
            group = {"lines": [], "start": depth}
        if group is not None:
            group["lines"].append(line)
        else:
            out.append(line)
        depth += line.count("{") - line.count("}")
        if group is not None and depth == group["start"]:
            body = group["lines"]
            types = [re.search(r"timing_type\s*:\s*(\w+)", text) for text in body]
            kind = next((match.group(1) for match in types if match), None)
            if kind in OUTPUT_ARCS:
                side = "early" if any("sdf_cond" in text for text in body) else "late"
                body = scale_tables(body, DELAY_TABLES, derates[side], guard if side == "late" else -guard)
                scaled[side] += 1
            elif kind in CHECK_ARCS:
                body = scale_tables(body, CHECK_TABLES, 1.0, guard)
                scaled["checks"] += 1
            out.extend(body)
            group = None
    return out, scaled


def scale_tables(body, tables, factor, guard):
    result = []
    table = False
    values = False
    for line in body:
        stripped = line.strip()
        if stripped.startswith(tuple(name + "(" for name in tables)):
            table = True
        elif stripped.startswith("}"):
            table = False
        if table and stripped.startswith("values("):
            values = True
        if values:
            line = re.sub(r'"([^"]*)"', lambda match: '"' + scale_numbers(match.group(1), factor, guard) + '"', line)
            if ");" in line:
                values = False
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="timing model as written")
    parser.add_argument("--sdc", required=True, help="constraints the model was written from")
    parser.add_argument("--guard-ps", type=float, default=5.0,
                        help="added to setup, hold and late output delays, taken from early ones")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    derates = read_derates(args.sdc)
    with open(args.lib) as handle:
        lines = handle.readlines()
    out, scaled = derate(lines, derates, args.guard_ps)
    if scaled["late"] == 0 or scaled["early"] != scaled["late"]:
        print(f"{CHECK}: FAIL ({scaled['late']} late and {scaled['early']} early output arcs in {args.lib})")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"{CHECK}: {scaled['late']} late output arcs scaled by {derates['late']} plus {args.guard_ps} ps, "
          f"{scaled['early']} early ones by {derates['early']} less {args.guard_ps} ps, "
          f"{scaled['checks']} setup and hold arcs plus {args.guard_ps} ps: {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"{CHECK}: FAIL (cannot run: {error})")
        sys.exit(1)

#!/usr/bin/env python3
"""Clock nets of a routed DEF by driving cell: loads, routed wire and the driver's workload power."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "GCLK", "Q", "QN"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"clock_tree_report: FAIL ({message})")
    sys.exit(1)


def statements(handle, section, inside=False):
    """Statements of one DEF section, each joined into one string."""
    text = []
    for line in handle:
        if not inside:
            inside = line.startswith(section + " ")
            continue
        if line.startswith("END " + section):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def routed_length(statement, dbu):
    length = 0
    for segment in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
        x = y = None
        for word_x, word_y in POINT.findall(segment):
            next_x = x if word_x == "*" else int(word_x)
            next_y = y if word_y == "*" else int(word_y)
            if x is not None:
                length += abs(next_x - x) + abs(next_y - y)
            x, y = next_x, next_y
    return length / dbu


def kind_of(master):
    if master.startswith("fakeram"):
        return "srams"
    if re.match(r"^(SDF|DFF|DLL|DHL)", master):
        return "registers"
    if master.startswith("ICG"):
        return "gates"
    if re.match(r"^(BUF|HB|INV|CKINV)", master):
        return "buffers"
    return "other"


def role_of(name, master, loads):
    if master.startswith("ICG"):
        return "clock gate"
    if name.startswith("ipred_sram_"):
        return "SRAM twin chain"
    if not name.startswith("clkbuf_"):
        return "port and root"
    return "tree leaf" if loads["registers"] + loads["srams"] and not loads["buffers"] + loads["gates"] else "tree trunk"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    args = parser.parse_args()

    power = {}
    with open(args.power) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = tuple(float(value) * 1e3 for value in fields[2:5])

    masters = {}
    nets = []
    dbu = None
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("COMPONENTS "):
                break
        if dbu is None:
            fail("no UNITS line before COMPONENTS")
        for statement in statements(handle, "COMPONENTS", inside=True):
            words = statement.split()
            masters[words[1].replace("\\", "")] = words[2]
        for statement in statements(handle, "NETS"):
            if "USE CLOCK" in statement:
                nets.append(statement)
    if not nets:
        fail(f"no clock net in {args.def_path}")

    rows = []
    upstream = {}
    for statement in nets:
        driver = None
        loads = defaultdict(int)
        load_names = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0]):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                continue
            if instance not in masters:
                fail(f"no component {instance}")
            if pin in OUTPUT_PINS:
                driver = instance
            else:
                loads[kind_of(masters[instance])] += 1
                load_names.append(instance)
        if driver is None:
            continue
        for instance in load_names:
            upstream[instance] = driver
        if driver not in power:
            fail(f"no power for {driver}")
        rows.append((driver, masters[driver], loads, routed_length(statement, dbu)))

    def behind_gate(instance):
        for _ in range(64):
            instance = upstream.get(instance)
            if instance is None:
                return False
            if masters[instance].startswith("ICG"):
                return True
        return False

    by_role = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    by_master = defaultdict(lambda: [0, 0.0, 0.0])
    for driver, master, loads, wire in rows:
        role = role_of(driver, master, loads)
        if role.startswith("tree"):
            role += ", gated" if behind_gate(driver) else ", ungated"
        internal, switching, leakage = power[driver]
        totals = by_role[role]
        totals[0] += 1
        totals[1] += sum(loads.values())
        totals[2] += wire
        totals[3] += internal
        totals[4] += switching
        totals[5] += leakage
        if role != "clock gate":
            master = f"{master} ({'gated' if behind_gate(driver) else 'ungated'})"
            by_master[master][0] += 1
            by_master[master][1] += internal + switching + leakage
            by_master[master][2] += wire

    print(f"{len(rows)} clock nets with a driving cell in {args.def_path}")
    print(f"{'driver':18s} {'cells':>6s} {'loads':>7s} {'per cell':>8s} {'wire um':>9s} {'um/cell':>8s} "
          f"{'internal':>9s} {'switching':>9s} {'leakage':>8s} {'mW':>7s}")
    for role, (cells, loads, wire, internal, switching, leakage) in sorted(by_role.items()):
        print(f"{role:18s} {cells:6d} {loads:7d} {loads / cells:8.1f} {wire:9.0f} {wire / cells:8.1f} "
              f"{internal:9.3f} {switching:9.3f} {leakage:8.4f} {internal + switching + leakage:7.3f}")

    print()
    print(f"{'buffer master':28s} {'cells':>6s} {'mW':>7s} {'wire um':>9s}")
    for master, (cells, milliwatts, wire) in sorted(by_master.items(), key=lambda item: -item[1][1]):
        print(f"{master:28s} {cells:6d} {milliwatts:7.3f} {wire:9.0f}")

    leaves = [(loads["registers"] + loads["srams"], wire) for driver, master, loads, wire in rows
              if role_of(driver, master, loads) == "tree leaf"]
    register_share = sum(fanout for fanout, _ in leaves)
    fanouts = sorted(fanout for fanout, _ in leaves)
    print()
    print(f"leaf fan-out: median {fanouts[len(fanouts) // 2]}, 10th percentile {fanouts[len(fanouts) // 10]}, "
          f"90th {fanouts[9 * len(fanouts) // 10]}, largest {fanouts[-1]}; "
          f"leaves with 8 loads or fewer: {sum(1 for fanout in fanouts if fanout <= 8)} of {len(fanouts)}")


if __name__ == "__main__":
    main()

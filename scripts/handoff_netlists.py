#!/usr/bin/env python3
"""The two hand-off netlists: the same logic, physical-only cells and supplies in the LVS one alone."""

import argparse

import layout_data

CHECK = "netlists"
SUPPLIES = {"VDD", "VSS"}


def physical_only(master):
    """Fill, decap and taps: cells whose every pin is a supply."""
    return bool(master.pins) and all(use in ("POWER", "GROUND") for _, use in master.pins.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lvs", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    args = parser.parse_args()

    masters, _ = layout_data.read_lef(args.lef)
    failures = []
    counts = {}
    for kind, path in (("lvs", args.lvs), ("sim", args.sim)):
        netlist = layout_data.Netlist(path)
        if netlist.top != "ipred":
            failures.append(f"{path}: top module {netlist.top}, not ipred")
        physical = {}
        logic = {}
        supplied = 0
        for name, (cell, pins) in netlist.instances.items():
            master = masters.get(cell)
            if master is None:
                raise layout_data.CheckError(f"{path}: cell {cell} of {name} is in no LEF")
            (physical if physical_only(master) else logic)[name] = cell
            if SUPPLIES & set(pins):
                supplied += 1
        supply_ports = SUPPLIES & set(netlist.ports)
        counts[kind] = (logic, physical, supplied, supply_ports)
        print(f"{path}: {len(logic)} logic cells and macros, {len(physical)} physical-only cells, "
              f"{supplied} instances with supply pins, supply ports {sorted(supply_ports) or 'none'}")

    lvs_logic, lvs_physical, lvs_supplied, lvs_ports = counts["lvs"]
    sim_logic, sim_physical, sim_supplied, sim_ports = counts["sim"]
    if not lvs_physical:
        failures.append("the LVS netlist has no physical-only cell")
    if lvs_ports != SUPPLIES or lvs_supplied < len(lvs_logic) + len(lvs_physical):
        failures.append(f"the LVS netlist connects supplies to {lvs_supplied} of "
                        f"{len(lvs_logic) + len(lvs_physical)} instances, ports {sorted(lvs_ports)}")
    if sim_physical:
        failures.append(f"the simulation netlist has {len(sim_physical)} physical-only cells, such as "
                        f"{next(iter(sim_physical))}")
    if sim_supplied or sim_ports:
        failures.append(f"the simulation netlist connects supplies ({sim_supplied} instances)")
    if lvs_logic != sim_logic:
        differ = sorted(set(lvs_logic.items()) ^ set(sim_logic.items()))
        failures.append(f"the netlists differ in {len(differ)} logic instances, such as {differ[0][0]}")
    return layout_data.finish(CHECK, failures, f"{len(sim_logic)} logic instances in both, "
                              f"{len(lvs_physical)} physical-only cells in the LVS netlist alone")


if __name__ == "__main__":
    layout_data.run(CHECK, main)

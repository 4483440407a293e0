#!/usr/bin/env python3
"""Share of clk edges at which each SRAM is read or written, from the access counters of simulation logs."""

import argparse
import re
import sys

LINE = re.compile(r"^SRAM ACTIVITY \S*\.(u_\w+)\.u_activity cycles (\d+) reset (\d+) reads (\d+) writes (\d+) unknown (\d+)$")
MACROS = {"u_above_store": ["u_ram"], "u_left_store": ["u_ram"]}
PAIR = ["u_ram_lo", "u_ram_hi"]


def fail(message):
    print(f"sram_activity: FAIL ({message})")
    sys.exit(1)


def read_log(path):
    text = open(path).read()
    if "BENCH PASS" not in text:
        fail(f"{path} has no BENCH PASS")
    stores = {}
    for line in text.splitlines():
        match = LINE.match(line.strip())
        if match:
            store = match.group(1)
            stores[store] = tuple(int(value) for value in match.groups()[1:])
    if len(stores) != 5:
        fail(f"{path} has {len(stores)} SRAM ACTIVITY lines, expected 5")
    return stores


def read_clock_pin_mw(path):
    """Clock-pin power of each SRAM from the output of scripts/sram_power_split.tcl."""
    power = {}
    for line in open(path):
        words = line.split()
        if len(words) == 8 and words[0].startswith("u_stores."):
            power[words[0]] = float(words[2])
    if len(power) != 8:
        fail(f"{path} gives the clock-pin power of {len(power)} SRAMs, expected 8")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="NAME=LOG for each stream")
    parser.add_argument("--clock-pin", help="output of sram_power_split.tcl, to price the idle edges")
    args = parser.parse_args()

    clock_pin = read_clock_pin_mw(args.clock_pin) if args.clock_pin else {}
    for entry in args.logs:
        name, _, path = entry.partition("=")
        if not path:
            fail(f"give NAME=LOG, not {entry}")
        stores = read_log(path)
        print(f"stream {name} ({path})")
        print(f"  {'SRAM':32s} {'cycles':>7s} {'reads':>6s} {'writes':>6s} {'access':>7s} {'idle':>7s}"
              + (f" {'clock pin mW':>12s} {'idle edges mW':>13s}" if clock_pin else ""))
        saving = 0.0
        for store in ["u_above_store", "u_left_store", "u_l0_luma", "u_l0_chroma", "u_cfl_store"]:
            cycles, reset, reads, writes, unknown = stores[store]
            share = (reads + writes) / cycles
            for macro in MACROS.get(store, PAIR):
                sram = f"u_stores.{store}.{macro}"
                row = f"  {sram:32s} {cycles:7d} {reads:6d} {writes:6d} {share:7.2%} {1 - share:7.2%}"
                if clock_pin:
                    idle = clock_pin[sram] * (1 - share)
                    saving += idle
                    row += f" {clock_pin[sram]:12.3f} {idle:13.3f}"
                print(row)
        if clock_pin:
            print(f"  clock-pin power at idle edges, all eight: {saving:.2f} mW")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Arguments of the simulator for the ipred bench, from design.json.

    python3 tools/sim_args.py files [--netlist NETLIST --cells MODELS]   one argument a line, for -f
    python3 tools/sim_args.py runs                                     the plusargs of each run, one run a line

With --netlist the design's RTL is replaced by the netlist and the cell models, and
the shared package stays for the bench. --design takes another design file, such
as the one of a release patched by ECO, whose paths are relative to the project root.
--top and --bench take another bench in place of the design file's, such as that of one unit.
"""

import argparse
import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("what", choices=["files", "runs"])
    parser.add_argument("--netlist", help="gate netlist in place of the RTL")
    parser.add_argument("--cells", help="models of the netlist's cells")
    parser.add_argument("--design", default="design.json", help="design file, relative to the project root")
    parser.add_argument("--top", help="top module of another bench")
    parser.add_argument("--bench", action="append", help="a file of that bench (repeatable)")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]

    if args.what == "runs":
        period = design["clocks"][0]["period_ns"]
        for plusargs in bench["plusargs"]:
            print(f"{plusargs} +period_ns={period}")
        return

    print("\n".join(arguments(design, args.netlist, args.cells, top=args.top, bench_files=args.bench)))


def arguments(design, netlist=None, cells=None, top=None, bench_files=None):
    """The simulator's words for the design, or its netlist, with a bench (design.json's unless given)."""
    bench = design["bench"]
    words = ["--top", top or bench["top"]]
    if bench.get("timescale"):
        words += ["--timescale", bench["timescale"]]
    for folder in design["inc"] + bench["inc"]:
        words.append(f"+incdir+{folder}")
    for defines in (design.get("defines"), bench.get("defines")):
        for name, value in (defines or {}).items():
            words.append(f"+define+{name}={value}")
    if netlist:
        words += [name for name in design["files"] if name.endswith("_pkg.sv")]
        words += [netlist, cells]
    else:
        words += design["files"]
    words += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim" / "cells").glob("*.sv"))
    words += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim" / "macros").glob("*.sv"))
    words += bench_files or bench["files"]
    return words


if __name__ == "__main__":
    main()

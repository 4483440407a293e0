#!/usr/bin/env python3
"""Four-state run of the X-check bench in Poppy, on the RTL or on a netlist, with its one-line verdict."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "scripts"))

import layout_data  # noqa: E402
import sim_args  # noqa: E402

CHECK = "xcheck"
TOP = "ipred_xcheck_tb"
BENCH = "tb/xcheck_tb.sv"

SUMMARY = re.compile(r"^XCHECK samples clk (\d+) hclk (\d+) from ([\d.]+) ns, "
                     r"resets rst_n ([\d.]+) ns hresetn ([\d.]+) ns$")
UNKNOWN = re.compile(r"control output unknown at ([\d.]+) ns: (.*)$")


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", layout_data.opened(path).read(), re.M))
    return names


def netlist_cells(path):
    cells = set()
    with layout_data.opened(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells.add(match.group(1))
    return cells


def stub_models(netlist, models, lefs, out):
    """Empty modules for fill, decap and tap cells; any other cell must have a model."""
    masters, _ = layout_data.read_lef(lefs)
    known = module_names(models)
    stubs = []
    for cell in sorted(netlist_cells(netlist) - known):
        if cell in masters and masters[cell].is_physical:
            stubs.append(f"module {cell};\nendmodule\n")
        else:
            raise layout_data.CheckError(f"no model for cell {cell}")
    path = out / "stubs.v"
    path.write_text("".join(stubs))
    return path, len(stubs)


def read_plusargs(path):
    words = []
    for line in layout_data.opened(path):
        line = line.split("#", 1)[0].strip()
        words += line.split()
    return words


def verdict(log_text, exit_code, design_name):
    lines = [line.strip() for line in log_text.splitlines() if line.strip()]
    summary = next((SUMMARY.match(line) for line in lines if SUMMARY.match(line)), None)
    unknown = [UNKNOWN.search(line) for line in lines if UNKNOWN.search(line)]
    errors = [line for line in lines if line.startswith("ERROR") and not UNKNOWN.search(line)]
    last = lines[-1] if lines else "nothing"

    if unknown:
        first = unknown[0]
        return False, (f"{design_name}: control output unknown at {len(unknown)} samples, "
                       f"first at {first.group(1)} ns: {first.group(2)}")
    if summary is None:
        return False, f"{design_name}: no result, simulator exit {exit_code}, last line '{last[:100]}'"
    clk_samples, hclk_samples = int(summary.group(1)), int(summary.group(2))
    if clk_samples == 0 or hclk_samples == 0:
        return False, f"{design_name}: no sample taken ({clk_samples} clk, {hclk_samples} hclk)"
    if errors or exit_code != 0 or last != "BENCH PASS":
        first = errors[0] if errors else last
        return False, f"{design_name}: bench failed, exit {exit_code}, {len(errors)} errors, first '{first[:120]}'"
    return True, (f"{design_name}: desc_ready, pred_valid, wb_ready known at {clk_samples} clk samples, "
                  f"hreadyout, hresp at {hclk_samples} hclk samples from {summary.group(3)} ns; "
                  f"reset lengths rst_n {summary.group(4)} ns, hresetn {summary.group(5)} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the file list, stubs and log")
    parser.add_argument("--netlist", help="gate netlist in place of the RTL")
    parser.add_argument("--design", default="design.json", help="design file of the release, relative to the project root")
    parser.add_argument("--cells", help="cell models of the netlist")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that tell fill and tap cells")
    parser.add_argument("--plusargs-file", help="further plusargs, # starts a comment")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--cache", required=True)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / args.design).read_text())
    words = sim_args.arguments(design, args.netlist, args.cells, top=TOP, bench_files=[BENCH])
    options = []
    design_name = "RTL"
    if args.netlist:
        if not args.cells or not args.lef:
            raise layout_data.CheckError("a netlist run needs --cells and --lef")
        extra = [word for word in words if word.startswith(("sim/cells/", "sim/macros/"))]
        stubs, count = stub_models(args.netlist, [args.cells] + extra, args.lef, out)
        print(f"{count} fill, tap and decap cells get empty models")
        words.append(str(stubs))
        options.append("-nospecify")
        design_name = f"netlist {args.netlist}"
    (out / "files.f").write_text("\n".join(words) + "\n")
    plusargs = read_plusargs(args.plusargs_file) if args.plusargs_file else []

    command = (["poppy", "sim", "-f", str(out / "files.f")] + options
               + ["--seed", args.seed, "--threads", args.threads, "--cache", args.cache] + plusargs)
    (out / "sim.cmd").write_text(" ".join(command) + "\n")
    log = out / "sim.log"
    try:
        with open(log, "w") as handle:
            exit_code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                       timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"{CHECK}: FAIL ({design_name}: no result after {args.timeout:.0f} s, see {log})")
        return 1
    except OSError as error:
        print(f"{CHECK}: FAIL ({design_name}: the simulator did not start: {error})")
        return 1

    passed, text = verdict(log.read_text(errors="replace"), exit_code, design_name)
    print(f"{CHECK}: {'PASS' if passed else 'FAIL'} ({text})")
    return 0 if passed else 1


if __name__ == "__main__":
    layout_data.run(CHECK, main)

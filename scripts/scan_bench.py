#!/usr/bin/env python3
"""Trace the scan chains of a layout netlist and write the bench that shifts a pattern through them."""

import argparse
import re
from pathlib import Path

import layout_data

CHECK = "scan_shift"
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
EXTRA_CYCLES = 256


def read_chain_table(path):
    chains = {}
    with layout_data.opened(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["chain", "flops", "lockups", "first", "last"]:
            raise layout_data.CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise layout_data.CheckError(f"{path}:{number}: unparsed line")
            chains[int(fields[0])] = (int(fields[1]), int(fields[2]),
                                      layout_data.clean(fields[3]), layout_data.clean(fields[4]))
    if not chains:
        raise layout_data.CheckError(f"{path}: no chain")
    return chains


def trace(netlist, connectivity, chain):
    """Scan flops, lockup latches and inversions from scan_in[chain] to scan_out[chain]."""
    root, _, loads = connectivity
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if start not in netlist.ports or end not in netlist.ports:
        raise layout_data.CheckError(f"the netlist has no port {start} or {end}")
    end = root(end)
    net = root(start)
    flops = []
    lockups = 0
    inversions = 0
    seen = set()

    while True:
        # Buffers and inverters up to the next scan element or the output pin
        frontier = [(net, 0)]
        visited = {net}
        found = []
        reached_end = None
        while frontier:
            current, parity = frontier.pop()
            if current == end:
                reached_end = parity
            for instance, pin in loads.get(current, []):
                cell = netlist.instances[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((instance, parity))
                elif LOCKUP.match(cell) and pin == "D":
                    found.append((instance, parity))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = netlist.instances[instance][1].get("Y")
                    if output is None:
                        continue
                    output = root(output)
                    if output not in visited:
                        visited.add(output)
                        frontier.append((output, parity ^ (1 if INVERTER.match(cell) else 0)))
        if reached_end is not None and not found:
            inversions += reached_end
            break
        if len(found) != 1:
            where = flops[-1] if flops else start
            if not found:
                return None, f"chain {chain} breaks after {where} ({len(flops)} flops traced)"
            return None, f"chain {chain} forks after {where} into {', '.join(name for name, _ in found[:3])}"
        instance, parity = found[0]
        if instance in seen:
            return None, f"chain {chain} loops back to {instance}"
        seen.add(instance)
        inversions += parity
        cell, pins = netlist.instances[instance]
        if SCAN_FLOP.match(cell):
            flops.append(instance)
            inversions += 1
            output = pins.get("QN")
        else:
            lockups += 1
            output = pins.get("Q")
        if output is None:
            return None, f"chain {chain}: {instance} drives nothing"
        net = root(output)
    if not flops:
        return None, f"chain {chain} holds no scan flop"
    return (flops, lockups, inversions % 2), None


def modelled(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", layout_data.opened(path).read(), re.M))
    return names


def testbench(netlist, lengths, inversions, cycles):
    chains = len(lengths)
    tied = []
    for name, width in sorted(netlist.widths.items()):
        if netlist.ports.get(name if width is None else f"{name}[{min(width)}]") != "input":
            continue
        if name in ("clk", "hclk", "scan_en", "scan_mode", "rst_n", "hresetn", "scan_in"):
            continue
        tied.append(f"    .{name}('0),")
    length_list = ", ".join(str(length) for length in lengths)
    inversion_bits = "".join(str(bit) for bit in reversed(inversions))
    return f"""`timescale 1ns/1ps

// Scan shift through every chain of the layout netlist
module scan_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam logic [CHAINS-1:0] INVERTS = {chains}'b{inversion_bits};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [31:0] state [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int total_checked;
  int total_mismatches;

  // Shift mode: both clock pins carry the tester clock, resets held off
  ipred dut (
    .clk(clock),
    .hclk(clock),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .rst_n(1'b1),
    .hresetn(1'b1),
{chr(10).join(tied)}
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 200 MHz tester clock
  always #2.5 clock = ~clock;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'hACE1_0000 + 32'h1F3 * (chain + 1);
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // New bits at the falling edge, outputs read at the next falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {{state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]}};
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain] + 1][chain] ^ INVERTS[chain])) begin
            if (mismatches[chain] == 0) begin
              $display("chain %0d: first mismatch at cycle %0d, scan_out %b", chain, cycle, scan_out[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    total_checked = 0;
    total_mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches", chain, LENGTH[chain], checked[chain], mismatches[chain]);
      total_checked += checked[chain];
      total_mismatches += mismatches[chain];
    end
    if (total_mismatches == 0 && total_checked > 0) begin
      $display("{CHECK}: PASS (%0d chains, %0d bits checked after %0d cycles)", CHAINS, total_checked, CYCLES);
    end else begin
      $display("{CHECK}: FAIL (%0d of %0d bits wrong)", total_mismatches, total_checked);
      $error("scan shift mismatches");
    end
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain table")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--models", required=True, help="cell models of the netlist's library")
    parser.add_argument("--extra-models", nargs="*", default=[], help="further models: clock gate, SRAMs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, _ = layout_data.read_lef(args.lef)
    netlist = layout_data.Netlist(args.netlist)
    connectivity = netlist.connectivity(masters)
    root, drivers, _ = connectivity
    table = read_chain_table(args.chains)

    failures = []
    lengths = []
    inversions = []
    chained = {}
    print("chain  flops  lockups  inverting  table")
    for chain in range(len(table)):
        if chain not in table:
            raise layout_data.CheckError(f"{args.chains}: chain {chain} is missing")
        result, problem = trace(netlist, connectivity, chain)
        if problem:
            failures.append(problem)
            continue
        flops, lockups, inverting = result
        expected_flops, expected_lockups, first, last = table[chain]
        agrees = (len(flops), lockups, flops[0], flops[-1]) == (expected_flops, expected_lockups, first, last)
        print(f"{chain:5}  {len(flops):5}  {lockups:7}  {'yes' if inverting else 'no':>9}  {'agrees' if agrees else 'differs'}")
        if not agrees:
            failures.append(f"chain {chain}: traced {len(flops)} flops and {lockups} lockups from {flops[0]} to "
                            f"{flops[-1]}, the table has {expected_flops} and {expected_lockups} from {first} to {last}")
        lengths.append(len(flops))
        inversions.append(inverting)
        chained.update((flop, chain) for flop in flops)

    # Every scan flop of the netlist against the chains
    # The ECO adds cells after stitching, so the chain table alone would not show a flop left out.
    scan_flops = sorted(name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell))
    spares = [name for name in scan_flops if layout_data.spare_flop(netlist, root, drivers, name)]
    print(f"scan flops in the netlist {len(scan_flops)}, in chains {len(chained)}")
    for name in spares:
        if name in chained:
            failures.append(f"spare flop {name} is on chain {chained[name]}, which the plan keeps free of spares")
    if len(lengths) == len(table):
        spare_set = set(spares)
        loose = [name for name in scan_flops if name not in chained and name not in spare_set]
        if loose:
            failures.append(f"{len(loose)} scan flops outside the chains: {', '.join(loose[:5])}"
                            + (" ..." if len(loose) > 5 else ""))
    else:
        print("scan flops outside the chains: not compared, since a chain did not trace")
    print(f"spare flops outside the chains by plan: {sum(1 for name in spares if name not in chained)}")
    if failures:
        return layout_data.finish(CHECK, failures, "")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = layout_data.opened(args.models).read()

    # Taps and fill have no function, so they get empty models.
    known = modelled([args.models] + args.extra_models)
    for cell in sorted({cell for cell, _ in netlist.instances.values()} - known):
        if cell in masters and masters[cell].is_physical:
            models += f"module {cell};\nendmodule\n"
        else:
            raise layout_data.CheckError(f"no model for cell {cell}")
    (out / "cells.v").write_text(models)
    cycles = max(lengths) + EXTRA_CYCLES
    (out / "scan_tb.sv").write_text(testbench(netlist, lengths, inversions, cycles))
    files = [str(Path(args.netlist).resolve()), str((out / "cells.v").resolve())]
    files += [str(Path(model).resolve()) for model in args.extra_models]
    files.append(str((out / "scan_tb.sv").resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"testbench {out / 'scan_tb.sv'}: {len(lengths)} chains, {cycles} cycles")
    return 0


if __name__ == "__main__":
    layout_data.run(CHECK, main)

#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a final netlist and finds each chain's length at scan_out."""

import argparse
import os
import re
import sys

from simulation import CannotRun, cell_counts, ports, simulate, write_file_list

SHIFT_HALF_PERIOD_NS = 5.0
WINDOW = 256
CLOCKS = ("clk", "csr_clk")
RESETS = ("rst_n", "csr_rst_n")
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+$")


def bench(level, level_ports, chains, limit, seed):
    connections = []
    for direction, width, name in level_ports:
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name in CLOCKS:
            value = "clk"
        elif name in RESETS:
            value = "1'b1"
        elif name in ("scan_en", "scan_in"):
            value = name
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name}({value})")
    ports_text = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int cycle = 0;
  int settled = 0;

  // Both clocks run from one source. No chain mixes clocks and every flop takes its chain input, so no path
  // between the domains is exercised.
  always #{SHIFT_HALF_PERIOD_NS} clk = ~clk;

  {level} dut (
{ports_text}
  );

  initial begin
    void'($urandom({seed}));
    forever begin
      @(negedge clk);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      settled = $isunknown(scan_out) ? 0 : settled + 1;
      if (settled == {WINDOW} || cycle == {limit})
        break;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom_range(1, 0);
      cycle++;
    end

    // OUTPUT GATE
    scan_en = 1'b0;
    #1 $display("GATED %b", scan_out);
    $finish;
  end
endmodule
"""


def analyse(samples, chains):
    """{chain: (length, inverting) or an error text}, from the bits of scan_in and scan_out at each cycle."""
    results = {}
    for chain in range(chains):
        bit = chains - 1 - chain
        inputs = [sample[0][bit] for sample in samples]
        outputs = [sample[1][bit] for sample in samples]
        known = [index for index, value in enumerate(outputs) if value in "01"]
        if not known:
            results[chain] = "scan_out stays unknown"
            continue
        # The input printed at a falling edge was taken at the rising edge before it, so a chain of n flops shows
        # it n - 1 samples later.
        lag = known[0]
        length = lag + 1
        if len(known) != len(outputs) - lag:
            results[chain] = "scan_out falls back to unknown after it was first known"
            continue
        if len(known) < WINDOW:
            results[chain] = f"only {len(known)} known outputs, fewer than {WINDOW}"
            continue
        inverting = outputs[lag] != inputs[0]
        wrong = [index for index in known if (outputs[index] != inputs[index - lag]) != inverting]
        if wrong:
            results[chain] = (f"scan_out is known from cycle {lag} on but does not follow scan_in "
                              f"({len(wrong)} of {len(known)} bits differ, first at cycle {wrong[0]})")
            continue
        results[chain] = (length, inverting)
    return results


def scan_flops(netlist, module, blocks):
    counts = cell_counts(netlist, module)
    total = sum(n for master, n in counts.items() if SCAN_FLOP.match(master))
    for block, path in blocks.items():
        total += counts.get(block, 0) * scan_flops(path, block, {})
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="final netlist of a hardened block that the level instantiates")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        blocks = dict(item.split("=", 1) for item in args.block)
        level_ports = ports([args.netlist], args.level)
        widths = {name: width for _, width, name in level_ports}
        if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"]:
            raise CannotRun(f"{args.level} has no scan_in and scan_out of one width")
        chains = widths["scan_in"]
        flops = scan_flops(args.netlist, args.level, blocks)
        if flops == 0:
            raise CannotRun(f"no scan flops in {args.netlist}")

        os.makedirs(args.work, exist_ok=True)
        bench_path = os.path.join(args.work, "scan_shift_tb.sv")
        with open(bench_path, "w") as handle:
            handle.write(bench(args.level, level_ports, chains, flops + WINDOW, args.seed))
        file_list = os.path.join(args.work, "files.f")
        write_file_list(file_list, args.models + list(blocks.values()) + [args.netlist, bench_path])

        output, status, seconds = simulate(args.simulate, file_list, "scan_shift_tb",
                                           os.path.join(args.work, "simulation.log"), args.timeout)
        samples = [(m.group(2), m.group(3)) for m in re.finditer(r"^SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$",
                                                                   output, re.M)]
        gated = re.search(r"^GATED ([01xzXZ]+)$", output, re.M)
        if status != 0 or not samples or not gated:
            raise CannotRun(f"the simulation ended with status {status} and {len(samples)} samples "
                            f"(log {os.path.join(args.work, 'simulation.log')})")
        if any(len(s[0]) != chains or len(s[1]) != chains for s in samples):
            raise CannotRun("a sample line has the wrong width")
    except (CannotRun, OSError, ValueError) as error:
        print(f"FAIL {args.level}: {error}")
        return 1

    failures = []
    results = analyse(samples, chains)
    lengths = []
    for chain, result in results.items():
        if isinstance(result, tuple):
            lengths.append(result[0])
            print(f"chain {chain}: {result[0]} flops, {'inverting' if result[1] else 'not inverting'}")
        else:
            failures.append(f"chain {chain}: {result}")
    if len(lengths) == chains and sum(lengths) != flops:
        failures.append(f"the chains hold {sum(lengths)} flops, the netlist {flops} scan flops")
    if set(gated.group(1)) != {"0"}:
        failures.append(f"scan_out is {gated.group(1)} with scan_en low, not all 0")

    print(f"scan_shift_{args.level}_flops {flops}")
    print(f"scan_shift_{args.level}_longest_chain {max(lengths) if lengths else 'none'}")
    print(f"scan_shift_{args.level}_cycles {len(samples)} in {seconds:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan shift {args.level}: {'FAIL' if failures else 'PASS'} ({chains} chains)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

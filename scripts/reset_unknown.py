#!/usr/bin/env python3
"""Runs a level from unknown state through its reset in four states and finds control outputs left unknown."""

import argparse
import json
import os
import re
import sys

from simulation import CannotRun, ports, simulate, write_file_list

CONTROL = re.compile(r"(_valid|_ready|_credit|_ack)$|^st_|^scan_out$")
CLOCK_HALF_PERIODS_NS = {"clk": 0.588, "csr_clk": 2.5}
RESETS = ("rst_n", "csr_rst_n")

# The shortest reset allowed at either reset input, three csr_clk periods in func.
RESET_NS = 15.0
CYCLES_AFTER_RESET = 400


def bench(level, level_ports, controls):
    # Every other input stays low, ready inputs too, so a valid register that holds until it is taken keeps whatever
    # its reset left in it.
    connections = []
    for direction, width, name in level_ports:
        if direction == "output":
            value = name if name in controls else ""
        elif name in CLOCK_HALF_PERIODS_NS:
            value = name
        elif name in RESETS:
            value = "reset_n"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name}({value})")
    declarations = "\n".join(f"  wire [{width - 1}:0] {name};" for _, width, name in level_ports if name in controls)
    clocks = "\n".join(f"  logic {name} = 1'b0;\n  always #{half} {name} = ~{name};"
                       for name, half in CLOCK_HALF_PERIODS_NS.items()
                       if name in [port for _, _, port in level_ports])
    sample = ", ".join(name for name in controls)
    formats = " ".join("%b" for _ in controls)
    ports_text = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module reset_unknown_tb;
{clocks}
  logic reset_n = 1'b0;
  int cycle = 0;
{declarations}

  {level} dut (
{ports_text}
  );

  // The release falls between clock edges, as an asynchronous input may.
  initial #({RESET_NS} + 0.1) reset_n = 1'b1;

  initial begin
    forever begin
      @(negedge clk);
      $display("SAMPLE %0d %0d {formats}", cycle, reset_n, {sample});
      if (cycle == {CYCLES_AFTER_RESET})
        break;
      if (reset_n)
        cycle++;
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", help="final netlist of the level; without it the RTL is run")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="final netlist of a hardened block that the level instantiates")
    parser.add_argument("--design", help="design description with the RTL file list, for an RTL run")
    parser.add_argument("--root", default=".", help="folder that the RTL paths count from")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    view = "netlist" if args.netlist else "RTL"

    try:
        if args.netlist:
            sources = [item.split("=", 1)[1] for item in args.block] + [args.netlist]
            level_ports = ports([args.netlist], args.level)
        elif args.design:
            with open(args.design) as handle:
                sources = [os.path.join(args.root, path) for path in json.load(handle)["files"]]
            level_ports = ports(sources, args.level)
        else:
            raise CannotRun("give --netlist or --design")
        controls = [name for direction, _, name in level_ports if direction == "output" and CONTROL.search(name)]
        if not controls or "clk" not in [name for _, _, name in level_ports]:
            raise CannotRun(f"{args.level} has no control outputs or no clk")

        os.makedirs(args.work, exist_ok=True)
        bench_path = os.path.join(args.work, "reset_unknown_tb.sv")
        with open(bench_path, "w") as handle:
            handle.write(bench(args.level, level_ports, controls))
        file_list = os.path.join(args.work, "files.f")
        write_file_list(file_list, args.models + sources + [bench_path])

        output, status, seconds = simulate(args.simulate, file_list, "reset_unknown_tb",
                                           os.path.join(args.work, "simulation.log"), args.timeout)
        pattern = r"^SAMPLE (\d+) ([01]) " + " ".join(r"([01xzXZ]+)" for _ in controls) + "$"
        samples = [(int(m.group(1)), m.group(2) == "1", m.groups()[2:]) for m in re.finditer(pattern, output, re.M)]
        after = [s for s in samples if s[1]]
        if status != 0 or len(after) != CYCLES_AFTER_RESET + 1:
            raise CannotRun(f"the simulation ended with status {status} and {len(after)} samples after reset "
                            f"(log {os.path.join(args.work, 'simulation.log')})")
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.level} {view}: {error}")
        return 1

    failures = []
    for index, name in enumerate(controls):
        values = [s[2][index] for s in after]
        unknown = [cycle for cycle, (_, _, bits) in enumerate(after) if re.search("[xzXZ]", bits[index])]
        during = [s for s in samples if not s[1]]
        known_from = next((n for n, s in enumerate(during) if not re.search("[xzXZ]", s[2][index])), None)
        high = next((n for n, value in enumerate(values) if "1" in value), None)
        print(f"{name}: known {'from reset cycle ' + str(known_from) if known_from is not None else 'only after reset'}, "
              f"first high {'at cycle ' + str(high) if high is not None else 'never'} after reset")
        if unknown:
            failures.append(f"{name} is unknown in {len(unknown)} of {len(after)} cycles after reset, "
                            f"first at cycle {unknown[0]}")

    print(f"reset_unknown_{args.level}_{view.lower()}_controls {len(controls)}")
    print(f"reset_unknown_{args.level}_{view.lower()}_cycles {len(after)} after reset in {seconds:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"reset unknown {args.level} {view}: {'FAIL' if failures else 'PASS'} ({len(controls)} control outputs)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

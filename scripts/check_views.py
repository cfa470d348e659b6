#!/usr/bin/env python3
"""Checks a revision's hand-off views: timing of the top against its sign-off run, SDC that stands alone, merged GDS."""

import argparse
import hashlib
import json
import re
import sys

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_propagated_clock", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_timing_derate", "set_driving_cell", "set_drive", "set_input_transition", "set_load", "set_max_fanout",
    "set_max_transition", "set_max_capacitance", "set_disable_timing", "set_units", "set_operating_conditions",
    "set_wire_load_model", "set_ideal_network", "set_dont_use", "group_path",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
               "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")

failures = []


def result(check, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {check}: {text}")
    if not passed:
        failures.append(check)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# TIMING AGAINST SIGN-OFF
def check_timing(args):
    with open(args.signoff) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if report.get("verdict") != "PASS":
        result("timing", False, f"{args.signoff} is not a passing sign-off run ({report.get('verdict')})")
        return
    signed = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")}
    layout = sha256(args.layout)
    if layout not in signed.values():
        result("timing", False, f"{args.signoff} signed off another layout than {args.layout}")
        return

    # The sign-off record holds slack to 2% of the period, and setup on the views is held to the same. Hold gets a
    # tolerance of its own, a quarter of the top's 20 ps hold margin, so that views cannot hide a hold miss that the
    # margin would not cover.
    setup_tolerance = 0.02 * figures["period_ns"]
    hold_tolerance = 0.005
    measured = {}
    for path in args.timing:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"VIEWS \S+ timing (\w+) (\w+): setup (-?[0-9.]+) ns, hold (-?[0-9.]+) ns", line)
                if found:
                    measured[found[1], found[2]] = float(found[3]), float(found[4])
    for mode in MODES:
        for corner, process in CORNERS.items():
            name = f"timing {mode} {corner}"
            if (mode, corner) not in measured:
                result(name, False, "no timing result")
                continue
            setup, hold = measured[mode, corner]
            signed_setup = figures[f"setup_slack_{mode}_{process}_ns"]
            signed_hold = figures[f"hold_slack_{mode}_{process}_ns"]
            setup_apart = abs(setup - signed_setup)
            hold_apart = abs(hold - signed_hold)
            result(name, setup_apart <= setup_tolerance and hold_apart <= hold_tolerance,
                   f"setup {setup:+.4f} ns (sign-off {signed_setup:+.4f}), {setup_apart * 1000:.1f} ps apart, "
                   f"{setup_tolerance * 1000:.1f} ps allowed; hold {hold:+.4f} ns (sign-off {signed_hold:+.4f}), "
                   f"{hold_apart * 1000:.1f} ps apart, {hold_tolerance * 1000:.1f} ps allowed")


# SDC ON ITS OWN
def check_sdc(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    faults = []
    commands = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        commands += 1
        # Names in braces are quoted, and may hold brackets and dollars of their own.
        line = re.sub(r"\{[^{}]*\}", "{}", line)
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"'{command}' is no SDC command")
        for query in re.findall(r"\[\s*([A-Za-z_]+)", line):
            if query not in SDC_QUERIES:
                faults.append(f"'[{query}' is no SDC query")
        if "$" in line or re.search(r"(^|\s)\.{0,2}/|\.(tcl|sdc)\b", line):
            faults.append("names a file or a variable")
    if not commands:
        faults.append("holds no command")
    result(f"sdc {path}", not faults,
           f"{commands} commands, {len(faults)} faults" + (f", first: {faults[0]}" if faults else ""))


# MERGED GDS
def lef_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"\nMACRO {re.escape(macro)}\n.*?\n\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S)
    if not found:
        raise ValueError(f"{path} gives no size of {macro}")
    return float(found[1]), float(found[2])


def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["fwe_top"]:
        result("gds", False, f"{args.gds} has top cells {tops}, not fwe_top alone")
        return
    top = layout.cell("fwe_top")
    width, height = lef_size(args.top_lef, "fwe_top")
    box = top.dbbox()
    inside = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001
    result("gds outline", inside, f"fwe_top spans {box.width():.3f} x {box.height():.3f} um in an outline of "
           f"{width} x {height} um")

    # Each slice copy must be the slice's own layout with its cells, not the pins and outline of its LEF.
    block = layout.cell("fwe_slice")
    copies = sum(1 for instance in top.each_inst() if block and instance.cell_index == block.cell_index())
    if block is None or copies != args.slices:
        result("gds slices", False, f"fwe_top places {copies} copies of fwe_slice, not {args.slices}")
        return
    block_width, block_height = lef_size(args.block_lef, "fwe_slice")
    children = block.child_instances()
    block_box = block.dbbox()
    fits = block_box.right <= block_width + 0.001 and block_box.top <= block_height + 0.001
    result("gds slices", children > 0 and fits,
           f"{copies} copies of fwe_slice, each with {children} placed cells, spanning {block_box.width():.3f} x "
           f"{block_box.height():.3f} um in an outline of {block_width} x {block_height} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", nargs="+", default=[], help="logs of the timing sessions")
    parser.add_argument("--signoff", help="report.json of the top's sign-off run")
    parser.add_argument("--layout", help="the top's final DEF, which the sign-off run must have read")
    parser.add_argument("--sdc", nargs="+", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--top-lef")
    parser.add_argument("--block-lef")
    parser.add_argument("--slices", type=int, default=4)
    args = parser.parse_args()

    try:
        if args.timing:
            check_timing(args)
        for path in args.sdc:
            check_sdc(path)
        if args.gds:
            check_gds(args)
    except (OSError, KeyError, ValueError) as error:
        result("views", False, f"could not be checked: {error}")
    if not (args.timing or args.sdc or args.gds):
        result("views", False, "nothing given to check")
    print(f"{'FAIL' if failures else 'PASS'} hand-off views: {len(failures)} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

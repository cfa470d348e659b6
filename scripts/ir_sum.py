#!/usr/bin/env python3
"""Adds the top's static drop at each hardened block to the block's own drop and holds the sum to the limit."""

import argparse
import csv
import gzip
import json
import os
import re
import sys

# Both levels share the specification's 3% per rail (2% inside the slice, 1% at the top).
LIMIT_PCT = 3.0
ITEM = re.compile(r"^([-\d.eE+]+) % \(at most [\d.eE+-]+\), ([-\d.eE+]+) mV at ")


class CannotRun(Exception):
    pass


def drops(report_path):
    """{net: (percent, millivolts)} of the sign-off run's ir check."""
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"{report_path} has no ir check ({error})")
    found = {}
    for item in items:
        if not item["name"].startswith("drop/"):
            continue
        match = ITEM.match(item["text"])
        if not match:
            raise CannotRun(f"{report_path}: cannot read the ir item {item['name']}: {item['text']}")
        found[item["name"][5:]] = (float(match.group(1)), float(match.group(2)))
    if not found:
        raise CannotRun(f"{report_path}: the ir check gave no drop (status {report['checks']['ir']['status']})")
    return found


def instance_power(script_path, instances):
    """{instance: watts} with which the top's ir check loaded each block instance, read from its analysis script."""
    found = {}
    try:
        with open(script_path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {script_path} ({error})")
    for instance in instances:
        match = re.search(r'"' + re.escape(instance) + r'" "([0-9.eE+-]+)"', text)
        if match:
            found[instance] = float(match.group(1))
    missing = sorted(set(instances) - set(found))
    if missing:
        raise CannotRun(f"{script_path} has no power for {', '.join(missing)}")
    return found


def block_power(report_path):
    """The block's own measured power in watts, from its whole run."""
    try:
        with open(report_path) as handle:
            figure = json.load(handle)["figures"]["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        raise CannotRun(f"cannot read the block's power from {report_path} ({error})")
    value = figure["value"] if isinstance(figure, dict) else figure
    return float(value) * 1e-3


def nominal_volts(liberty_path):
    opener = gzip.open if liberty_path.endswith(".gz") else open
    try:
        with opener(liberty_path, "rt") as handle:
            match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", handle.read())
    except OSError as error:
        raise CannotRun(f"cannot read {liberty_path} ({error})")
    if not match:
        raise CannotRun(f"{liberty_path} states no nom_voltage")
    return float(match.group(1))


def instance_drops(voltage_path, instances, nominal):
    """{instance: worst drop in volts} from the solver's voltage at each instance's supply pins."""
    worst = {}
    try:
        with open(voltage_path) as handle:
            for row in csv.DictReader(handle):
                name = row["Instance"].replace("\\", "")
                if name in instances:
                    worst[name] = max(worst.get(name, 0.0), abs(float(row["Voltage"]) - nominal))
    except (OSError, KeyError, ValueError) as error:
        raise CannotRun(f"cannot read {voltage_path} ({error})")
    missing = sorted(set(instances) - set(worst))
    if missing:
        raise CannotRun(f"{voltage_path} has no voltage at {', '.join(missing)}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--block", required=True, help="the block's sign-off output folder")
    parser.add_argument("--instances", required=True, nargs="+", help="the block's instances at the top")
    parser.add_argument("--liberty", required=True, help="a cell library of the corner that the ir check runs at")
    args = parser.parse_args()

    failures = []
    try:
        top = drops(os.path.join(args.top, "report.json"))
        block = drops(os.path.join(args.block, "report.json"))
        if set(top) != set(block):
            raise CannotRun(f"the levels name different supplies: {sorted(top)} and {sorted(block)}")

        # The report gives its worst drop in percent and in millivolts (three digits), which must agree with the
        # library's supply to guard against a run at another corner.
        supply = nominal_volts(args.liberty)
        for level, found in (("top", top), ("block", block)):
            percent, millivolts = max(found.values())
            if percent > 0 and abs(millivolts / percent / 10.0 - supply) > 0.01 * supply:
                raise CannotRun(f"the {level}'s drop of {millivolts} mV, given as {percent}%, is not a share of {supply} V")

        # A block that the top's run loaded with less than its own measured power leaves the top's drop at it
        # too low. The power report lists a hardened block at 0 W, so the load is read from the ir analysis itself.
        measured = block_power(os.path.join(args.block, "report.json"))
        for net in sorted(top):
            script_path = os.path.join(args.top, "ir", re.sub(r"[^\w.!-]", "_", net) + ".tcl")
            power = instance_power(script_path, args.instances)
            for instance in args.instances:
                print(f"{net} {instance} draws {power[instance] * 1e3:.3f} mW in the top's analysis "
                      f"(its own run: {measured * 1e3:.3f} mW)")
                if power[instance] < 0.99 * measured:
                    failures.append(f"the top's ir check loaded {instance} on {net} with {power[instance] * 1e3:.3f} mW, "
                                    f"under the {measured * 1e3:.3f} mW of its own run")

        for net in sorted(top):
            voltage_path = os.path.join(args.top, "ir", re.sub(r"[^\w.!-]", "_", net) + ".voltage.csv")
            with open(voltage_path) as handle:
                rising = max(float(row["Voltage"]) for row in csv.DictReader(handle))
            nominal = supply if rising > supply / 2 else 0.0
            at_block = instance_drops(voltage_path, args.instances, nominal)
            for instance in args.instances:
                top_pct = 100.0 * at_block[instance] / supply
                total = top_pct + block[net][0]
                print(f"{net} {instance}: top {top_pct:.3f}% + block {block[net][0]:.3f}% = {total:.3f}% "
                      f"(at most {LIMIT_PCT}%)")
                if total > LIMIT_PCT:
                    failures.append(f"{net} at {instance}: {total:.3f}% of {supply:.3f} V, above {LIMIT_PCT}%")
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"ir sum: {'FAIL' if failures else 'PASS'} ({len(args.instances)} instances, {len(top)} supplies)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

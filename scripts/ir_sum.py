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


def instance_power(table_path, instances):
    """{instance: watts} that the top's power check gave each block instance."""
    found = {}
    try:
        with open(table_path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["instance"] in instances:
                    found[row["instance"]] = float(row["total_w"])
    except (OSError, KeyError, ValueError) as error:
        raise CannotRun(f"cannot read {table_path} ({error})")
    missing = sorted(set(instances) - set(found))
    if missing:
        raise CannotRun(f"{table_path} has no power for {', '.join(missing)}")
    return found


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

        # A block that the top's run loaded with no power leaves the top's drop at it meaningless.
        power = instance_power(os.path.join(args.top, "power", "instances.tsv"), args.instances)
        for instance in args.instances:
            print(f"{instance} draws {power[instance] * 1e3:.3f} mW in the top's analysis")
            if power[instance] <= 0:
                failures.append(f"the top's ir check loaded {instance} with no power")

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

#!/usr/bin/env python3
"""Holds the routed slice's utilization, as the sign-off run measured it, to the specification's 54%."""

import argparse
import json
import sys

TARGET_PCT = 54.0

# The target is stated in whole percent, so a figure that rounds to it meets it. On a core of about 147 um a side,
# one point is 1.4 um of the side, so the band holds the side within 0.7 um (under three rows) of the size for 54%.
TOLERANCE_PCT = 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the slice's sign-off run")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        placement = report["checks"]["placement"]
        figures = placement["figures"]
        percent = figures["utilisation_pct"]["value"]
        core = figures["core_area_um2"]["value"]
        cells = figures["cell_area_um2"]["value"]
        macros = figures["macro_area_um2"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {args.report} gives no placement figures ({error})")
        return 1

    print(f"core {core:.1f} um2, cells {cells:.1f} um2 (taps, fill and decap aside), macros {macros:.1f} um2")
    print(f"slice_utilization_pct {percent:.2f} (cells, taps and macros over the core)")
    if placement["status"] != "pass":
        print(f"note: the placement check itself says {placement['status']}")
    if abs(percent - TARGET_PCT) >= TOLERANCE_PCT:
        print(f"FAIL the routed slice is at {percent:.2f}%, outside {TARGET_PCT - TOLERANCE_PCT:.1f} to "
              f"{TARGET_PCT + TOLERANCE_PCT:.1f}%")
        return 1
    print(f"slice utilization: PASS ({percent:.2f}%, {TARGET_PCT:.0f}% within {TOLERANCE_PCT} points)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

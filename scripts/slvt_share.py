#!/usr/bin/env python3
"""Counts the cells of a level's final netlist by threshold flavour and holds the SLVT share to its limit."""

import argparse
import re
import sys

from simulation import CannotRun, cell_counts

LIMIT_PCT = 25.0
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="masters that are macros or hardened blocks")
    args = parser.parse_args()

    try:
        counts = cell_counts(args.netlist, args.level)
    except (CannotRun, OSError) as error:
        print(f"FAIL {args.level}: {error}")
        return 1

    flavours = {"R": 0, "L": 0, "SL": 0}
    unknown = []
    for master, count in counts.items():
        match = KIT_CELL.match(master)
        if match and not PHYSICAL.match(match.group(1)):
            flavours[match.group(2)] += count
        elif not match and master not in args.macros:
            unknown.append(master)
    if unknown or not sum(flavours.values()):
        print(f"FAIL {args.level}: masters that are neither kit cells nor listed macros: {sorted(unknown)[:5]}")
        return 1

    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells
    print(f"{args.level}: {cells} cells, RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}")
    print(f"slvt_share_{args.level}_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"FAIL {args.level}: SLVT is {share:.2f}% of the cells, above {LIMIT_PCT}%")
        return 1
    print(f"slvt share {args.level}: PASS ({share:.2f}%, at most {LIMIT_PCT}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

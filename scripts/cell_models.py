#!/usr/bin/env python3
"""Writes a run-time copy of the kit's cell models with a module for every threshold flavour."""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ["R", "L", "SL"]
PHYSICAL = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="the kit's folder of RVT behavioural models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit ships RVT models only. The other flavours have the same function, so each module is repeated under
    # their suffixes. Every file repeats the primitives behind ifdef guards, and they are written once here.
    files = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
    if len(files) < 5:
        print(f"FAIL only {len(files)} model files in {args.models}")
        return 1

    primitives = {}
    modules = []
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for primitive in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(primitive.split()[1], primitive)
        modules += re.findall(r"^`timescale[^\n]*\n`celldefine\nmodule\b.*?^endmodule\n`endcelldefine", text, re.S | re.M)

    names = [re.search(r"module (\w+)_ASAP7_75t_R\b", module).group(1) for module in modules]
    if len(names) != len(set(names)) or "SDFHx1" not in names or "ICGx1" not in names:
        print(f"FAIL the models in {args.models} are not one module a cell")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n\n".join(primitives.values()) + "\n\n")
        for flavour in FLAVOURS:
            for module in modules:
                out.write(module.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ") + "\n\n")
            for cell in PHYSICAL:
                out.write(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n\n")
    print(f"{len(names)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the layouts of its cells, macros and hardened blocks merged in."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("gds")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--cells", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--allow-empty", default="^fake", help="cells that may have no layout")
    args = parser.parse_args()

    # The kit's KLayout technology gives the layer map of the LEF and DEF reader.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lef = os.path.join(args.platform, "lef")
    config.lef_files = ([os.path.join(lef, "asap7_tech_1x_201209.lef")]
                        + sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef")))
                        + [os.path.join(lef, f"{m}.lef") for m in ("fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64")]
                        + [os.path.abspath(path) for path in args.lef])
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # Cells from the LEF views hold only their pins and outlines; the GDS layouts take their place.
    placed = {layout.cell(i).name for i in range(layout.cells()) if layout.cell(i) is not top}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    libraries = sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))) + args.cells
    for library in libraries:
        layout.read(library, merge)

    empty = sorted(name for name in placed
                   if layout.cell(name) is not None and layout.cell(name).is_empty() and not re.match(args.allow_empty, name))
    if empty:
        print(f"cells without a layout: {', '.join(empty[:10])}", file=sys.stderr)
        return 1
    allowed = sorted(name for name in placed if re.match(args.allow_empty, name))
    if allowed:
        print(f"kept as LEF views without a layout: {', '.join(allowed)}")

    # Cells of the libraries that the design does not place go, so that the file holds one top.
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(args.gds)
    print(f"wrote {args.gds} ({layout.cells()} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

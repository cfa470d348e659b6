#!/usr/bin/env python3
"""Draws a picture of a DEF with the kit's LEF views: cell and macro outlines, optionally routing layers, and chosen
nets and cells highlighted over the rest of the layout dimmed."""

import argparse
import fnmatch
import glob
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

COLORS = {"CELLS": 0xa8d8a0, "BLOCKS": 0x5b7fb8, "M4.PIN": 0xd02020, "M5.PIN": 0xd02020, "M2": 0x3060c0, "M3": 0xc04040, "M4": 0xd0a020, "M5": 0x40a0a0, "M6": 0xa040c0,
          "M7": 0xe07030, "NETS": 0xe0007c, "MARKS": 0x0038d0}
DEF_HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
ROTATED = ("E", "W", "FE", "FW")
MARK_PIXELS = 16


def dimmed(color):
    """Blends a colour three quarters of the way to white."""
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    red, green, blue = (value + (0xff - value) * 3 // 4 for value in channels)
    return 0xff000000 | red << 16 | green << 8 | blue


def lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(name)
    return sizes, blocks


def plan_nets(path):
    nets = {}
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            words = line.split()
            if not words:
                continue
            if words[0] not in ("route", "branch") or len(words) < 2:
                sys.exit(f"layout_picture: {path}:{number}: expected 'route NAME' or 'branch NAME PINS'")
            nets[words[1]] = words[0]
    if not nets:
        sys.exit(f"layout_picture: {path} names no net")
    return nets


def report_cells(path):
    cells = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if words[:1] != ["node"]:
                continue
            if "on" not in words[2:-1]:
                sys.exit(f"layout_picture: {path}:{number}: node line without 'on CELL'")
            cells.append(words[words.index("on", 2) + 1])
    if not cells:
        sys.exit(f"layout_picture: {path} has no node line")
    return cells


def scan_def(path, nets, cells, patterns):
    """Returns the DEF's header with its vias and rules, the entries of the named nets and the named cells' places."""
    header = []
    entries = {}
    places = {}
    section = None
    name = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if section == "NETS":
                if words[:2] == ["END", "NETS"]:
                    section = None
                    continue
                if words[:1] == ["-"]:
                    name = words[1].replace("\\", "")
                    name = name if name in nets else None
                if name:
                    entries.setdefault(name, []).append(line)
            elif section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                elif words[:1] == ["-"]:
                    name = words[1].replace("\\", "")
                    if name in cells or any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                        places[name] = words
            elif section:
                header.append(line)
                if words[:2] == ["END", section]:
                    section = None
            elif words[:1] in (["NETS"], ["COMPONENTS"]):
                section = words[0]
                name = None
            elif words[:1] in (["VIAS"], ["NONDEFAULTRULES"]):
                section = words[0]
                header.append(line)
            elif words[:1] and words[0] in DEF_HEADER:
                header.append(line)
    return header, entries, places


def design(header):
    return next((line.split()[1] for line in header if line.startswith("DESIGN ")), None)


def wiring(header, entries, names, lef_files, dbu, path):
    """Reads the named nets' wiring alone, through a DEF that holds nothing else, as one region per layer."""
    with open(path, "w") as small:
        small.writelines(header)
        small.write(f"NETS {len(names)} ;\n")
        for name in names:
            small.writelines(entries[name])
        small.write("END NETS\nEND DESIGN\n")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    if abs(layout.dbu - dbu) > 1e-9:
        sys.exit(f"layout_picture: {path} is not in the layout's units")
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != "OUTLINE":
            # Merged, since a region straight from the iterator reads the layout lazily and this one is dropped.
            regions[info.to_s()] = db.Region(top.begin_shapes_rec(index)).merged()
    return regions


def net_highlight(args, nets, header, entries, lef_files, dbu):
    for name in nets:
        if not any("ROUTED" in line for line in entries.get(name, [])):
            sys.exit(f"layout_picture: net {name} has no wiring in {args.def_path}")
    whole = sorted(name for name, kind in nets.items() if kind == "route" or not args.before)
    branched = sorted(name for name in nets if name not in whole)
    region = db.Region()
    with tempfile.TemporaryDirectory() as folder:
        if whole:
            for shapes in wiring(header, entries, whole, lef_files, dbu, os.path.join(folder, "nets.def")).values():
                region += shapes

        # A branched net keeps its earlier wires, so only what the earlier layout lacks is new.
        if branched:
            before_header, before_entries, _ = scan_def(args.before, set(branched), set(), [])
            if design(before_header) != design(header):
                sys.exit(f"layout_picture: {args.before} is not a layout of {design(header)}")
            for name in branched:
                if not any("ROUTED" in line for line in before_entries.get(name, [])):
                    sys.exit(f"layout_picture: branched net {name} has no wiring in {args.before}")
            after = wiring(header, entries, branched, lef_files, dbu, os.path.join(folder, "after.def"))
            before = wiring(before_header, before_entries, branched, lef_files, dbu, os.path.join(folder, "before.def"))
            for key, shapes in after.items():
                region += shapes - before.get(key, db.Region())
    print(f"layout_picture: {len(nets)} nets highlighted, {len(branched)} of them branched with their new wiring only")
    return region.merged()


def cell_marks(args, names, places, sizes, dbu, die, pixels):
    missing = sorted(set(names) - set(places))
    if missing:
        sys.exit(f"layout_picture: cells missing from {args.def_path}: {' '.join(missing)}")
    for pattern in args.cell:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in places):
            sys.exit(f"layout_picture: no cell of {args.def_path} matches {pattern}")
    region = db.Region()
    for name, words in places.items():
        if "(" not in words or words[2] not in sizes:
            sys.exit(f"layout_picture: cell {name} has no place or no LEF size")
        start = words.index("(")
        x, y, orient = int(words[start + 1]), int(words[start + 2]), words[start + 4]
        width, height = (round(size / dbu) for size in sizes[words[2]])
        if orient in ROTATED:
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)

        # The cells are a few pixels wide, so each mark is grown to a size that can be seen.
        grow_x = max(0, pixels - box.width()) // 2
        grow_y = max(0, pixels - box.height()) // 2
        region.insert(box.enlarged(grow_x, grow_y) & die)
    print(f"layout_picture: {len(places)} cells marked")
    return region.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--layers", default="", help="routing layers to draw, such as M4,M5")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--nets", action="append", default=[],
                        help="file of nets to highlight, one a line as 'route NAME' or 'branch NAME PINS'")
    parser.add_argument("--net", action="append", default=[], help="name of a net to highlight")
    parser.add_argument("--before", help="DEF before the change, whose wiring of a branched net is not highlighted")
    parser.add_argument("--cells-report", action="append", default=[],
                        help="mapping report whose node lines name the cells to mark ('on CELL')")
    parser.add_argument("--cell", action="append", default=[], help="name pattern of cells to mark, such as spare_*")
    args = parser.parse_args()
    nets = {}
    for path in args.nets:
        nets.update(plan_nets(path))
    nets.update((name, "route") for name in args.net)
    cells = [name for path in args.cells_report for name in report_cells(path)]
    highlight = bool(nets or cells or args.cell)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = ([os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
                        + sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
                        + [os.path.join(args.platform, "lef", f"{m}.lef")
                           for m in ("fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64")]
                        + [os.path.abspath(path) for path in args.lef])
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_path, options)
    # The LEF views hold no outline of their own, so each cell gets a box of its size.
    sizes, blocks = lef_sizes(config.lef_files)
    cells_layer = layout.layer(db.LayerInfo(200, 0, "CELLS"))
    blocks_layer = layout.layer(db.LayerInfo(201, 0, "BLOCKS"))
    for cell in layout.each_cell():
        if cell.name in sizes:
            width, height = sizes[cell.name]
            layer = blocks_layer if cell.name in blocks else cells_layer
            cell.shapes(layer).insert(db.DBox(0, 0, width, height))

    # HIGHLIGHTS
    shown = ["CELLS", "BLOCKS", "M4.PIN", "M5.PIN"] + [name for name in args.layers.split(",") if name]
    if highlight:
        die = layout.top_cell().bbox()
        header, entries, places = scan_def(args.def_path, set(nets), set(cells), args.cell)
        if nets:
            wires = net_highlight(args, nets, header, entries, config.lef_files, layout.dbu)
            layout.top_cell().shapes(layout.layer(db.LayerInfo(202, 0, "NETS"))).insert(wires)
            shown.append("NETS")
        if cells or args.cell:
            pixels = -(-die.width() * MARK_PIXELS // args.width)
            marks = cell_marks(args, cells, places, sizes, layout.dbu, die, pixels)
            layout.top_cell().shapes(layout.layer(db.LayerInfo(203, 0, "MARKS"))).insert(marks)
            shown.append("MARKS")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-frame-visible", "false")
    view.show_layout(layout, True)
    names = {(layout.get_info(i).layer, layout.get_info(i).datatype): layout.get_info(i).name
             for i in layout.layer_indexes()}
    entry = view.begin_layers()
    while not entry.at_end():
        props = entry.current().dup()
        name = names.get((props.source_layer, props.source_datatype), "")
        props.visible = name in shown
        props.fill_color = 0xff000000 | COLORS.get(name, 0x808080)
        props.frame_color = 0xff000000 | (0x203060 if name == "BLOCKS" else COLORS.get(name, 0x808080))
        props.dither_pattern = 0 if name in ("CELLS", "BLOCKS") or name.endswith(".PIN") else 5
        props.width = 3 if name.endswith(".PIN") else 1
        if name == "MARKS":
            props.dither_pattern = 1
            props.width = 3
        elif name == "NETS":
            props.dither_pattern = 0
            props.width = 2
        elif highlight:
            props.fill_color = dimmed(props.fill_color)
            props.frame_color = dimmed(props.frame_color)
        view.set_layer_properties(entry, props)
        entry.next()
    view.max_hier_levels = 16
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()

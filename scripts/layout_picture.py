#!/usr/bin/env python3
"""Draws a picture of a DEF with the kit's LEF views: cell and macro outlines, and optionally routing layers."""

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

COLORS = {"CELLS": 0xa8d8a0, "BLOCKS": 0x5b7fb8, "M4.PIN": 0xd02020, "M5.PIN": 0xd02020, "M2": 0x3060c0, "M3": 0xc04040, "M4": 0xd0a020, "M5": 0x40a0a0, "M6": 0xa040c0,
          "M7": 0xe07030}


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--layers", default="", help="routing layers to draw, such as M4,M5")
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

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

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-frame-visible", "false")
    view.show_layout(layout, True)
    shown = ["CELLS", "BLOCKS", "M4.PIN", "M5.PIN"] + [name for name in args.layers.split(",") if name]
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
        view.set_layer_properties(entry, props)
        entry.next()
    view.max_hier_levels = 16
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Draws the top's floorplan from its final DEF: outline, RAMs, slices, cell density and pin groups.

Generates runs/img/fwe_top_floorplan.png, which is committed with this script:

    $PYTHON_EXE scripts/floorplan_picture.py build/flow/fwe_top/6_final.def runs/img/fwe_top_floorplan.png \
        --platform $FLOW_HOME/platforms/asap7 --lef build/flow/fwe_slice/fwe_slice.lef
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Interfaces by port prefix, in the order of the north edge, then the west edge.
PIN_GROUPS = [
    ("sn", r"^sn_"),
    ("wr", r"^wr_"),
    ("fs", r"^fs_"),
    ("wk0", r"^wk0_"),
    ("wk1", r"^wk1_"),
    ("csr", r"^csr_(?!clk|rst)"),
    ("scan", r"^scan_"),
    ("clk rst", r"^(clk|rst_n|csr_clk|csr_rst_n)$"),
]

DENSITY_COLORS = [0xe8f1e4, 0xc2deb9, 0x8fc283, 0x5a9e4d]
STYLE = {
    "outline": (0x202020, 0xffffff, 1),
    "ram": (0x1f3f70, 0x7d9fd0, 0),
    "slice": (0x6a3d0c, 0xf1c38e, 0),
    "pins": (0xc01818, 0xc01818, 0),
    "pins2": (0x801010, 0x801010, 0),
    "labels": (0x101010, 0x101010, 0),
}


def lef_macros(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(name)
    return sizes, blocks


def read_def(path):
    die, units, components, pins = None, 1000.0, [], []
    section = None
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    pin_name = re.compile(r"^\s*- (\S+) \+ NET")
    pin_place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    current_pin = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section == "components":
                found = component.match(line)
                if found:
                    components.append((found[1], found[2], int(found[3]) / units, int(found[4]) / units, found[5]))
            elif section == "pins":
                found = pin_name.match(line)
                if found:
                    current_pin = found[1]
                found = pin_place.search(line)
                if found and current_pin:
                    pins.append((current_pin, int(found[1]) / units, int(found[2]) / units))
                    current_pin = None
    if die is None or not components or not pins:
        raise ValueError(f"{path}: no die area, components or pins read")
    return die, components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--width", type=int, default=720, help="picture width in pixels")
    parser.add_argument("--bin", type=float, default=6.0, help="side of a density bin in um")
    args = parser.parse_args()

    lefs = (sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
            + [os.path.join(args.platform, "lef", f"{m}.lef") for m in ("fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64")]
            + args.lef)
    sizes, blocks = lef_macros(lefs)
    (x0, y0, x1, y1), components, pins = read_def(args.def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    names = ["outline", "ram", "slice", "pins", "pins2", "labels"] + [f"density{level}" for level in range(4)]
    numbers = {name: index + 1 for index, name in enumerate(names)}
    layers = {name: layout.layer(db.LayerInfo(numbers[name], 0, name)) for name in names}
    density_layers = [layers[f"density{level}"] for level in range(4)]
    label_height = (x1 - x0) / 45.0

    def label(text, x, y, height=label_height, align="center"):
        region = db.TextGenerator.default_generator().text(text, layout.dbu, height)
        box = region.bbox()
        anchor = {"center": box.center().x, "left": box.left, "right": box.right}[align]
        shift_y = y / layout.dbu - box.center().y
        top.shapes(layers["labels"]).insert(region.moved(int(x / layout.dbu - anchor), int(shift_y)))

    top.shapes(layers["outline"]).insert(db.DBox(x0, y0, x1, y1))

    # CELL DENSITY
    columns = int((x1 - x0) / args.bin) + 1
    rows = int((y1 - y0) / args.bin) + 1
    area = [[0.0] * columns for _ in range(rows)]
    missing = set()
    for name, master, x, y, orientation in components:
        if master.startswith(("FILLER", "TAPCELL")) or master in blocks:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        column = min(int((x + width / 2 - x0) / args.bin), columns - 1)
        row = min(int((y + height / 2 - y0) / args.bin), rows - 1)
        area[row][column] += width * height
    if missing:
        print(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[:5]}", file=sys.stderr)
        return 1
    for row in range(rows):
        for column in range(columns):
            share = area[row][column] / args.bin ** 2
            if share < 0.02:
                continue
            level = min(int(share / 0.2), 3)
            left = x0 + column * args.bin
            bottom = y0 + row * args.bin
            top.shapes(density_layers[level]).insert(
                db.DBox(left, bottom, min(left + args.bin, x1), min(bottom + args.bin, y1)))

    # MACROS AND SLICES
    for name, master, x, y, orientation in components:
        if master not in blocks:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "slice" if master == "fwe_slice" else "ram"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        if kind == "slice":
            label(name.split("/")[-1], x + width / 2, y + height / 2, label_height * 1.4)

    # PIN GROUPS
    # Each group is drawn as a bar along its edge from its first pin to its last, with its name beside it. Bars
    # alternate in shade and the north names in height, because the wake lanes are narrow.
    reach = (x1 - x0) / 60.0
    for index, (title, pattern) in enumerate(PIN_GROUPS):
        bars = top.shapes(layers["pins2" if index % 2 else "pins"])
        members = [(x, y) for name, x, y in pins if re.search(pattern, name)]
        if not members:
            print(f"no pin of the group {title}", file=sys.stderr)
            return 1
        xs = [x for x, y in members]
        ys = [y for x, y in members]
        if max(ys) >= y1 - 1.0:
            bars.insert(db.DBox(min(xs), y1, max(xs) + 0.5, y1 + reach))
            label(title, (min(xs) + max(xs)) / 2, y1 + reach * 2.2 + (index % 2) * label_height, label_height * 0.8)
        elif min(xs) <= x0 + 1.0:
            bars.insert(db.DBox(x0 - reach, min(ys), x0, max(ys) + 0.5))
            label(title, x0 - reach * 1.6, (min(ys) + max(ys)) / 2, label_height * 0.8, align="right")
        else:
            print(f"the group {title} is on neither the north nor the west edge", file=sys.stderr)
            return 1

    # LEGEND
    baseline = y0 - label_height * 1.6
    label(f"fwe_top {x1 - x0:.2f} x {y1 - y0:.2f} um, cell area per {args.bin:g} um bin in percent:", x0, baseline,
          label_height * 0.7, align="left")
    x = x0 + (x1 - x0) * 0.62
    for level, text in enumerate(["0-20", "20-40", "40-60", "60+"]):
        top.shapes(density_layers[level]).insert(
            db.DBox(x, baseline - label_height * 0.4, x + label_height, baseline + label_height * 0.4))
        label(text, x + label_height * 1.3, baseline, label_height * 0.7, align="left")
        x += (x1 - x0) * 0.095

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-frame-visible", "false")
    view.show_layout(layout, True)
    view.max_hier_levels = 1
    colors = dict(STYLE)
    for level, color in enumerate(DENSITY_COLORS):
        colors[f"density{level}"] = (color, color, 0)
    entry = view.begin_layers()
    while not entry.at_end():
        props = entry.current().dup()
        name = names[props.source_layer - 1] if 0 < props.source_layer <= len(names) else ""
        frame, fill, dither = colors.get(name, (0x808080, 0x808080, 1))
        props.frame_color = 0xff000000 | frame
        props.fill_color = 0xff000000 | fill
        props.dither_pattern = 1 if name == "outline" else dither
        props.width = 2 if name in ("outline", "ram", "slice") else 1
        view.set_layer_properties(entry, props)
        entry.next()
    view.zoom_fit()
    box = top.dbbox().enlarged(label_height, label_height)
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

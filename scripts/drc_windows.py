#!/usr/bin/env python3
"""Places the windows that sign-off's drc check drew on the die grid, and counts the windows that runs cover together."""

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0)]  # V1 to V5
DIE_LAYER = (235, 0)
WINDOW_UM = 10.0
HALO_UM = 0.6

# A via that crosses the halo's edge is kept whole, so the vias can reach past the halo by a via's size (0.88 um past
# the window's edge in the runs so far). A window is placed only where one grid cell, widened by this, holds them.
PLACE_MARGIN_UM = 1.0

GENERATOR = "scripts/drc_windows.py"
WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
HEADER_KEYS = ["config", "top", "layout_sha256", "die_um", "grid", "windows", "drc", "stock_markers",
               "violations", "drc_seconds"]


class Failed(Exception):
    pass


# RUN FOLDERS
def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        drc = report["checks"]["drc"]
        figures = drc["figures"]
        found = {
            "config": report["name"],
            "top": report["top"],
            "drc": drc["status"],
            "seconds": float(drc["seconds"]),
            "stock_markers": int(figures["drc_stock_markers"]["value"]),
            "violations": int(figures["drc_violations"]["value"]),
        }
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failed(f"{path} has no drc check ({error!r})")
    counts = [WINDOW_NOTE.search(note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise Failed(f"{path}: no note gives the number of windows the deck ran on")
    found["drawn"] = int(counts[0].group(1))
    found["die_windows"] = int(counts[0].group(2))
    return found


def read_die(run):
    """Die box in um and SHA-256 of the run's exported DEF."""
    path = os.path.join(run, "layout", "final.def")
    units = die = None
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for line in handle:
                digest.update(line)
                if die is not None:
                    continue
                words = line.decode("ascii", "replace").split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4 or units is None:
                        raise Failed(f"{path}: cannot read the die from: {line.decode().strip()}")
                    die = tuple(number / units for number in numbers)
    except OSError as error:
        raise Failed(f"cannot read the run's layout ({error})")
    if die is None:
        raise Failed(f"{path} has no DIEAREA")
    return die, digest.hexdigest()


class Grid:
    def __init__(self, die):
        self.die = die
        x0, y0, x1, y1 = die
        self.columns = math.ceil((x1 - x0) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((y1 - y0) / WINDOW_UM - 1e-9)
        self.pitch_x = (x1 - x0) / self.columns
        self.pitch_y = (y1 - y0) / self.rows

    def box(self, column, row, grow=0.0):
        x0, y0 = self.die[:2]
        return (x0 + column * self.pitch_x - grow, y0 + row * self.pitch_y - grow,
                x0 + (column + 1) * self.pitch_x + grow, y0 + (row + 1) * self.pitch_y + grow)

    def span(self, box, grow=0.0):
        """Columns and rows of the cells that a box, widened by grow, touches."""
        x0, y0 = self.die[:2]
        first_column = max(0, math.floor((box[0] - grow - x0) / self.pitch_x))
        last_column = min(self.columns - 1, math.floor((box[2] + grow - x0) / self.pitch_x))
        first_row = max(0, math.floor((box[1] - grow - y0) / self.pitch_y))
        last_row = min(self.rows - 1, math.floor((box[3] + grow - y0) / self.pitch_y))
        return range(first_column, last_column + 1), range(first_row, last_row + 1)

    def describe(self):
        return f"{self.columns} x {self.rows} at {self.pitch_x:.4f} x {self.pitch_y:.4f} um"


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def place_window(path, grid, top, db):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failed(f"{path}: cannot read ({error})")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != top:
        raise Failed(f"{path}: top cell {', '.join(cell.name for cell in tops)}, not {top}")
    cell = tops[0]

    vias = db.DBox()
    die = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in VIA_LAYERS:
            vias += cell.dbbox_per_layer(index)
        elif (info.layer, info.datatype) == DIE_LAYER:
            die += cell.dbbox_per_layer(index)
    if die.empty() or max(abs(a - b) for a, b in zip((die.left, die.bottom, die.right, die.top), grid.die)) > 0.001:
        raise Failed(f"{path}: die {die} differs from the run's layout {grid.die}")
    if vias.empty():
        raise Failed(f"{path}: no via V1 to V5, so the window cannot be placed")

    extent = (vias.left, vias.bottom, vias.right, vias.top)
    columns, rows = grid.span(extent)
    places = [(column, row) for column in columns for row in rows
              if inside(extent, grid.box(column, row, PLACE_MARGIN_UM))]
    if len(places) != 1:
        raise Failed(f"{path}: vias from ({extent[0]:.3f}, {extent[1]:.3f}) to ({extent[2]:.3f}, {extent[3]:.3f}) "
                     f"fit {len(places)} windows of the grid, not one")
    window = grid.box(*places[0])
    reach = max(window[0] - extent[0], window[1] - extent[1], extent[2] - window[2], extent[3] - window[3])
    return places[0], reach


def read_markers(path):
    markers = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                try:
                    if len(words) != 5:
                        raise ValueError
                    markers.append((words[0], tuple(float(word) for word in words[1:])))
                except ValueError:
                    raise Failed(f"{path}:{number}: cannot read marker: {line.rstrip()}")
    except OSError as error:
        raise Failed(f"cannot read the markers ({error})")
    return markers


def extract(run, db):
    """Places every window of a run and holds the markers to them; returns the list's fields and the failures."""
    report = read_report(run)
    die, layout_sha = read_die(run)
    grid = Grid(die)
    failures = []
    if grid.columns * grid.rows != report["die_windows"]:
        failures.append(f"the die's grid is {grid.columns} x {grid.rows}, the report counts "
                        f"{report['die_windows']} windows")

    names = [os.path.basename(path) for path in glob.glob(os.path.join(run, "drc", "window*.gds"))]
    numbers = sorted(int(name[6:-4]) for name in names if re.fullmatch(r"window\d+\.gds", name))
    strays = sorted(name for name in names if not re.fullmatch(r"window\d+\.gds", name))
    if strays:
        failures.append(f"drc/ holds window files of no number: {' '.join(strays)}")
    if numbers != list(range(report["drawn"])):
        failures.append(f"drc/ holds {len(numbers)} window GDS files, the report says the deck ran on "
                        f"{report['drawn']}")
    windows = []
    reach = 0.0
    for number in numbers:
        try:
            place, beyond = place_window(os.path.join(run, "drc", f"window{number}.gds"), grid, report["top"], db)
        except Failed as error:
            failures.append(str(error))
            continue
        windows.append((number, place))
        reach = max(reach, beyond)
    places = [place for number, place in windows]
    for place in sorted(set(places)):
        if places.count(place) > 1:
            failures.append(f"window {place[0]},{place[1]} is drawn {places.count(place)} times")

    # MARKERS AGAINST WINDOWS
    markers = read_markers(os.path.join(run, "drc", "violations.txt"))
    if len(markers) != report["stock_markers"] + report["violations"]:
        failures.append(f"violations.txt holds {len(markers)} markers, the report counts {report['stock_markers']} "
                        f"stock markers and {report['violations']} violations")
    drawn = set(places)
    held = {place: 0 for place in drawn}
    outside = []
    for rule, box in markers:
        columns, rows = grid.span(box, HALO_UM)
        homes = [(column, row) for column in columns for row in rows
                 if (column, row) in drawn and inside(box, grid.box(column, row, HALO_UM))]
        if not homes:
            outside.append((rule, box))
        for place in homes:
            held[place] += 1
    if outside:
        examples = "; ".join(f"{rule} at {box[0]:.3f} {box[1]:.3f}" for rule, box in outside[:3])
        failures.append(f"{len(outside)} of {len(markers)} markers lie in no window found (with its "
                        f"{HALO_UM} um halo), e.g. {examples}")
    empty = sorted(place for place, count in held.items() if count == 0)
    if empty:
        failures.append(f"{len(empty)} windows hold no marker: {' '.join(f'{c},{r}' for c, r in empty)}")

    fields = {
        "config": report["config"],
        "top": report["top"],
        "layout_sha256": layout_sha,
        "die_um": " ".join(f"{value:.3f}" for value in die),
        "grid": f"{grid.columns} {grid.rows}",
        "windows": f"{len(windows)} of {report['die_windows']}",
        "drc": report["drc"],
        "stock_markers": str(report["stock_markers"]),
        "violations": str(report["violations"]),
        "drc_seconds": f"{report['seconds']:.1f}",
        "reach": reach,
    }
    return fields, windows, failures


def write_list(path, run, fields, windows):
    with open(path, "w") as handle:
        handle.write(f"# generated by {GENERATOR} from run {os.path.normpath(run)}\n")
        for key in HEADER_KEYS:
            handle.write(f"# {key} {fields[key]}\n")
        handle.write("window,column,row\n")
        for number, (column, row) in windows:
            handle.write(f"{number},{column},{row}\n")


# COMMITTED LISTS
def read_list(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failed(f"cannot read {path} ({error})")
    first = re.fullmatch(r"# generated by " + re.escape(GENERATOR) + r" from run (\S+)", lines[0] if lines else "")
    if not first:
        raise Failed(f"{path}: the first line does not say that {GENERATOR} wrote it from a run")
    fields = {"run": first.group(1)}
    for key, line in zip(HEADER_KEYS, lines[1:]):
        match = re.fullmatch(r"# " + key + r" (\S.*)", line)
        if not match:
            raise Failed(f"{path}: expected '# {key} ...', found: {line}")
        fields[key] = match.group(1)
    body = lines[len(HEADER_KEYS) + 1:]
    if not body or body[0] != "window,column,row":
        raise Failed(f"{path}: no 'window,column,row' line after the header")
    try:
        die = tuple(float(word) for word in fields["die_um"].split())
        columns, rows = (int(word) for word in fields["grid"].split())
        count, total = re.fullmatch(r"(\d+) of (\d+)", fields["windows"]).groups()
        int(fields["stock_markers"]), int(fields["violations"]), float(fields["drc_seconds"])
    except (ValueError, AttributeError):
        raise Failed(f"{path}: cannot read the header's figures")
    grid = Grid(die)
    if len(die) != 4 or (grid.columns, grid.rows) != (columns, rows) or columns * rows != int(total):
        raise Failed(f"{path}: the grid {columns} x {rows} does not follow from the die {fields['die_um']}")

    windows = []
    for number, line in enumerate(body[1:], len(HEADER_KEYS) + 3):
        match = re.fullmatch(r"(\d+),(\d+),(\d+)", line)
        if not match:
            raise Failed(f"{path}:{number}: cannot read: {line}")
        window, column, row = (int(value) for value in match.groups())
        if window != len(windows) or column >= columns or row >= rows:
            raise Failed(f"{path}:{number}: window {window} at {column},{row} is out of order or off the grid")
        windows.append((column, row))
    if len(windows) != int(count) or len(set(windows)) != len(windows):
        raise Failed(f"{path}: {len(windows)} windows listed ({len(set(windows))} distinct), the header says {count}")
    return {"path": path, "fields": fields, "grid": grid, "windows": windows}


def read_boxes(path):
    boxes = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failed(f"cannot read {path} ({error})")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if len(words) not in (4, 5):
                raise ValueError
            values = [float(word) for word in words[-4:]]
        except ValueError:
            raise Failed(f"{path}:{number}: expected '[name] x0 y0 x1 y1' in um, found: {line}")
        if values[0] > values[2] or values[1] > values[3]:
            raise Failed(f"{path}:{number}: the box's corners are swapped: {line}")
        boxes.append((words[0] if len(words) == 5 else f"line {number}", tuple(values)))
    if not boxes:
        raise Failed(f"{path} holds no box")
    return boxes


# BOXES FROM A DEF
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        master = words[1]
                    elif words[:1] == ["SIZE"] and master:
                        sizes[master] = (float(words[1]), float(words[3]))
        except (OSError, IndexError, ValueError) as error:
            raise Failed(f"cannot read sizes from {path} ({error!r})")
    return sizes


def wire_boxes(route, units):
    """Boxes of the segments and vias of one net's routing statements."""
    boxes = []
    for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", route)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if index > 0 and tokens[index - 1] == "RECT":
                    if not points:
                        raise Failed(f"a RECT without a point: {statement.strip()[:80]}")
                    x, y = points[-1]
                    dx0, dy0, dx1, dy1 = (int(value) for value in values)
                    boxes.append(((x + dx0) / units, (y + dy0) / units, (x + dx1) / units, (y + dy1) / units))
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = end + 1
            else:
                index += 1
        for (xa, ya), (xb, yb) in zip(points, points[1:] or points):
            boxes.append((min(xa, xb) / units, min(ya, yb) / units, max(xa, xb) / units, max(ya, yb) / units))
    return boxes


def def_boxes(args):
    """Writes boxes of the instances of some masters and of some nets' wiring, named by instance and net."""
    sizes = lef_sizes(args.lef)
    missing = sorted(set(args.masters) - set(sizes))
    if missing:
        raise Failed(f"no LEF gives the size of {', '.join(missing)}")
    nets = {name.replace("\\", "") for name in args.nets}
    found_nets = set()
    lines = []
    units = None
    section = None
    record = []
    digest = hashlib.sha256()
    with open(args.def_path) as handle:
        for line in handle:
            digest.update(line.encode())
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and args.masters:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in args.masters:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    lines.append(f"{match.group(1)} {x:.3f} {y:.3f} {x + width:.3f} {y + height:.3f}"
                                 f"  # {match.group(2)}")
            elif section == "NETS" and nets:
                if words[:1] == ["-"]:
                    record = [line] if words[1].replace("\\", "") in nets else []
                elif record:
                    record.append(line)
                if record and line.rstrip().endswith(";"):
                    name = record[0].split()[1]
                    boxes = wire_boxes(" ".join(record), units)
                    if not boxes:
                        raise Failed(f"{name} has no routed wire in {args.def_path}")
                    found_nets.add(name.replace("\\", ""))
                    lines += [f"{name} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}" for x0, y0, x1, y1 in boxes]
                    record = []
    if units is None:
        raise Failed(f"{args.def_path} has no UNITS")
    if nets - found_nets:
        raise Failed(f"no routed net {', '.join(sorted(nets - found_nets))} in {args.def_path}")
    masters_found = {line.split("# ")[1] for line in lines if "# " in line}
    if set(args.masters) - masters_found:
        raise Failed(f"no instance of {', '.join(sorted(set(args.masters) - masters_found))} in {args.def_path}")
    print(f"# generated by {GENERATOR} boxes from {args.def_path} (SHA-256 {digest.hexdigest()})")
    for line in lines:
        print(line)


def runs_of(grid, places):
    """Compact rows of column numbers, e.g. 'row 3: 0-4 7'."""
    lines = []
    for row in range(grid.rows):
        columns = sorted(column for column, r in places if r == row)
        if not columns:
            continue
        ranges = []
        for column in columns:
            if ranges and ranges[-1][1] == column - 1:
                ranges[-1][1] = column
            else:
                ranges.append([column, column])
        lines.append(f"row {row}: " + " ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in ranges))
    return lines


def coverage(args):
    lists = [read_list(path) for path in args.lists]
    groups = {}
    for entry in lists:
        key = (entry["fields"]["config"], entry["fields"]["layout_sha256"])
        groups.setdefault(key, []).append(entry)
    if args.config:
        groups = {key: value for key, value in groups.items() if key[0] == args.config}
        if not groups:
            raise Failed(f"no list is of {args.config}")
    boxes = read_boxes(args.boxes) if args.boxes else []

    for (config, layout_sha), entries in groups.items():
        grid = entries[0]["grid"]
        if any(entry["grid"].die != grid.die for entry in entries):
            raise Failed(f"{config}: lists of the same layout give different dies")
        total = grid.columns * grid.rows
        print(f"{config} ({entries[0]['fields']['top']}), layout {layout_sha[:8]}, grid {grid.describe()}")
        print(f"  {'list':28} {'windows':>8} {'new':>5} {'distinct':>9} {'stock markers':>14} {'drc (s)':>8}")
        seen = set()
        for entry in entries:
            new = set(entry["windows"]) - seen
            seen |= new
            fields = entry["fields"]
            verdict = "" if fields["drc"] == "pass" else f"  drc {fields['drc']}, {fields['violations']} violations"
            print(f"  {os.path.basename(entry['path']):28} {len(entry['windows']):8d} {len(new):5d} {len(seen):9d} "
                  f"{int(fields['stock_markers']):14,d} {float(fields['drc_seconds']):8.0f}{verdict}")
        undrawn = {(column, row) for column in range(grid.columns) for row in range(grid.rows)} - seen
        print(f"  DISTINCT {config} {len(seen)} of {total} windows, {len(undrawn)} never drawn")
        if args.undrawn:
            for line in runs_of(grid, undrawn):
                print(f"    undrawn {line}")

        # Boxes of one name, such as the segments of a net, count together.
        held = {}
        for name, box in boxes:
            if not inside(box, grid.die):
                raise Failed(f"{name}: box {box} lies outside the die of {config}")
            columns, rows = grid.span(box)
            held.setdefault(name, set()).update((column, row) for column in columns for row in rows)
        for name, places in held.items():
            open_places = sorted(places - seen)
            print(f"  BOX {name}: {len(places)} windows, {len(open_places)} never drawn"
                  + (": " + " ".join(f"{c},{r}" for c, r in open_places) if open_places else ""))
        if held:
            everywhere = set().union(*held.values())
            print(f"  BOXES {len(held)} names in {len(everywhere)} windows, {len(everywhere - seen)} of them never drawn")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("extract", help="place each run's windows and check its markers against them")
    runs.add_argument("runs", nargs="+", metavar="[NAME=]RUN",
                      help="a sign-off run folder, and the list's name if not the folder's")
    runs.add_argument("--out", help="folder for the window lists, NAME.txt each")
    merged = commands.add_parser("coverage", help="distinct windows of window lists, per configuration and layout")
    merged.add_argument("lists", nargs="+")
    merged.add_argument("--boxes", help="rectangles in um, '[name] x0 y0 x1 y1' a line")
    merged.add_argument("--config", help="only the lists of this sign-off configuration")
    merged.add_argument("--undrawn", action="store_true", help="list the windows never drawn, row by row")
    boxes = commands.add_parser("boxes", help="boxes of instances and nets from a DEF, in coverage's --boxes form")
    boxes.add_argument("--def", dest="def_path", required=True)
    boxes.add_argument("--lef", nargs="*", default=[], help="LEF files that give the masters' sizes")
    boxes.add_argument("--masters", nargs="*", default=[], help="a box for every instance of these masters")
    boxes.add_argument("--nets", nargs="*", default=[], help="a box for every wire and via of these nets")
    args = parser.parse_args()

    if args.command in ("coverage", "boxes"):
        try:
            (coverage if args.command == "coverage" else def_boxes)(args)
        except (Failed, OSError) as error:
            # The boxes go to standard output, so their failure goes beside it.
            print(f"FAIL {error}", file=sys.stderr if args.command == "boxes" else sys.stdout)
            return 1
        return 0

    try:
        import klayout.db as db
    except ImportError as error:
        print(f"FAIL cannot load the layout reader ({error})")
        return 1
    failed = 0
    for argument in args.runs:
        name, separator, run = argument.rpartition("=")
        if not separator:
            name = os.path.basename(os.path.normpath(run))
        if not name or not run:
            print(f"FAIL {argument}: expected RUN or NAME=RUN")
            failed += 1
            continue
        try:
            fields, windows, failures = extract(run, db)
        except Failed as error:
            fields, windows, failures = None, [], [str(error)]
        for failure in failures:
            print(f"FAIL {name}: {failure}")
        if failures:
            failed += 1
            continue
        print(f"PASS {name}: {fields['config']} {len(windows)} windows placed on {fields['grid'].replace(' ', ' x ')} "
              f"(vias up to {fields['reach']:.3f} um past a window's edge), every one of "
              f"{int(fields['stock_markers']) + int(fields['violations'])} markers in one of them and every window "
              f"holding some")
        if args.out:
            os.makedirs(args.out, exist_ok=True)
            write_list(os.path.join(args.out, f"{name}.txt"), run, fields, windows)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets of its level."""

import argparse
import glob
import os
import re
import sys
import tomllib

# TARGETS
SLICE_UTILIZATION_PCT = 54.0
PLACED_UTILIZATION_BAND = (-6.0, 1.0)
ROUTED_UTILIZATION_BAND = (-2.0, 2.0)
CHANNEL_MAX_UM = 12.0
REVISION_B_CELLS = 200
REVISION_B_CELL_AREA_UM2 = 0.15
BUS_ORDER = [
    "sn_valid", "sn_ready", "sn_addr", "sn_data", "sn_mask", "sn_opcode",
    "wr_valid", "wr_ready", "wr_addr", "wr_value", "wr_cond", "wr_waiter",
    "fs_valid", "fs_ready", "fs_addr", "fs_data", "fs_mask",
    "wk0_valid", "wk0_ready", "wk0_waiter", "wk0_reason", "wk0_seq",
    "wk1_valid", "wk1_ready", "wk1_waiter", "wk1_reason", "wk1_seq",
]
SLICE_PLACES = {"u_slice0": ("west", "north", "N"), "u_slice1": ("west", "south", "FS"),
                "u_slice2": ("east", "north", "N"), "u_slice3": ("east", "south", "FS")}
DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        if not ok:
            self.items.append(message)
        return ok


# LEF
def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF
def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = unescape(statement.split()[1])
        use = re.search(r"\+ USE (\w+)", statement)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "net": unescape(net.group(1)) if net else None,
        }

    nets = {}
    routed_layers = {}
    for statement in def_statements(text, "NETS"):
        name = unescape(statement.split()[1])
        head = statement.split("+")[0]
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        routed_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "routed_layers": routed_layers}


# FLOW SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (.+?)\s*(;#.*)?$", line.strip())
            if match:
                value = match.group(2).strip()
                settings[match.group(1)] = value[1:-1] if value.startswith("{") and value.endswith("}") else value
    return settings


def tcl_dict(text):
    words = re.findall(r"\{[^}]*\}|\S+", text)
    return {words[i]: words[i + 1].strip("{}").split() for i in range(0, len(words) - 1, 2)}


def layer_range(text):
    low, high = text.split("-")
    return LAYER_ORDER.index(low), LAYER_ORDER.index(high)


# GEOMETRY
def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def bus_bits(pins, name):
    if name in pins:
        return [name]
    bits = []
    for pin in pins:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
        if match:
            bits.append((int(match.group(1)), pin))
    return [pin for _, pin in sorted(bits)]


# CHECKS
def check_macros(design, masters, settings, failures):
    halo = float(settings["macro_halo"])
    orientations = {master: [DEF_ORIENT[o] for o in allowed]
                    for master, allowed in tcl_dict(settings["macro_orientations"]).items()}
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    failures.check(macros, "no macros in the design")
    die = design["die"]
    boxes = {}
    for name, component in macros.items():
        if not failures.check(component["status"] in ("FIXED", "FIRM", "COVER"), f"macro {name} is not fixed"):
            continue
        box = box_of(component, masters)
        boxes[name] = box
        failures.check(die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3],
                       f"macro {name} lies outside the die")
        failures.check(component["orient"] in orientations.get(component["master"], []),
                       f"macro {name} is placed {component['orient']}, not as its pins need")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            failures.check(not overlaps(boxes[first], boxes[second]), f"macros {first} and {second} overlap")

    # Keep-outs: no standard cell within the halo of a macro.
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["x"] is None:
            continue
        box = box_of(component, masters)
        for macro, macro_box in boxes.items():
            if overlaps(box, grow(macro_box, halo - 0.01)):
                intruders.append(f"{name} at {macro}")
    failures.check(not intruders, f"{len(intruders)} cells inside a macro keep-out, such as {intruders[:3]}")
    return boxes


def cell_area(design, masters):
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"] != "BLOCK" and not component["master"].startswith(("FILLER", "DECAP")):
            area += master["size"][0] * master["size"][1]
    return area


def check_slice(design, masters, settings, boxes, stage, failures, figures):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    failures.check(abs(width - height) / max(width, height) < 0.05, f"slice is {width:.1f} x {height:.1f} um, not square")

    # Utilization over the core, which is the die less its margin.
    margin = float(settings["core_margin"])
    core_area = (width - 2 * margin) * (height - 2 * margin)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    percent = 100.0 * (cell_area(design, masters) + macro_area) / core_area
    figures["utilization_pct"] = round(percent, 1)
    low, high = PLACED_UTILIZATION_BAND if stage == "placed" else ROUTED_UTILIZATION_BAND
    failures.check(SLICE_UTILIZATION_PCT + low <= percent <= SLICE_UTILIZATION_PCT + high,
                   f"utilization {percent:.1f}% is outside {SLICE_UTILIZATION_PCT + low:.0f} to "
                   f"{SLICE_UTILIZATION_PCT + high:.0f}% for a {stage} slice")

    # Pins: every signal port on the west edge, in the southern half.
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        failures.check(pin["x"] is not None and abs(pin["x"] - die[0]) < 0.5 and pin["y"] <= die[1] + height / 2,
                       f"slice port {name} is not on the southern half of the west edge")

    # Watch ways face the loop between the pairs; waiter banks line the north edge, the last at the east edge.
    ways = {n: b for n, b in boxes.items() if re.match(r"u_watch_way\d", n)}
    banks = {n: b for n, b in boxes.items() if re.match(r"u_waiter_bank\d", n)}
    failures.check(len(ways) == 4 and len(banks) == 4, "the slice needs four watch ways and four waiter banks")
    if len(ways) == 4:
        east_facing = [n for n in ways if design["components"][n]["orient"] == "FN"]
        west_facing = [n for n in ways if design["components"][n]["orient"] == "N"]
        failures.check(len(east_facing) == 2 and len(west_facing) == 2, "watch ways are not two facing pairs")
        if east_facing and west_facing:
            loop_x0 = max(ways[n][2] for n in east_facing)
            loop_x1 = min(ways[n][0] for n in west_facing)
            failures.check(loop_x0 < loop_x1, "the watch pairs do not face each other across the loop")
            loop = (loop_x0, min(b[1] for b in ways.values()), loop_x1, max(b[3] for b in ways.values()))
            used = 0.0
            for component in design["components"].values():
                master = masters.get(component["master"])
                if (master and master["class"] != "BLOCK" and component["x"] is not None
                        and not component["master"].startswith(("FILLER", "DECAP"))):
                    box = box_of(component, masters)
                    if overlaps(box, loop):
                        used += master["size"][0] * master["size"][1]
            halo = float(settings["macro_halo"])
            free = (loop[2] - loop[0] - 2 * halo) * (loop[3] - loop[1]) - used
            figures["loop_free_um2"] = round(free, 1)
            failures.check(free >= REVISION_B_CELLS * REVISION_B_CELL_AREA_UM2 * 2,
                           f"only {free:.0f} um2 left in the loop channel for revision B")
        failures.check(max(b[3] for b in ways.values()) < die[1] + height / 2 + 5,
                       "watch ways are not by the ports in the southern half")
    if len(banks) == 4:
        top = max(b[3] for b in banks.values())
        failures.check(all(abs(b[3] - top) < 0.1 for b in banks.values()), "waiter banks do not line one edge")
        failures.check(die[3] - top < 2.0, "waiter banks are not at the north edge")
        failures.check(die[2] - max(b[2] for b in banks.values()) < 2.0, "no waiter bank is at the east edge")


def check_top(design, masters, settings, boxes, failures, figures):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    figures["aspect"] = round(width / height, 3)
    failures.check(abs(width / height - 1.5) < 0.02, f"top is {width:.1f} x {height:.1f} um, not 3:2")

    # Slices: a 2 x 2 block with its channels, each slice in its quadrant and orientation.
    slices = {n: b for n, b in boxes.items() if n in SLICE_PLACES}
    if failures.check(len(slices) == 4, "the top needs u_slice0 to u_slice3"):
        west_edge = min(b[0] for b in slices.values())
        east_edge = max(b[2] for b in slices.values())
        south_edge = min(b[1] for b in slices.values())
        north_edge = max(b[3] for b in slices.values())
        mid_x, mid_y = (west_edge + east_edge) / 2, (south_edge + north_edge) / 2
        for name, (column, row, orient) in SLICE_PLACES.items():
            box = slices[name]
            failures.check((box[0] < mid_x) == (column == "west") and (box[1] < mid_y) == (row == "south"),
                           f"{name} is not in the {row}-{column} place")
            failures.check(design["components"][name]["orient"] == orient, f"{name} is not {orient}")
        vertical = slices["u_slice2"][0] - slices["u_slice0"][2]
        vertical_south = slices["u_slice3"][0] - slices["u_slice1"][2]
        horizontal = slices["u_slice0"][1] - slices["u_slice1"][3]
        horizontal_east = slices["u_slice2"][1] - slices["u_slice3"][3]
        figures["channels_um"] = [round(v, 2) for v in (vertical, vertical_south, horizontal, horizontal_east)]
        for channel in (vertical, vertical_south, horizontal, horizontal_east):
            failures.check(0 < channel <= CHANNEL_MAX_UM + 1e-6,
                           f"an inter-slice channel is {channel:.2f} um, above {CHANNEL_MAX_UM} um")
        failures.check(die[2] - east_edge < 5.0, "the slice block is not on the east side")
        strip = west_edge - die[0]
        figures["strip_um"] = round(strip, 1)
        # The strip is what the 3:2 outline leaves beside the slices; it must hold the top's logic and RAMs.
        failures.check(130.0 <= strip <= 170.0, f"the west strip is {strip:.1f} um wide")

        # RAMs of the top sit in the strip.
        for name, box in boxes.items():
            if name not in slices:
                failures.check(box[2] <= west_edge, f"{name} is outside the west strip")

    # Bus pins: the strip's north edge, in the hub's order, LSB first.
    expected = [bit for name in BUS_ORDER for bit in bus_bits(design["pins"], name)]
    failures.check(len(expected) > 400, f"only {len(expected)} bus pins found")
    on_north = [p for p in expected if abs(design["pins"][p]["y"] - die[3]) < 0.5]
    failures.check(len(on_north) == len(expected), f"{len(expected) - len(on_north)} bus pins are off the north edge")
    placed_order = sorted(expected, key=lambda p: design["pins"][p]["x"])
    first_wrong = next((i for i, (a, b) in enumerate(zip(placed_order, expected)) if a != b), None)
    failures.check(first_wrong is None, "north pins leave the hub's order at "
                   f"{placed_order[first_wrong] if first_wrong is not None else ''}")
    if len(slices) == 4:
        failures.check(all(design["pins"][p]["x"] < min(b[0] for b in slices.values()) for p in expected),
                       "bus pins reach past the strip")

    # Side pins: register port, scan, clocks and resets on the west edge; clk and rst_n at mid-height.
    side = [p for p, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and p not in expected]
    for name in side:
        failures.check(abs(design["pins"][name]["x"] - die[0]) < 0.5, f"port {name} is not on the west edge")
    for name in ("clk", "rst_n"):
        if failures.check(name in design["pins"], f"no port {name}"):
            failures.check(abs(design["pins"][name]["y"] - (die[1] + height / 2)) < 0.1 * height,
                           f"{name} does not enter at the middle of the west edge")


def check_chains(design, masters, settings, failures, figures):
    nets = design["nets"]
    pin_net = {}
    loads = {}
    driver = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = masters.get(design["components"][inst]["master"])
            if master and master["pins"].get(pin) == "OUTPUT":
                driver[net] = inst
            else:
                loads.setdefault(net, []).append((inst, pin))
    port_of_net = {pin["net"]: name for name, pin in design["pins"].items() if pin["net"]}

    # Back through buffers, inverters and clock gates to the port that feeds a net.
    def source_port(net):
        for _ in range(64):
            if net in port_of_net:
                return port_of_net[net]
            inst = driver.get(net)
            if inst is None:
                return None
            master = design["components"][inst]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((inst, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = pin_net.get((inst, "A"))
            else:
                return None
        return None

    # On through buffers to the port that a net reaches.
    def sink_port(net):
        for _ in range(64):
            if net in port_of_net:
                return port_of_net[net]
            buffers = [i for i, p in loads.get(net, []) if p == "A" and design["components"][i]["master"].startswith("BUF")]
            if len(buffers) != 1:
                return None
            net = pin_net.get((buffers[0], "Y"))
        return None

    # Loads of a net and of the buffers and inverters that repair put on it.
    def reached(net):
        found = []
        pending = [net]
        while pending:
            for inst, pin in loads.get(pending.pop(), []):
                if pin == "A" and re.match(r"BUF|HB|INV", design["components"][inst]["master"]):
                    pending.append(pin_net.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    chains = tcl_dict(settings["scan_chains"])
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    on_chain = set()
    lengths = {}
    for clock, indices in chains.items():
        for index in indices:
            net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
            failures.check(net is not None, f"scan_in[{index}] drives nothing")
            length = 0
            seen = set()
            ends_gated = False
            while net and failures.check(net not in seen, f"chain {index} loops"):
                seen.add(net)
                following = [i for i, p in reached(net)
                             if p == "SI" and design["components"][i]["master"].startswith("SDFH")]
                if not following:
                    for gate, _ in reached(net):
                        if not design["components"][gate]["master"].startswith("AND2"):
                            continue
                        inputs = {source_port(pin_net.get((gate, p))) for p in ("A", "B")}
                        if "scan_en" in inputs and sink_port(pin_net.get((gate, "Y"))) == f"scan_out[{index}]":
                            ends_gated = True
                    break
                failures.check(len(following) == 1, f"chain {index} forks at net {net}")
                flop = following[0]
                failures.check("stage1_q" not in flop, f"chain {index} holds a synchronizer first stage {flop}")
                flop_clock = source_port(pin_net.get((flop, "CLK")))
                failures.check(flop_clock == clock, f"chain {index} on {clock} holds {flop} clocked by {flop_clock}")
                on_chain.add(flop)
                length += 1
                net = pin_net.get((flop, "QN"))
            failures.check(length > 0, f"chain {index} has no flops")
            failures.check(ends_gated, f"scan_out[{index}] is not the end of chain {index} gated by scan_en")
            lengths[index] = length
    figures["chains"] = lengths
    missing = scan_flops - on_chain
    failures.check(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")
    plain = [n for n, c in design["components"].items()
             if re.match(r"DFF|DHL|DLL", c["master"]) and "stage1_q" not in n]
    failures.check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")


def check_layers(design, settings, limits, stage, failures):
    top_layer = limits["routing"]["top_layer"]
    top_index = LAYER_ORDER.index(top_layer)
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[key])
        failures.check(high <= top_index, f"flow setting {key} reaches above {top_layer}")
    for name, pin in design["pins"].items():
        if pin["layer"]:
            failures.check(LAYER_ORDER.index(pin["layer"]) <= top_index, f"port {name} is on {pin['layer']}")
    if stage == "routed":
        high_nets = [n for n, layers in design["routed_layers"].items()
                     if any(LAYER_ORDER.index(l) > top_index for l in layers if l in LAYER_ORDER)]
        failures.check(not high_nets, f"{len(high_nets)} nets are routed above {top_layer}, such as {high_nets[:3]}")
        unrouted = [n for n, layers in design["routed_layers"].items() if not layers and len(design["nets"][n]) > 1]
        failures.check(not unrouted, f"{len(unrouted)} nets are not routed, such as {unrouted[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["fwe_slice", "fwe_top"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--stage", required=True, choices=["placed", "routed"])
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef"))) + args.lef
    masters = read_lef_masters(lefs)
    design = read_def(args.def_path)
    settings = read_settings(os.path.join(args.root, "flow", args.level, "setup.tcl"))
    with open(os.path.join(args.root, "signoff", f"{args.level}.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)

    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    failures = Failures()
    failures.check(not unknown, f"masters without a LEF: {unknown[:5]}")
    if unknown:
        print("\n".join(f"FAIL {item}" for item in failures.items))
        return 1

    figures = {}
    boxes = check_macros(design, masters, settings, failures)
    if args.level == "fwe_slice":
        check_slice(design, masters, settings, boxes, args.stage, failures, figures)
    else:
        check_top(design, masters, settings, boxes, failures, figures)
    check_chains(design, masters, settings, failures, figures)
    check_layers(design, settings, limits, args.stage, failures)

    for key, value in figures.items():
        print(f"{key} {value}")
    for item in failures.items:
        print(f"FAIL {item}")
    print(f"{args.level} {args.stage}: {'FAIL' if failures.items else 'PASS'} ({len(failures.items)} failures)")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())

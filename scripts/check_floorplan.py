#!/usr/bin/env python3
"""Floorplan and scan check of the placed block."""

import argparse
import os
import re
import sys
from collections import defaultdict

# Release 1.4's band: utilization starts at 52% in the floorplan, and port
# buffers and placement repairs may add up to four points before the clock tree.
UTILIZATION_RANGE = (51.0, 56.0)
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.005

# Planned edge of each port, by name
PORT_SIDES = [
    (r"ch_", "north"),
    (r"ins_", "north"),
    (r"vd_", "south"),
    (r"ring_", "south"),
    (r"rst_n$", "south"),
    (r"scan_", "south"),
    (r"rec_in_", "west"),
    (r"clk$", "west"),
    (r"rec_out_", "east"),
]
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_MESH = ("M8", "M9")
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
RESERVED_PHASE = 3
CLK_CHAINS = 16
RING_CHAIN = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

misses = []


def miss(text):
    misses.append(text)
    print(f"check_floorplan: MISS {text}")


def note(text):
    print(f"check_floorplan: {text}")


# Read the exported settings, later files overriding earlier ones
# Only export lines are read. The include and := lines set the flow's paths,
# and the files are given in the order that make reads them.
def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not re.match(r"\s*export\s", line) or ":=" in line:
                    continue
                found = re.match(r"\s*export\s+(\w+)\s*(\??=)\s*(.*?)\s*$", line)
                if found is None or found.group(3).endswith("\\"):
                    miss(f"{path} line {number} is not understood: {line.strip()}")
                    continue
                key, operator, value = found.groups()
                if operator == "?=" and key in settings:
                    continue
                settings[key] = value
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "tracks": defaultdict(list), "special_layers": defaultdict(set),
              "nets": defaultdict(list)}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "TRACKS":
                    design["tracks"][(words[8], words[1])].append((int(words[2]), int(words[4]), int(words[6])))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                found = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if found:
                    name, master, _, x, y, orientation = found.groups()
                    design["components"][name] = (master, int(x), int(y), orientation)
                else:
                    found = re.match(r"-\s+(\S+)\s+(\S+)", text)
                    design["components"][found.group(1)] = (found.group(2), None, None, None)
            elif section == "PINS":
                name = re.match(r"-\s+(\S+)", text).group(1)
                use = re.search(r"\+\s+USE\s+(\S+)", text)
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                design["pins"][name] = {
                    "use": use.group(1) if use else "SIGNAL",
                    "layer": layer.group(1) if layer else None,
                    "shape": [int(value) for value in layer.groups()[1:]] if layer else None,
                    "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
                }
            elif section == "SPECIALNETS":
                name = re.match(r"-\s+(\S+)", text).group(1)
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text):
                    design["special_layers"][name].add(layer)
            elif section == "NETS":
                name = re.match(r"-\s+(\S+)", text).group(1)
                design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
    return design


def cell_box(component, sizes, dbu):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def check_outline(design, settings, sizes, utilization_range):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    planned = [float(value) for value in settings["DIE_AREA"].split()]
    if [round(value * dbu) for value in planned] != design["die"]:
        miss(f"die {design['die']} differs from DIE_AREA {settings['DIE_AREA']}")
    if height <= width:
        miss(f"outline {width:.2f} x {height:.2f} um does not have its long side north to south")
    elif abs(height / width - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
        miss(f"outline {width:.2f} x {height:.2f} um has a ratio of {height / width:.3f}, not {ASPECT_RATIO}")
    note(f"outline {width:.2f} x {height:.2f} um, ratio {height / width:.3f}")

    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    unplaced = 0
    for name, component in design["components"].items():
        if component[1] is None:
            unplaced += 1
            continue
        master = component[0]
        if master not in sizes:
            miss(f"no LEF size for {master} ({name})")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    if unplaced:
        miss(f"{unplaced} instances are not placed")
    utilization = 100.0 * used / core_area
    low, high = utilization_range
    if not low <= utilization <= high:
        miss(f"utilization {utilization:.1f}% lies outside {low:g} to {high:g}%")
    note(f"utilization {utilization:.1f}% of a {core_area:.0f} um2 core")


def check_macros(design, settings, sizes, blocks):
    dbu = design["dbu"]
    keep_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    keep_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    macros = {name: component for name, component in design["components"].items() if component[0] in blocks}
    boxes = {name: cell_box(component, sizes, dbu) for name, component in macros.items()}
    if not macros:
        miss("no SRAM found in the DEF")
        return

    # Orientation and the side that the pins face
    connected = defaultdict(list)
    centres = {}
    for name, component in design["components"].items():
        if component[1] is not None and component[0] in sizes and component[0] not in blocks:
            box = cell_box(component, sizes, dbu)
            centres[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    for pins in design["nets"].values():
        sram_ends = [inst for inst, _ in pins if inst in macros]
        if not sram_ends or len(pins) > 64:
            continue
        for inst, _ in pins:
            if inst in centres:
                for sram in sram_ends:
                    connected[sram].append(centres[inst][0])
    for name, component in sorted(macros.items()):
        orientation = component[3]
        box = boxes[name]
        middle = (box[0] + box[2]) / 2
        if orientation not in ("N", "FN"):
            miss(f"{name} is placed {orientation}, not R0 (N) or MY (FN)")
            continue
        pins_east = orientation == "FN"
        xs = connected.get(name, [])
        if not xs:
            miss(f"{name} has no placed logic on its signal nets")
            continue
        logic_x = sum(xs) / len(xs)
        if pins_east != (logic_x > middle):
            side = "east" if pins_east else "west"
            miss(f"{name} faces its pins {side}, away from its logic at x {logic_x / dbu:.1f} um")

    # Keep-outs round each SRAM, against cells and other SRAMs
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            if other > name and box[0] < other_box[2] and other_box[0] < box[2] \
                    and box[1] < other_box[3] and other_box[1] < box[3]:
                miss(f"SRAMs {name} and {other} overlap")
    grown = {name: (box[0] - keep_x, box[1] - keep_y, box[2] + keep_x, box[3] + keep_y)
             for name, box in boxes.items()}
    intruders = defaultdict(int)
    for name, component in design["components"].items():
        if component[0] in blocks or component[1] is None or component[0] not in sizes:
            continue
        box = cell_box(component, sizes, dbu)
        for sram, zone in grown.items():
            if box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]:
                intruders[sram] += 1
    for sram, count in sorted(intruders.items()):
        miss(f"{count} cells lie within the keep-out of {sram}")
    note(f"{len(macros)} SRAMs checked for orientation, pin side and keep-out")


def reserved_tracks(design, layer, direction):
    coordinates = []
    for start, count, step in design["tracks"].get((layer, direction), []):
        coordinates.extend(start + index * step for index in range(count))
    coordinates.sort()
    return set(coordinates[RESERVED_PHASE::RESERVED_EVERY])


def check_pins(design, settings):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    corridor = [float(value) * dbu for value in settings["RECORD_CORRIDOR"].split()]
    reserved = {"M6": reserved_tracks(design, "M6", "Y"), "M7": reserved_tracks(design, "M7", "X")}
    placed = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            miss(f"pin {name} is not placed")
            continue
        x, y, _ = pin["place"]
        edges = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(edges, key=edges.get)
        planned = next((want for pattern, want in PORT_SIDES if re.match(pattern, name)), None)
        if planned is None:
            miss(f"pin {name} has no planned side")
        elif side != planned:
            miss(f"pin {name} is on the {side} edge, planned {planned}")
        if pin["layer"] not in SIGNAL_LAYERS:
            miss(f"pin {name} is on {pin['layer']}, outside the signal layers")
        if name.startswith(("rec_in_", "rec_out_")) and not corridor[0] <= y <= corridor[1]:
            miss(f"pin {name} at y {y / dbu:.2f} um is outside the record-bus corridor")
        if name == "clk" and abs(y - (y0 + y1) / 2) > 0.05 * (y1 - y0):
            miss(f"pin clk at y {y / dbu:.2f} um is not at the middle of the west edge")
        if pin["layer"] == "M6" and y in reserved["M6"] or pin["layer"] == "M7" and x in reserved["M7"]:
            miss(f"pin {name} sits on a reserved {pin['layer']} track")
        placed += 1
    note(f"{placed} signal pins checked for side, layer and reserved tracks")


def check_layers(design, settings):
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        miss(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        for layer in SUPPLY_MESH:
            if layer not in layers:
                miss(f"{net} has no {layer} mesh")
    mesh_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] in ("POWER", "GROUND") and pin["layer"] not in SUPPLY_MESH]
    for name in mesh_pins:
        miss(f"supply pin {name} is not on the M8 and M9 mesh")
    note(f"routing layers up to {settings.get('MAX_ROUTING_LAYER')}, supply mesh on {' and '.join(SUPPLY_MESH)}")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = net.strip()
        instances[name.lstrip("\\")] = (master, pins)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    return instances, assigns


def check_chains(netlist_path):
    instances, assigns = read_netlist(netlist_path)
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                driver[net] = (name, pin)
    alias = {}
    for left, right in assigns:
        alias[left] = right

    def source(net, through=("BUF", "INV", "HB")):
        seen = 0
        while True:
            net = alias.get(net, net)
            if net not in driver:
                return ("port", net)
            name, pin = driver[net]
            master = instances[name][0]
            if master.startswith(through) and seen < 64:
                net = instances[name][1].get("A")
                seen += 1
                continue
            return (name, pin)

    def clock_of(name):
        net = instances[name][1].get("CLK")
        for _ in range(64):
            net = alias.get(net, net)
            if net not in driver:
                return net
            gate, _ = driver[net]
            master, pins = instances[gate]
            if master.startswith("ICG"):
                net = pins.get("CLK")
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = pins.get("A")
            else:
                return f"logic {gate}"
        return "loop"

    flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    others = sorted(name for name, (master, _) in instances.items() if master.startswith(("DFF", "DHL", "DLL")))
    for name in others[:5]:
        miss(f"{name} is a flop without scan")
    seen = set()
    for chain in range(CLK_CHAINS + 1):
        port = f"scan_out[{chain}]"
        current = source(port)
        members = []
        while current[0] != "port":
            name, pin = current
            if name not in flops or pin != "QN":
                miss(f"chain {chain} passes through {name}/{pin}, which is no scan flop output")
                break
            if name in seen:
                miss(f"chain {chain} meets {name} a second time")
                break
            seen.add(name)
            members.append(name)
            current = source(instances[name][1].get("SI", ""))
        else:
            if current[1] != f"scan_in[{chain}]":
                miss(f"chain {chain} starts at {current[1]}, not scan_in[{chain}]")
        if not members:
            miss(f"chain {chain} has no flops")
            continue
        clocks = sorted({clock_of(name) for name in members})
        wanted = "ring_clk" if chain == RING_CHAIN else "clk"
        if clocks != [wanted]:
            miss(f"chain {chain} runs on {', '.join(clocks)}, not {wanted} alone")
        note(f"chain {chain}: {len(members)} flops on {', '.join(clocks)}")
    left = flops - seen
    if left:
        miss(f"{len(left)} scan flops are in no chain, such as {sorted(left)[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="flow settings, later files overriding earlier ones")
    parser.add_argument("--utilization", nargs=2, type=float, default=UTILIZATION_RANGE, metavar=("LOW", "HIGH"),
                        help="band of the placed cells and SRAMs over the core, in percent")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    for path in [args.def_path, args.netlist, args.lef_dir] + args.config:
        if not os.path.exists(path):
            print(f"check_floorplan: MISS {path} does not exist")
            return 1
    settings = read_settings(args.config)
    for key in ("DIE_AREA", "CORE_AREA", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "RECORD_CORRIDOR"):
        if key not in settings:
            miss(f"{key} is not set in {' '.join(args.config)}")
    if misses:
        print(f"check_floorplan: FAIL, {len(misses)} misses")
        return 1
    sizes = read_lef_sizes(args.lef_dir)
    blocks = {name for name in sizes if name.startswith("fakeram")}
    note(f"reading {args.def_path}")
    design = read_def(args.def_path)
    check_outline(design, settings, sizes, args.utilization)
    check_macros(design, settings, sizes, blocks)
    check_pins(design, settings)
    check_layers(design, settings)
    note(f"reading {args.netlist}")
    check_chains(args.netlist)
    if misses:
        print(f"check_floorplan: FAIL, {len(misses)} misses")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Power straps and via stacks in the channels and row segments between SRAMs

import argparse
import sys
from collections import defaultdict

from layout_files import ParseError, read_def, read_lefs
from layout_shapes import (def_sections, placed_blocks, read_block_pins, read_supply, short_name, via_cuts)

STACK_FROM_ROWS = {"V3", "V4", "V5", "V6", "V7"}
STACK_FROM_M5 = {"V5", "V6", "V7"}
EPSILON = 1e-6

parser = argparse.ArgumentParser(description="Count the supply straps and via stacks in every channel and row "
                                             "segment between SRAMs.")
parser.add_argument("--def", dest="layout_def", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--strap-layers", nargs="+", default=["M3", "M5", "M8", "M9"])
parser.add_argument("--mesh-layer", default="M8", help="horizontal mesh layer that the stacks reach")
parser.add_argument("--rail-layer", default="M2", help="layer of the row rails that the straps meet")
parser.add_argument("--max-gap", type=float, default=40.0, help="widest gap, in um, taken as a channel")
args = parser.parse_args()


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def inside(point, box):
    return box[0] - EPSILON <= point[0] <= box[2] + EPSILON and box[1] - EPSILON <= point[1] <= box[3] + EPSILON


def crosses(wire_box, box):
    return overlap(wire_box[0], wire_box[2], box[0], box[2]) > EPSILON and \
        overlap(wire_box[1], wire_box[3], box[1], box[3]) > EPSILON


# Read the layout and its supply wiring
try:
    print(f"grid_channels: reading {args.layout_def}", flush=True)
    macros = read_lefs(args.lef)
    design = read_def(args.layout_def)
    blocks = placed_blocks(design, read_block_pins(args.lef))
    sections = def_sections(args.layout_def, ["VIAS", "SPECIALNETS"])
    wires, vias = read_supply(sections["SPECIALNETS"], via_cuts(args.tech_lef, sections["VIAS"]), design.units)
except (OSError, ParseError) as error:
    print(f"grid_channels: {error}")
    sys.exit(1)
units = design.units
missing = sorted({master for name, master, status, location in design.components if master not in macros})
if missing:
    print(f"grid_channels: cells with no LEF view: {', '.join(missing[:6])}")
    sys.exit(1)
for net in args.nets:
    for layer in args.strap_layers + [args.rail_layer]:
        if not any(wire.net == net and wire.layer == layer and wire.shape in ("STRIPE", "FOLLOWPIN")
                   for wire in wires):
            print(f"grid_channels: {net} has no wire on {layer}; the DEF holds no supply grid to count")
            sys.exit(1)
print(f"grid_channels: {len(blocks)} SRAMs, {len(wires)} supply wires, {len(vias)} supply vias")

# Group the vias of each net into stacks by their point
cuts_at = defaultdict(set)
for via in vias:
    cuts_at[(via.net, via.point)] |= via.cuts
stacks = defaultdict(list)
for (net, point), cuts in cuts_at.items():
    if STACK_FROM_ROWS <= cuts:
        stacks[(net, "M3")].append(point)
    elif STACK_FROM_M5 <= cuts:
        stacks[(net, "M5")].append(point)
straps = defaultdict(list)
for wire in wires:
    if wire.shape == "STRIPE" and wire.layer in args.strap_layers:
        straps[(wire.net, wire.layer)].append(wire)


# Find the core from the rails, and the farthest that a regular mesh puts a rail
# from a stack, which is half the pitch of the net's mesh straps and half that of its rails
rails = defaultdict(list)
for wire in wires:
    if wire.layer == args.rail_layer and wire.shape == "FOLLOWPIN":
        rails[wire.net].append(wire.box)
everything = [box for net in rails for box in rails[net]]
core = (min(box[0] for box in everything), min(box[1] for box in everything),
        max(box[2] for box in everything), max(box[3] for box in everything))
mesh_layer = args.mesh_layer
reach_limit = {}
for net in args.nets:
    centres = sorted({round((wire.box[1] + wire.box[3]) / 2, 4) for wire in straps[(net, mesh_layer)]
                      if not wire.vertical()})
    steps = sorted(high - low for low, high in zip(centres, centres[1:]))
    if not steps:
        print(f"grid_channels: {net} has fewer than two horizontal {mesh_layer} straps")
        sys.exit(1)
    levels = sorted({round((box[1] + box[3]) / 2, 4) for box in rails[net]})
    rail_steps = sorted(high - low for low, high in zip(levels, levels[1:]) if high - low > EPSILON)
    reach_limit[net] = round(steps[len(steps) // 2] / 2 + rail_steps[len(rail_steps) // 2] / 2, 3)

# Follow every rail to the M3 straps it meets and along them to the nearest stack
stacks_on = {}
for net in args.nets:
    for wire in straps[(net, "M3")]:
        stacks_on[id(wire)] = sorted(point[1] for point in stacks[(net, "M3")] if inside(point, wire.box))
meeting = defaultdict(lambda: defaultdict(list))
for via in vias:
    if "V2" in via.cuts:
        meeting[via.net][round(via.point[1], 4)].append(via.point[0])
rail_records = []
for net in args.nets:
    by_x = defaultdict(list)
    for wire in straps[(net, "M3")]:
        by_x[round((wire.box[0] + wire.box[2]) / 2, 4)].append(wire)
    for box in rails[net]:
        y = round((box[1] + box[3]) / 2, 4)
        met = []
        for x in meeting[net].get(y, []):
            if box[0] - EPSILON <= x <= box[2] + EPSILON:
                met += [wire for wire in by_x.get(round(x, 4), [])
                        if wire.box[1] - EPSILON <= y <= wire.box[3] + EPSILON]
        fed = [wire for wire in met if stacks_on[id(wire)]]
        reach = min((abs(stack_y - y) for wire in fed for stack_y in stacks_on[id(wire)]), default=None)
        rail_records.append({"net": net, "x0": box[0], "x1": box[2], "y": y, "met": len(met), "fed": len(fed),
                             "reach": reach})

# Find the channels: the gap from each SRAM to the next SRAM or the core edge
# east and north of it, and to the core edge west and south where no SRAM is
channels = []
for block in blocks:
    x0, y0, x1, y1 = block.box
    for direction in ("east", "north", "west", "south"):
        across = (1, 3) if direction in ("east", "west") else (0, 2)
        facing = [other for other in blocks if other is not block
                  and overlap(block.box[across[0]], block.box[across[1]],
                              other.box[across[0]], other.box[across[1]]) > EPSILON]
        nearest = None
        if direction == "east":
            ahead = [other for other in facing if other.box[0] >= x1 - EPSILON]
            nearest = min(ahead, key=lambda other: other.box[0]) if ahead else None
            span = (x1, nearest.box[0] if nearest else core[2])
        elif direction == "north":
            ahead = [other for other in facing if other.box[1] >= y1 - EPSILON]
            nearest = min(ahead, key=lambda other: other.box[1]) if ahead else None
            span = (y1, nearest.box[1] if nearest else core[3])
        elif direction == "west":
            if any(other.box[2] <= x0 + EPSILON for other in facing):
                continue
            span = (core[0], x0)
        else:
            if any(other.box[3] <= y0 + EPSILON for other in facing):
                continue
            span = (core[1], y0)
        gap = span[1] - span[0]
        if gap > args.max_gap:
            continue
        low = max(block.box[across[0]], nearest.box[across[0]]) if nearest else block.box[across[0]]
        high = min(block.box[across[1]], nearest.box[across[1]]) if nearest else block.box[across[1]]
        if direction in ("east", "west"):
            box = (span[0], low, span[1], high)
        else:
            box = (low, span[0], high, span[1])
        names = [short_name(block.name), short_name(nearest.name) if nearest else f"{direction} core edge"]
        if direction in ("west", "south"):
            names.reverse()
        kind = "vertical" if direction in ("east", "west") else "horizontal"
        channels.append({"box": box, "gap": gap, "between": " | ".join(names), "kind": kind})
channels.sort(key=lambda channel: (channel["kind"] != "vertical", -channel["box"][3], channel["box"][0]))

# Count rows, cells, straps and stacks in each channel
row_boxes = [(x / units, y / units, (x + count_x * step_x) / units)
             for name, site, x, y, orientation, count_x, count_y, step_x, step_y in design.rows]
cells = []
for name, master, status, location in design.components:
    macro = macros[master]
    if location is None or macro.is_block() or macro.is_physical_only():
        continue
    x, y, orientation = location
    cells.append((x / units + macro.width / 2, y / units + macro.height / 2))


def count_in(box):
    counts = {"rows": sum(1 for x0, y0, x1 in row_boxes
                          if overlap(x0, x1, box[0], box[2]) > EPSILON and box[1] - EPSILON <= y0 < box[3] - EPSILON),
              "cells": sum(1 for point in cells if inside(point, box))}
    for net in args.nets:
        for layer in args.strap_layers:
            lines = set()
            for wire in straps[(net, layer)]:
                if crosses(wire.box, box):
                    lines.add(round((wire.box[0] + wire.box[2]) / 2 if wire.vertical()
                                    else (wire.box[1] + wire.box[3]) / 2, 4))
            counts[(net, layer)] = len(lines)
        for source in ("M3", "M5"):
            counts[(net, "S" + source[1:])] = sum(1 for point in stacks[(net, source)] if inside(point, box))
        reaches = [record["reach"] for record in rail_records if record["net"] == net
                   and overlap(record["x0"], record["x1"], box[0], box[2]) > EPSILON
                   and box[1] - EPSILON <= record["y"] <= box[3] + EPSILON]
        counts[(net, "reach")] = reaches
    return counts


def reach_text(reaches):
    if not reaches:
        return "-"
    if any(reach is None for reach in reaches):
        return "none"
    return f"{max(reaches):.1f}"


def judge(counts, net, rails_seen):
    flags = []
    if counts[(net, "M3")] == 0:
        flags.append(f"{net} no M3 strap")
    if counts[(net, "S3")] == 0:
        flags.append(f"{net} no stack")
    reaches = counts[(net, "reach")]
    if rails_seen and reaches and any(reach is None for reach in reaches):
        flags.append(f"{net} {sum(1 for reach in reaches if reach is None)} rails reach no stack")
    elif rails_seen and reaches and max(reaches) > reach_limit[net] + EPSILON:
        far = sum(1 for reach in reaches if reach > reach_limit[net] + EPSILON)
        flags.append(f"{net} {far} rails over {reach_limit[net]:g} um from a stack")
    return flags


# Print the channel table
columns = args.strap_layers + ["S3", "S5"]
print()
print("Channels between SRAMs and between SRAMs and the core edge, at most "
      f"{args.max_gap:g} um wide. Straps are counted where they cross the channel, stacks to M8 where they stand "
      "in it (S3 from the M3 straps, S5 from the SRAM grid's M5 straps). Reach is the farthest that a rail in the "
      "channel lies from a stack, along the M3 strap that it meets.")
print()
heading = f"{'channel (um)':<34} {'width':>6} {'rows':>5} {'cells':>5}"
for net in args.nets:
    heading += " |" + "".join(f" {column:>3}" for column in columns) + f" {'reach':>5}"
print(heading + " | flags; between")
print(" " * 52 + "".join(f" | {net:<{4 * len(columns) + 6}}" for net in args.nets))
flagged_channels = []
for channel in channels:
    counts = count_in(channel["box"])
    x0, y0, x1, y1 = channel["box"]
    line = f"{channel['kind'][0]} x {x0:6.2f}-{x1:6.2f} y {y0:6.2f}-{y1:6.2f} {channel['gap']:6.2f} " \
           f"{counts['rows']:5d} {counts['cells']:5d}"
    flags = []
    for net in args.nets:
        line += " |" + "".join(f" {counts[(net, column)]:3d}" for column in columns)
        line += f" {reach_text(counts[(net, 'reach')]):>5}"
        if counts["rows"]:
            flags += judge(counts, net, True)
    if flags:
        flagged_channels.append((channel, flags))
    line += " | " + ("; ".join(flags) if flags else ("ok" if counts["rows"] else "no rows")) + "; " + channel["between"]
    print(line)

# Print the row segments, rails of the same extent together
groups = defaultdict(list)
for record in rail_records:
    groups[(round(record["x0"], 3), round(record["x1"], 3))].append(record)
print()
print("Row segments, the rails of one extent together. A rail is fed when an M3 strap that it meets carries a "
      f"stack to M8. A rail is far when its nearest stack lies farther than half the {mesh_layer} pitch and half "
      f"the rail pitch ({', '.join(f'{net} {reach_limit[net]:g} um' for net in args.nets)}).")
print()
heading = f"{'segment x (um)':<16} {'y (um)':<15}"
for net in args.nets:
    heading += f" | {'rails':>5} {'M3':>3} {'S3':>3} {'unfed':>5} {'reach':>5} {'far':>4}"
print(heading + " | flags")
print(" " * 32 + "".join(f" | {net:<32}" for net in args.nets))
flagged_segments = []
for (x0, x1), records in sorted(groups.items()):
    y0 = min(record["y"] for record in records)
    y1 = max(record["y"] for record in records)
    box = (x0, y0, x1, y1)
    line = f"{x0:6.2f}-{x1:<9.2f} {y0:6.2f}-{y1:<8.2f}"
    flags = []
    for net in args.nets:
        own = [record for record in records if record["net"] == net]
        if not own:
            line += f" | {'-':>5} {'-':>3} {'-':>3} {'-':>5} {'-':>5} {'-':>4}"
            flags.append(f"{net} no rail")
            continue
        lines = {round((wire.box[0] + wire.box[2]) / 2, 4) for wire in straps[(net, "M3")] if crosses(wire.box, box)}
        standing = sum(1 for point in stacks[(net, "M3")] if inside(point, box))
        unfed = [record for record in own if record["fed"] == 0]
        reaches = [record["reach"] for record in own if record["reach"] is not None]
        far = sum(1 for reach in reaches if reach > reach_limit[net] + EPSILON)
        line += f" | {len(own):5d} {len(lines):3d} {standing:3d} {len(unfed):5d} " \
                f"{(f'{max(reaches):.1f}' if reaches else 'none'):>5} {far:4d}"
        without_strap = sum(1 for record in unfed if record["met"] == 0)
        if without_strap:
            flags.append(f"{net} {without_strap} rails meet no strap")
        if len(unfed) > without_strap:
            flags.append(f"{net} {len(unfed) - without_strap} rails meet straps without a stack")
        if far:
            flags.append(f"{net} {far} rails far from a stack")
    if flags:
        flagged_segments.append(((x0, x1), flags))
    print(line + " | " + ("; ".join(flags) if flags else "ok"))

print()
print(f"grid_channels: {len(channels)} channels, {sum(1 for channel in channels if count_in(channel['box'])['rows'])} "
      f"with rows, {len(flagged_channels)} flagged; {len(groups)} row segment groups, {len(flagged_segments)} flagged")

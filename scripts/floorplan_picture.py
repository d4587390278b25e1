#!/usr/bin/env python3
# Floorplan picture of a placed or routed layout

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy
from PIL import Image, ImageDraw, ImageFont

from layout_files import ParseError, read_def, read_lefs, read_sites, read_verilog
from layout_shapes import def_sections, placed_blocks, read_block_pins, read_regions, short_name

PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
           "#bcbd22", "#7f7f7f", "#393b79", "#637939"]
UNLABELLED = "#c8c8c8"
ROWS = "#f0f0f0"
SRAM_FILL = "#dfe6ee"
SRAM_EDGE = "#2f3f4f"
PIN_EDGE = "#d00000"
REGION = "#000000"
OTHER_REGION = "#1f3fbf"

parser = argparse.ArgumentParser(description="Draw the floorplan: SRAMs, pin edges, regions and cells by unit.")
parser.add_argument("--def", dest="layout_def", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--netlist", help="gate-level netlist, to give unnamed logic the unit of its neighbours")
parser.add_argument("--out", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
parser.add_argument("--max-fanout", type=int, default=24, help="nets with more pins carry no unit")
args = parser.parse_args()


def unit_of(name):
    parts = [re.sub(r"\[\d+\]", "", part) for part in name.split(".")]
    if len(parts) < 2:
        return None
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return parts[0]


def font(size):
    return ImageFont.load_default(size=size)


def text_box(draw, text, typeface):
    left, top, right, bottom = draw.textbbox((0, 0), text, font=typeface)
    return right - left, bottom - top


# Read the layout
try:
    print(f"floorplan_picture: reading {args.layout_def}", flush=True)
    macros = read_lefs(args.lef)
    sites = read_sites(args.lef)
    pins = read_block_pins(args.lef)
    design = read_def(args.layout_def)
    regions = read_regions(def_sections(args.layout_def, ["REGIONS"])["REGIONS"], design.units)
    blocks = placed_blocks(design, pins)
except (OSError, ParseError) as error:
    print(f"floorplan_picture: {error}")
    sys.exit(1)
if not blocks:
    print("floorplan_picture: no SRAM in the layout")
    sys.exit(1)
missing = sorted({master for name, master, status, location in design.components if master not in macros})
if missing:
    print(f"floorplan_picture: cells with no LEF view: {', '.join(missing[:6])}")
    sys.exit(1)
units = design.units
print(f"floorplan_picture: {len(blocks)} SRAMs, {len(regions)} regions, {len(design.components)} components")

# Name the unit of every cell from its hierarchical name
cells = [(name, master, location) for name, master, status, location in design.components
         if location is not None and not macros[master].is_block() and not macros[master].is_physical_only()]
labels = {name: unit_of(name) for name, master, location in cells}
named = sum(1 for label in labels.values() if label)
print(f"floorplan_picture: {len(cells)} standard cells, {named} with a unit in their name")

# Give unnamed logic the unit that most of its netlist neighbours have
if args.netlist:
    print(f"floorplan_picture: reading {args.netlist}", flush=True)
    try:
        netlist = read_verilog(args.netlist)
    except (OSError, ParseError) as error:
        print(f"floorplan_picture: {error}")
        sys.exit(1)
    members = defaultdict(list)
    for instance in netlist.instances.values():
        for bit in sorted(set(instance.pins.values())):
            if not bit.startswith("1'b"):
                members[netlist.find(bit)].append(instance.name)
    neighbours = defaultdict(list)
    for net, names in members.items():
        if len(names) > args.max_fanout:
            continue
        for name in names:
            neighbours[name].append(names)
    open_cells = [name for name in labels if not labels[name] and name in netlist.instances]
    for sweep in range(40):
        found = {}
        for name in open_cells:
            votes = Counter(labels.get(other) for names in neighbours[name] for other in names if other != name)
            votes.pop(None, None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
        open_cells = [name for name in open_cells if name not in found]
    print(f"floorplan_picture: {sum(1 for label in labels.values() if label)} cells with a unit "
          f"after {sweep + 1} sweeps over the netlist")

# Colour the largest units, the rest as other
counts = Counter(label for label in labels.values() if label)
ranked = [unit for unit, count in counts.most_common()]
colours = {unit: PALETTE[index] for index, unit in enumerate(ranked[:len(PALETTE) - 1])}
for unit in ranked[len(PALETTE) - 1:]:
    colours[unit] = PALETTE[-1]

# Draw rows and cells at twice the scale, then take every other pixel
die_x0, die_y0, die_x1, die_y1 = (value / units for value in design.die)
fine = 2 * args.scale
width = round((die_x1 - die_x0) * fine)
height = round((die_y1 - die_y0) * fine)
canvas = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def paint(box, colour):
    x0 = int((box[0] - die_x0) * fine)
    x1 = max(x0 + 1, int(round((box[2] - die_x0) * fine)))
    y0 = int((die_y1 - box[3]) * fine)
    y1 = max(y0 + 1, int(round((die_y1 - box[1]) * fine)))
    canvas[max(y0, 0):min(y1, height), max(x0, 0):min(x1, width)] = colour


def rgb(colour):
    return tuple(int(colour[index:index + 2], 16) for index in (1, 3, 5))


for name, site, x, y, orientation, count_x, count_y, step_x, step_y in design.rows:
    if site not in sites:
        print(f"floorplan_picture: row {name} uses site {site}, which no LEF defines")
        sys.exit(1)
    site_width, site_height = sites[site]
    paint((x / units, y / units, x / units + (count_x - 1) * step_x / units + site_width,
           y / units + site_height), rgb(ROWS))
for name, master, (x, y, orientation) in cells:
    macro = macros[master]
    label = labels.get(name)
    colour = colours.get(label, UNLABELLED) if label else UNLABELLED
    paint((x / units, y / units, x / units + macro.width, y / units + macro.height), rgb(colour))
picture = Image.fromarray(canvas).resize((round(width / 2), round(height / 2)), Image.NEAREST)


def spot(x, y):
    return ((x - die_x0) * args.scale, (die_y1 - y) * args.scale)


# Put a legend beside the die
legend_width = 300
sheet = Image.new("RGB", (picture.width + legend_width, picture.height), "white")
sheet.paste(picture, (0, 0))
draw = ImageDraw.Draw(sheet)
draw.rectangle([0, 0, picture.width - 1, picture.height - 1], outline="#000000")

# Draw the record corridor under the SRAMs, the stage regions and the other
# regions (the data channels)
record_regions = {name: value for name, value in regions.items() if name.startswith("record")}
other_regions = {name: value for name, value in regions.items() if not name.startswith("record")}
for name, (boxes, kind) in sorted(other_regions.items()):
    for box in boxes:
        left, top = spot(box[0], box[3])
        right, bottom = spot(box[2], box[1])
        draw.rectangle([left, top, right, bottom], outline=OTHER_REGION, width=1)
regions = record_regions
if regions:
    corridor_y0 = min(box[1] for boxes, kind in regions.values() for box in boxes)
    corridor_y1 = max(box[3] for boxes, kind in regions.values() for box in boxes)
    for y in (corridor_y0, corridor_y1):
        for x in range(0, picture.width, 12):
            draw.line([x, spot(0, y)[1], x + 6, spot(0, y)[1]], fill=REGION, width=1)
    for name, (boxes, kind) in sorted(regions.items()):
        for box in boxes:
            left, top = spot(box[0], box[3])
            right, bottom = spot(box[2], box[1])
            draw.rectangle([left, top, right, bottom], outline=REGION, width=2)
        stage = re.search(r"(\d+)$", name)
        tag = stage.group(1) if stage else name
        left, top = spot(boxes[0][0], boxes[0][3])
        right = spot(boxes[0][2], boxes[0][3])[0]
        tag_width, tag_height = text_box(draw, tag, font(12))
        draw.rectangle([(left + right - tag_width) / 2 - 3, top + 4, (left + right + tag_width) / 2 + 3,
                        top + tag_height + 10], fill="white", outline=REGION)
        draw.text(((left + right - tag_width) / 2, top + 5), tag, fill=REGION, font=font(12))

# Draw the SRAMs, their pin edges and names
for block in blocks:
    x0, y0, x1, y1 = block.box
    left, top = spot(x0, y1)
    right, bottom = spot(x1, y0)
    draw.rectangle([left, top, right, bottom], fill=SRAM_FILL, outline=SRAM_EDGE, width=1)
    bar = 4
    edges = {"west": [left, top, left + bar, bottom], "east": [right - bar, top, right, bottom],
             "south": [left, bottom - bar, right, bottom], "north": [left, top, right, top + bar]}
    draw.rectangle(edges[block.pin_side], fill=PIN_EDGE)
    text = short_name(block.name)
    typeface = font(12)
    text_width, text_height = text_box(draw, text, typeface)
    if text_width + 8 < right - left:
        draw.text(((left + right - text_width) / 2, (top + bottom - text_height) / 2 - 3), text,
                  fill=SRAM_EDGE, font=typeface)
    else:
        mask = Image.new("L", (text_width + 4, text_height + 8), 0)
        ImageDraw.Draw(mask).text((2, 0), text, fill=255, font=typeface)
        mask = mask.rotate(90, expand=True)
        ink = Image.new("RGB", mask.size, SRAM_EDGE)
        sheet.paste(ink, (round((left + right - mask.width) / 2), round((top + bottom - mask.height) / 2)), mask)

# Write the legend
x = picture.width + 16
y = 12
if args.title:
    draw.text((x, y), args.title, fill="#000000", font=font(16))
    y += 26
draw.text((x, y), f"die {die_x1 - die_x0:g} x {die_y1 - die_y0:g} um", fill="#000000", font=font(12))
y += 24
bar_length = 50 * args.scale
draw.rectangle([x, y, x + bar_length, y + 4], fill="#000000")
draw.text((x + bar_length + 8, y - 5), "50 um", fill="#000000", font=font(12))
y += 22
draw.rectangle([x, y, x + 24, y + 14], fill=SRAM_FILL, outline=SRAM_EDGE)
draw.text((x + 32, y), "SRAM", fill="#000000", font=font(12))
y += 22
layers = sorted({block.pin_layer for block in blocks})
draw.rectangle([x, y, x + 24, y + 14], fill=SRAM_FILL, outline=SRAM_EDGE)
draw.rectangle([x, y, x + 4, y + 14], fill=PIN_EDGE)
draw.text((x + 32, y), f"edge with the signal pins ({', '.join(layers)})", fill="#000000", font=font(12))
y += 22
if regions:
    draw.rectangle([x, y, x + 24, y + 14], outline=REGION, width=2)
    draw.text((x + 32, y), "record stage region (1, 2)", fill="#000000", font=font(12))
    y += 22
    for dash in range(0, 24, 12):
        draw.line([x + dash, y + 7, x + dash + 6, y + 7], fill=REGION)
    draw.text((x + 32, y), f"record corridor, y {corridor_y0:g} to {corridor_y1:g} um",
              fill="#000000", font=font(12))
    y += 22
if other_regions:
    draw.rectangle([x, y, x + 24, y + 14], outline=OTHER_REGION, width=1)
    label = "data channel regions" if all(name.startswith("data_channel") for name in other_regions) \
        else f"other regions ({len(other_regions)})"
    draw.text((x + 32, y), label, fill="#000000", font=font(12))
    y += 22
draw.rectangle([x, y, x + 24, y + 14], fill=ROWS, outline="#b0b0b0")
draw.text((x + 32, y), "empty rows", fill="#000000", font=font(12))
y += 30
draw.text((x, y), "standard cells by unit", fill="#000000", font=font(13))
y += 22
shown = ranked[:len(PALETTE) - 1]
for unit in shown:
    draw.rectangle([x, y, x + 24, y + 14], fill=colours[unit])
    draw.text((x + 32, y), f"{unit} ({counts[unit]})", fill="#000000", font=font(12))
    y += 20
if len(ranked) > len(shown):
    rest = sum(counts[unit] for unit in ranked[len(shown):])
    draw.rectangle([x, y, x + 24, y + 14], fill=PALETTE[-1])
    draw.text((x + 32, y), f"other units ({rest})", fill="#000000", font=font(12))
    y += 20
unlabelled = sum(1 for name, master, location in cells if not labels.get(name))
draw.rectangle([x, y, x + 24, y + 14], fill=UNLABELLED)
draw.text((x + 32, y), f"no unit ({unlabelled})", fill="#000000", font=font(12))
y += 26
note = "Cells named within a unit (registers\nmostly) take that unit. Other logic "
note += "takes\nthe unit of most of its netlist neighbours." if args.netlist else "has none."
draw.multiline_text((x, y), note, fill="#404040", font=font(11), spacing=3)

# Write a small picture
sheet = sheet.quantize(colors=64, dither=Image.Dither.NONE)
sheet.save(args.out, optimize=True)
print(f"floorplan_picture: wrote {args.out} ({sheet.width} x {sheet.height})")

#!/usr/bin/env python3
# Static IR drop map of each supply rail

import argparse
import csv
import math
import os
import sys

import numpy
from PIL import Image, ImageDraw, ImageFont

from layout_files import ParseError, read_def
from layout_shapes import placed_blocks, read_block_pins, short_name

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAMP = ["#30123b", "#4686fb", "#1ae4b6", "#a2fc3c", "#f9ba38", "#e4460a", "#7a0403"]
EMPTY = "#ececec"

parser = argparse.ArgumentParser(description="Draw the static IR drop of each rail from the sign-off voltage files.")
parser.add_argument("--ir-dir", required=True, help="the sign-off output's ir folder, with NET.voltage.csv")
parser.add_argument("--def", dest="layout_def", required=True, help="layout, for the die and the SRAM outlines")
parser.add_argument("--lef", nargs="+", required=True, help="the SRAMs' LEF")
parser.add_argument("--power", nargs="*", default=[], help="power nets, whose drop is taken from the supply")
parser.add_argument("--ground", nargs="*", default=[], help="ground nets, whose rise is taken from 0 V")
parser.add_argument("--supply", type=float, required=True, help="nominal supply in V")
parser.add_argument("--limit-pct", type=float, help="drop limit, marked on the scale")
parser.add_argument("--out", required=True, help="picture path, with {net} for the net's name")
parser.add_argument("--title", default="")
parser.add_argument("--bin", type=float, default=1.5, help="map cell in um; each shows its worst node")
parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
args = parser.parse_args()


def fail(text):
    print(f"ir_map: {text}")
    print("FAIL ir_map")
    sys.exit(1)


def rgb(colour):
    return tuple(int(colour[index:index + 2], 16) for index in (1, 3, 5))


def shade(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    weight = position - low
    first, second = rgb(RAMP[low]), rgb(RAMP[low + 1])
    return tuple(round(first[index] + (second[index] - first[index]) * weight) for index in range(3))


# Pick a tick step that gives at most six steps up to the value
def tick_step(value):
    power = 10 ** math.floor(math.log10(value)) if value > 0 else 1
    for factor in (0.1, 0.2, 0.25, 0.5, 1, 2, 2.5, 5, 10):
        if value <= 6 * factor * power:
            return factor * power
    return 10 * power


def font(size):
    return ImageFont.load_default(size=size)


# Read one voltage file, failing on any line that does not parse
def read_voltages(path, net):
    names = []
    points = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise ParseError(f"{path}: header is {header}, not {','.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise ParseError(f"{path} line {number}: {len(row)} fields, not {len(HEADER)}")
            if row[1] != net:
                raise ParseError(f"{path} line {number}: terminal {row[1]}, not {net}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ParseError(f"{path} line {number}: unreadable number in {','.join(row)}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ParseError(f"{path} line {number}: a number is not finite")
            names.append(row[0])
            points.append((x, y, volts))
    if not points:
        raise ParseError(f"{path}: no nodes")
    return names, numpy.array(points)


# Read the die and the SRAM outlines
nets = [(net, "power") for net in args.power] + [(net, "ground") for net in args.ground]
if not nets:
    fail("no net given")
try:
    print(f"ir_map: reading {args.layout_def}", flush=True)
    design = read_def(args.layout_def)
    blocks = placed_blocks(design, read_block_pins(args.lef))
except (OSError, ParseError) as error:
    fail(str(error))
die_x0, die_y0, die_x1, die_y1 = (value / design.units for value in design.die)
columns = math.ceil((die_x1 - die_x0) / args.bin)
rows = math.ceil((die_y1 - die_y0) / args.bin)

for net, kind in nets:
    path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
    print(f"ir_map: reading {path}", flush=True)
    try:
        names, points = read_voltages(path, net)
    except (OSError, ParseError) as error:
        fail(str(error))

    # Take the drop against the supply, or the rise above ground
    drop = (args.supply - points[:, 2]) if kind == "power" else points[:, 2]
    drop_mv = drop * 1000
    worst = int(numpy.argmax(drop_mv))
    worst_x, worst_y = points[worst, 0], points[worst, 1]
    worst_mv = drop_mv[worst]
    worst_pct = 100 * drop[worst] / args.supply
    outside = (points[:, 0] < die_x0) | (points[:, 0] > die_x1) | (points[:, 1] < die_y0) | (points[:, 1] > die_y1)
    if outside.any():
        fail(f"{net}: {int(outside.sum())} nodes lie outside the die")
    print(f"ir_map: {net} {len(points)} nodes, worst {worst_mv:.1f} mV ({worst_pct:.2f}%) at "
          f"({worst_x:.3f}, {worst_y:.3f}) {names[worst]}, mean {drop_mv.mean():.1f} mV", flush=True)

    # Keep the worst node of each map cell
    column = numpy.minimum(((points[:, 0] - die_x0) / args.bin).astype(int), columns - 1)
    row = numpy.minimum(((die_y1 - points[:, 1]) / args.bin).astype(int), rows - 1)
    grid = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(grid, row * columns + column, drop_mv)
    grid = grid.reshape(rows, columns)
    top = max(worst_mv, args.limit_pct / 100 * args.supply * 1000 if args.limit_pct is not None else 0)
    step = tick_step(top)
    top = math.ceil(top / step - 1e-9) * step
    colours = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    colours[:, :] = rgb(EMPTY)
    filled = numpy.isfinite(grid)
    levels = numpy.linspace(0, 1, 256)
    table = numpy.array([shade(level) for level in levels], dtype=numpy.uint8)
    colours[filled] = table[numpy.clip((grid[filled] / top * 255).round().astype(int), 0, 255)]
    size = (round((die_x1 - die_x0) * args.scale), round((die_y1 - die_y0) * args.scale))
    picture = Image.fromarray(colours).resize(size, Image.NEAREST)

    # Draw the SRAM outlines over the map
    legend_width = 280
    sheet = Image.new("RGB", (picture.width + legend_width, picture.height), "white")
    sheet.paste(picture, (0, 0))
    draw = ImageDraw.Draw(sheet)
    draw.rectangle([0, 0, picture.width - 1, picture.height - 1], outline="#000000")

    def spot(x, y):
        return ((x - die_x0) * args.scale, (die_y1 - y) * args.scale)

    for block in blocks:
        left, top_edge = spot(block.box[0], block.box[3])
        right, bottom = spot(block.box[2], block.box[1])
        draw.rectangle([left, top_edge, right, bottom], outline="#000000", width=1)
        text = short_name(block.name)
        left_text, top_text, right_text, bottom_text = draw.textbbox((0, 0), text, font=font(11))
        if right_text - left_text + 6 < right - left:
            draw.text(((left + right - right_text) / 2, top_edge + 6), text, fill="#303030", font=font(11))

    # Mark the worst node
    x, y = spot(worst_x, worst_y)
    draw.ellipse([x - 7, y - 7, x + 7, y + 7], outline="#ffffff", width=3)
    draw.ellipse([x - 7, y - 7, x + 7, y + 7], outline="#000000", width=1)
    draw.line([x - 12, y, x - 8, y], fill="#000000")
    draw.line([x + 8, y, x + 12, y], fill="#000000")
    draw.line([x, y + 8, x, y + 14], fill="#000000")
    tag = f"{worst_mv:.1f} mV at ({worst_x:.2f}, {worst_y:.2f})"
    left_text, top_text, right_text, bottom_text = draw.textbbox((0, 0), tag, font=font(11))
    tag_x = min(max(x - right_text / 2, 4), picture.width - right_text - 8)
    tag_y = y + 18 if y < picture.height / 2 else y - 32
    draw.rectangle([tag_x - 3, tag_y - 2, tag_x + right_text + 3, tag_y + bottom_text + 3], fill="#ffffff",
                   outline="#000000")
    draw.text((tag_x, tag_y), tag, fill="#000000", font=font(11))

    # Write the legend with the colour scale in mV and percent
    x = picture.width + 16
    y = 12
    word = "drop" if kind == "power" else "rise"
    heading = f"{net} static IR {word}"
    draw.text((x, y), heading, fill="#000000", font=font(16))
    y += 24
    if args.title:
        draw.text((x, y), args.title, fill="#000000", font=font(12))
        y += 20
    draw.text((x, y), f"against {args.supply:g} V nominal", fill="#000000", font=font(12))
    y += 26
    summary = f"worst {worst_mv:.1f} mV ({worst_pct:.2f}%)\nat ({worst_x:.2f}, {worst_y:.2f}) um\n{names[worst]}\n" \
              f"mean {drop_mv.mean():.1f} mV over {len(points)} nodes"
    draw.multiline_text((x, y), summary, fill="#000000", font=font(12), spacing=4)
    y += 84
    bar_top = y + 10
    bar_height = min(560, picture.height - bar_top - 160)
    bar_left = x + 60
    for offset in range(bar_height):
        draw.line([bar_left, bar_top + offset, bar_left + 24, bar_top + offset],
                  fill=shade(1 - offset / (bar_height - 1)))
    draw.rectangle([bar_left, bar_top, bar_left + 24, bar_top + bar_height], outline="#000000")
    for tick in numpy.arange(0, top + step / 2, step):
        level = bar_top + bar_height * (1 - tick / top)
        draw.line([bar_left - 4, level, bar_left, level], fill="#000000")
        draw.line([bar_left + 24, level, bar_left + 28, level], fill="#000000")
        draw.text((x, level - 7), f"{tick:.4g} mV", fill="#000000", font=font(11))
        draw.text((bar_left + 32, level - 7), f"{100 * tick / 1000 / args.supply:.1f}%", fill="#000000", font=font(11))
    level = bar_top + bar_height * (1 - worst_mv / top)
    draw.polygon([(bar_left + 26, level), (bar_left + 34, level - 5), (bar_left + 34, level + 5)], fill="#000000")
    if args.limit_pct is not None:
        limit_mv = args.limit_pct / 100 * args.supply * 1000
        level = bar_top + bar_height * (1 - limit_mv / top)
        draw.line([bar_left - 6, level, bar_left + 30, level], fill="#ffffff", width=3)
        draw.line([bar_left - 6, level, bar_left + 30, level], fill="#000000", width=1)
        draw.text((bar_left + 78, level - 7), f"limit {args.limit_pct:g}%", fill="#000000", font=font(11))
    y = bar_top + bar_height + 20
    draw.rectangle([x, y, x + 24, y + 14], fill=EMPTY, outline="#b0b0b0")
    draw.text((x + 32, y), "no node (SRAMs, halos)", fill="#000000", font=font(12))
    y += 24
    draw.multiline_text((x, y), f"Each {args.bin:g} um cell shows its worst\nnode. The circle marks the worst\n"
                        "node of the die.", fill="#404040", font=font(11), spacing=3)

    out = args.out.format(net=net)
    sheet.save(out, optimize=True)
    print(f"ir_map: wrote {out} ({sheet.width} x {sheet.height})", flush=True)

print(f"ir_map: {len(nets)} maps written")

#!/usr/bin/env python3
# Congestion map of a global route

import argparse
import re
import sys

from PIL import Image, ImageDraw, ImageFont

from layout_files import ParseError, read_def
from layout_shapes import placed_blocks, read_block_pins

parser = argparse.ArgumentParser(description="Draw the gcells that global routing left over their adjusted capacity.")
parser.add_argument("--def", dest="layout_def", required=True, help="layout that was routed")
parser.add_argument("--lef", nargs="+", required=True, help="SRAM abstracts")
parser.add_argument("--report", required=True, help="congestion report of the global route")
parser.add_argument("--corridor", nargs=2, type=float, metavar=("Y0", "Y1"), help="record corridor, drawn dashed")
parser.add_argument("--out", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
args = parser.parse_args()


def say(text):
    print(f"congestion_map: {text}", flush=True)


# Read the layout and the report
try:
    say(f"reading {args.layout_def}")
    design = read_def(args.layout_def)
    blocks = placed_blocks(design, read_block_pins(args.lef))
except (OSError, ParseError) as error:
    sys.exit(f"FAIL congestion_map: {error}")
if design.die is None:
    sys.exit(f"FAIL congestion_map: no DIEAREA in {args.layout_def}")
x0, y0, x1, y1 = [value / design.units for value in design.die]

cells = []
kind = comment = None
with open(args.report) as report:
    for line in report:
        text = line.strip()
        if text.startswith("violation type:"):
            kind = text.split(":", 1)[1].strip()
        elif text.startswith("comment:"):
            comment = re.search(r"capacity:(\d+) usage:(\d+) congestion:(-?\d+)", text)
        elif text.startswith("bbox"):
            box = [float(value) for value in re.findall(r"-?\d+\.\d+", text)[:4]]
            if comment is None or len(box) != 4:
                sys.exit(f"FAIL congestion_map: entry not understood near: {text}")
            capacity, usage, over = (int(value) for value in comment.groups())
            cells.append((kind, box, capacity, usage, over))
            comment = None
say(f"{len(cells)} congested gcells in {args.report}")

# Draw the die, the SRAMs and the gcells, the worst in the darkest red
margin = 20
width = round((x1 - x0) * args.scale) + 2 * margin
height = round((y1 - y0) * args.scale) + 2 * margin + 40
image = Image.new("RGB", (width, height), "white")
draw = ImageDraw.Draw(image)


def pixel(x, y):
    return (margin + (x - x0) * args.scale, margin + 40 + (y1 - y) * args.scale)


def rectangle(box, **style):
    left, top = pixel(box[0], box[3])
    right, bottom = pixel(box[2], box[1])
    draw.rectangle((left, top, right, bottom), **style)


rectangle((x0, y0, x1, y1), fill="#f4f4f4", outline="black")
for block in blocks:
    rectangle(block.box, fill="#dfe6ee", outline="#2f3f4f")
if args.corridor:
    for y in args.corridor:
        left, top = pixel(x0, y)
        right, _ = pixel(x1, y)
        for start in range(int(left), int(right), 8):
            draw.line((start, top, min(start + 4, right), top), fill="black")
worst = max((usage / capacity if capacity else 2.0) for _, _, capacity, usage, _ in cells) if cells else 1.0
for kind, box, capacity, usage, over in sorted(cells, key=lambda cell: cell[3] / max(cell[2], 1)):
    share = (usage / capacity if capacity else 2.0) - 1.0
    level = min(1.0, max(0.25, share / max(worst - 1.0, 0.01)))
    colour = (255, round(200 * (1 - level)), round(200 * (1 - level)))
    grown = (box[0] - 0.6, box[1] - 0.6, box[2] + 0.6, box[3] + 0.6)
    rectangle(grown, fill=colour)
typeface = ImageFont.load_default(size=14)
draw.text((margin, 8), f"{args.title}: {len(cells)} gcells over the adjusted capacity, worst {100 * worst:.0f}%",
          fill="black", font=typeface)
image.save(args.out)
say(f"wrote {args.out}")

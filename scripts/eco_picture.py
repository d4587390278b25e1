#!/usr/bin/env python3
"""Picture of an ECO layout: the cells that it added and removed."""
import argparse
import re
import sys

from PIL import Image, ImageDraw

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF of the start layout")
parser.add_argument("--def", dest="layout_def", required=True, help="DEF of the ECO layout")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the SRAM sizes")
parser.add_argument("--out", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
args = parser.parse_args()


def read_components(path):
    cells = {}
    units = 1000
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not cells:
        sys.exit("eco_picture: FAIL no components in %s" % path)
    return cells, die


def physical(master):
    return master.startswith(("FILLER", "DECAP", "TAPCELL"))


sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

base, die = read_components(args.base)
layout, _ = read_components(args.layout_def)
added = {name: cell for name, cell in layout.items() if name not in base and not physical(cell[0])}
removed = {name: cell for name, cell in base.items() if name not in layout and not physical(cell[0])}
print("eco_picture: %d cells added, %d removed" % (len(added), len(removed)))

scale = args.scale
image = Image.new("RGB", (int(die[0] * scale) + 2, int(die[1] * scale) + 30), "white")
draw = ImageDraw.Draw(image)


def box(x, y, width, height, fill, outline=None):
    draw.rectangle([x * scale, (die[1] - y - height) * scale + 28, (x + width) * scale, (die[1] - y) * scale + 28],
                   fill=fill, outline=outline)


# Draw the die, the SRAMs, the start cells faintly, then removed and added cells
box(0, 0, die[0], die[1], "#f4f4f4", "#000000")
for name, (master, x, y) in layout.items():
    if master in sizes:
        box(x, y, *sizes[master], "#dfe6ee", "#2f3f4f")
    elif not physical(master):
        box(x, y, 0.4, 0.27, "#d0d0d0")
for name, (master, x, y) in removed.items():
    box(x - 0.6, y - 0.6, 1.6, 1.6, "#1f5fbf")
for name, (master, x, y) in added.items():
    colour = "#8b0000" if master.startswith("SDF") else "#e03020"
    box(x - 0.6, y - 0.6, 1.6, 1.6, colour)
draw.text((4, 4), "%s: %d cells added (red, flops dark red), %d removed (blue)" % (args.title, len(added), len(removed)),
          fill="#000000")
image.save(args.out)
print("eco_picture: wrote %s" % args.out)

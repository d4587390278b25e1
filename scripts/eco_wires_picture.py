#!/usr/bin/env python3
"""Picture of a metal-only ECO: used spares and rerouted nets."""
import argparse
import collections
import re
import sys

from PIL import Image, ImageDraw, ImageFont

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF of the start layout")
parser.add_argument("--def", dest="layout_def", required=True, help="DEF of the ECO layout")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the SRAM and cell sizes")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--report", required=True, help="text file for the wire length table")
parser.add_argument("--title", default="")
parser.add_argument("--scale", type=float, default=2.4, help="pixels per um")
args = parser.parse_args()

LAYER_COLOURS = {
    "M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e", "M5": "#d62728",
    "M6": "#9467bd", "M7": "#8c564b", "M8": "#17becf", "M9": "#e377c2", "Pad": "#bcbd22",
}
SEGMENT_KEYWORDS = {"MASK": 1, "STYLE": 1, "TAPERRULE": 1, "TAPER": 0}


def fail(message):
    print("eco_wires_picture: FAIL %s" % message)
    sys.exit(1)


def read_def(path):
    print("eco_wires_picture: reading %s" % path, flush=True)
    units = 1000
    die = None
    cells = {}
    ports = {}
    nets = {}
    section = None
    name = None
    connections = []
    segments = []
    port = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[2] / units, numbers[3] / units)
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                continue
            if head == "END" and words[1] == section:
                if section == "NETS" and name is not None:
                    nets[name] = (tuple(connections), "\n".join(sorted(segments)))
                section = None
                continue

            # Collect placed components
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                 line)
                if match:
                    cells[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
                continue

            # Collect port positions
            if section == "PINS":
                if head == "-":
                    port = words[1]
                match = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and port is not None:
                    ports[port] = (int(match.group(1)) / units, int(match.group(2)) / units)
                continue

            # Collect net pins and routed segments
            if head == "-":
                if name is not None:
                    nets[name] = (tuple(connections), "\n".join(sorted(segments)))
                name = words[1].replace("\\", "")
                connections = []
                segments = []
            if head == "NEW":
                segments.append(" ".join(words[1:]).rstrip(" ;"))
            elif head == "+" and words[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                segments.append(" ".join(words[2:]).rstrip(" ;"))
            else:
                connections.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
    if die is None or not cells or not nets:
        fail("no die, components or nets in %s" % path)
    print("eco_wires_picture: %d components, %d ports, %d nets" % (len(cells), len(ports), len(nets)), flush=True)
    return units, die, cells, ports, nets


def segment_shapes(segment, units):
    """Layer, wire pieces (x1, y1, x2, y2 in um) and via count of one segment."""
    tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    points = []
    pieces = []
    vias = 0
    index = 1
    rect = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if rect:
                rect = False
                continue
            if len(values) not in (2, 3):
                fail("unparsed point in segment '%s'" % segment)
            x = points[-1][0] if values[0] == "*" else int(values[0]) / units
            y = points[-1][1] if values[1] == "*" else int(values[1]) / units
            if points:
                pieces.append((points[-1][0], points[-1][1], x, y))
            points.append((x, y))
        elif token == "RECT":
            rect = True
            index += 1
        elif token == "VIRTUAL":
            points = points[-1:]
            index += 1
        elif token in SEGMENT_KEYWORDS:
            index += 1 + SEGMENT_KEYWORDS[token]
        elif re.match(r"^[A-Za-z_][\w\[\]./]*$", token):
            vias += 1
            index += 1
        else:
            fail("unparsed token '%s' in segment '%s'" % (token, segment))
    return layer, pieces, vias


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


sizes = read_sizes(args.lef)
units, die, base_cells, base_ports, base_nets = read_def(args.base)
_, layout_die, cells, ports, nets = read_def(args.layout_def)
if layout_die != die:
    fail("die of the ECO layout %s differs from the start layout %s" % (layout_die, die))

# Check that no cell moved
moved = sorted(name for name in set(cells) | set(base_cells)
               if base_cells.get(name, (None,))[:3] != cells.get(name, (None,))[:3])
print("eco_wires_picture: %d cells added, removed or moved between the layouts" % len(moved))
for name in moved[:10]:
    print("eco_wires_picture: cell %s" % name)

# Find the nets whose routing differs
changed = sorted(name for name in set(nets) | set(base_nets)
                 if base_nets.get(name, ((), ""))[1] != nets.get(name, ((), ""))[1])
if not changed:
    fail("no net differs in its routing between the two layouts")
print("eco_wires_picture: %d nets rerouted: %s" % (len(changed), " ".join(changed)))

# Measure the wire added and taken away by net and layer
added_pieces = []
removed_pieces = []
lengths = collections.defaultdict(lambda: [0.0, 0.0])
via_counts = collections.defaultdict(lambda: [0, 0])
for name in changed:
    old = collections.Counter(filter(None, base_nets.get(name, ((), ""))[1].split("\n")))
    new = collections.Counter(filter(None, nets.get(name, ((), ""))[1].split("\n")))
    for column, difference, store in ((0, new - old, added_pieces), (1, old - new, removed_pieces)):
        for segment, count in difference.items():
            layer, pieces, vias = segment_shapes(segment, units)
            length = sum(abs(x2 - x1) + abs(y2 - y1) for x1, y1, x2, y2 in pieces)
            if pieces:
                lengths[(name, layer)][column] += length * count
            via_counts[name][column] += vias * count
            store.extend((layer, piece) for piece in pieces)

# Find the rewired pins and the used spares
rewired = set()
ends = set()
end_ports = set()
for name in changed:
    old = set(base_nets.get(name, ((), ""))[0])
    new = set(nets.get(name, ((), ""))[0])
    rewired |= {cell for cell, pin in old ^ new if cell != "PIN"}
    ends |= {cell.replace("\\", "") for cell, pin in old | new if cell != "PIN"}
    end_ports |= {pin for cell, pin in old | new if cell == "PIN"}
rewired = {cell.replace("\\", "") for cell in rewired}
used_spares = sorted(cell for cell in rewired if cell.startswith("spare_"))
print("eco_wires_picture: rewired cells: %s" % " ".join(sorted(rewired)))
print("eco_wires_picture: used spares: %s" % " ".join(used_spares))
groups = collections.defaultdict(list)
for name in cells:
    match = re.match(r"spare_(\d+)_(\d+)_", name)
    if match:
        groups[match.group(0)].append(name)
used_groups = {re.match(r"spare_\d+_\d+_", name).group(0) for name in used_spares}
free_groups = sorted(set(groups) - used_groups)
print("eco_wires_picture: %d spare groups, %d free" % (len(groups), len(free_groups)))

# Write the wire length table
layers = sorted({layer for _, layer in lengths}, key=lambda layer: (len(layer), layer))
lines = ["Wire length added and removed by the ECO, in um, by net and layer",
         "Generated by scripts/eco_wires_picture.py from the NETS routing of two layouts.",
         "A segment that was only split or merged counts as taken away and added.",
         "start layout %s" % args.base, "ECO layout   %s" % args.layout_def, "",
         "%-22s %-6s %10s %10s" % ("net", "layer", "added", "removed")]
totals = collections.defaultdict(lambda: [0.0, 0.0])
for name in changed:
    net_added = net_removed = 0.0
    for layer in layers:
        if (name, layer) in lengths:
            added, removed = lengths[(name, layer)]
            lines.append("%-22s %-6s %10.3f %10.3f" % (name, layer, added, removed))
            net_added += added
            net_removed += removed
            totals[layer][0] += added
            totals[layer][1] += removed
    lines.append("%-22s %-6s %10.3f %10.3f   vias +%d -%d" % (name, "all", net_added, net_removed, *via_counts[name]))
lines.append("")
for layer in layers:
    lines.append("%-22s %-6s %10.3f %10.3f" % ("all nets", layer, *totals[layer]))
lines.append("%-22s %-6s %10.3f %10.3f   vias +%d -%d" % (
    "all nets", "all", sum(value[0] for value in totals.values()), sum(value[1] for value in totals.values()),
    sum(value[0] for value in via_counts.values()), sum(value[1] for value in via_counts.values())))
report = "\n".join(lines) + "\n"
print(report, end="")
with open(args.report, "w") as handle:
    handle.write(report)
print("eco_wires_picture: wrote %s" % args.report)

# Lay out the picture: title on top, map on the left, legend on the right
scale = args.scale
top = 30
legend_width = 190
width = int(die[0] * scale) + legend_width
height = int(die[1] * scale) + top + 4
image = Image.new("RGB", (width, height), "white")
draw = ImageDraw.Draw(image)


def font(size, bold=False):
    name = "DejaVuSans-Bold.ttf" if bold else "DejaVuSans.ttf"
    try:
        return ImageFont.truetype(name, size)
    except OSError:
        return ImageFont.load_default(size)


small = font(10)
label_font = font(11, bold=True)
title_font = font(13, bold=True)


def px(x, y):
    return x * scale + 2, (die[1] - y) * scale + top


def centre(name):
    master, x, y, orient = cells[name]
    cell_width, cell_height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    return x + cell_width / 2, y + cell_height / 2


def mark(x, y, radius, fill, outline=None, width=1):
    cx, cy = px(x, y)
    draw.rectangle([cx - radius, cy - radius, cx + radius, cy + radius], fill=fill, outline=outline, width=width)


def dashed(x1, y1, x2, y2, colour, dash=4, gap=3):
    (ax, ay), (bx, by) = px(x1, y1), px(x2, y2)
    length = max(abs(bx - ax), abs(by - ay))
    if length < dash + gap:
        draw.line([ax, ay, bx, by], fill=colour, width=1)
        return
    steps = int(length // (dash + gap)) + 1
    for step in range(steps):
        start = step * (dash + gap) / length
        end = min(1.0, (step * (dash + gap) + dash) / length)
        draw.line([ax + (bx - ax) * start, ay + (by - ay) * start, ax + (bx - ax) * end, ay + (by - ay) * end],
                  fill=colour, width=1)


def faint(colour):
    red, green, blue = (int(colour[index:index + 2], 16) for index in (1, 3, 5))
    return "#%02x%02x%02x" % tuple(int(value + (255 - value) * 0.45) for value in (red, green, blue))


# Draw the die and the SRAMs
draw.rectangle([*px(0, die[1]), *px(die[0], 0)], fill="#fafafa", outline="#000000")
for name, (master, x, y, orient) in cells.items():
    if master.startswith("fakeram"):
        if master not in sizes:
            fail("no LEF size for the SRAM %s" % master)
        sram_width, sram_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            sram_width, sram_height = sram_height, sram_width
        draw.rectangle([*px(x, y + sram_height), *px(x + sram_width, y)], fill="#e4e9ef", outline="#8a9aab")

# Draw the free spare groups
for group in free_groups:
    points = [centre(name) for name in groups[group]]
    mark(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points), 1.5, "#a8a8a8")

# Draw the wires taken away, then the new ones over them
order = {layer: index for index, layer in enumerate(LAYER_COLOURS)}
for layer, (x1, y1, x2, y2) in sorted(removed_pieces, key=lambda item: order.get(item[0], 99)):
    dashed(x1, y1, x2, y2, faint(LAYER_COLOURS.get(layer, "#000000")))
for layer, (x1, y1, x2, y2) in sorted(added_pieces, key=lambda item: order.get(item[0], 99)):
    draw.line([*px(x1, y1), *px(x2, y2)], fill=LAYER_COLOURS.get(layer, "#000000"), width=2)

# Draw the other cells and ports at the nets' ends
spare_cells = {name for members in groups.values() for name in members}
others = sorted(name for name in ends if name in cells and name not in spare_cells)
for name in others:
    x, y = centre(name)
    mark(x, y, 2, "#ffffff", "#303030")
for port in sorted(end_ports):
    if port in ports:
        mark(*ports[port], 2, "#303030")
def master_kind(name):
    return re.sub(r"x\d.*$", "", cells[name][0])


def label(x, y, text, text_font, colour, below=False):
    cx, cy = px(x, y)
    text_width = draw.textlength(text, font=text_font)
    text_x = cx + 6 if cx + 6 + text_width < die[0] * scale else cx - 6 - text_width
    text_y = cy + 5 if below else cy - 19
    draw.text((text_x, text_y), text, fill=colour, font=text_font, stroke_width=2, stroke_fill="#ffffff")


for name in sorted(rewired - set(used_spares)):
    if name in cells:
        label(*centre(name), "%s (%s)" % (name, master_kind(name)), small, "#303030", below=True)

# Draw the used spares with their names
for name in used_spares:
    x, y = centre(name)
    mark(x, y, 4, "#000000")
    label(x, y, "%s (%s)" % (name, master_kind(name)), label_font, "#000000")

# Draw the title and the legend
draw.text((4, 6), args.title, fill="#000000", font=title_font)
legend_x = int(die[0] * scale) + 12
legend_y = top + 4
draw.text((legend_x, legend_y), "Layers", fill="#000000", font=label_font)
legend_y += 18
shown = sorted({layer for layer, _ in added_pieces + removed_pieces}, key=lambda layer: order.get(layer, 99))
for layer in shown:
    colour = LAYER_COLOURS.get(layer, "#000000")
    draw.line([legend_x, legend_y + 6, legend_x + 24, legend_y + 6], fill=colour, width=2)
    draw.text((legend_x + 30, legend_y), layer, fill="#000000", font=small)
    legend_y += 15
legend_y += 8
draw.line([legend_x, legend_y + 6, legend_x + 24, legend_y + 6], fill="#404040", width=2)
draw.text((legend_x + 30, legend_y), "new wire", fill="#000000", font=small)
legend_y += 15
for step in range(0, 24, 7):
    draw.line([legend_x + step, legend_y + 6, legend_x + min(step + 4, 24), legend_y + 6], fill=faint("#404040"))
draw.text((legend_x + 30, legend_y), "wire taken away", fill="#000000", font=small)
legend_y += 23
symbols = [(4, "#000000", None, "used spare cell"), (2, "#ffffff", "#303030", "other end cell"),
           (2, "#303030", None, "port"), (1.5, "#a8a8a8", None, "free spare group")]
if not end_ports & set(ports):
    del symbols[2]
for radius, fill, outline, text in symbols:
    draw.rectangle([legend_x + 12 - radius, legend_y + 6 - radius, legend_x + 12 + radius, legend_y + 6 + radius],
                   fill=fill, outline=outline)
    draw.text((legend_x + 30, legend_y), text, fill="#000000", font=small)
    legend_y += 15
draw.rectangle([legend_x + 4, legend_y + 1, legend_x + 20, legend_y + 11], fill="#e4e9ef", outline="#8a9aab")
draw.text((legend_x + 30, legend_y), "SRAM", fill="#000000", font=small)
legend_y += 23
for line in ("%d nets rerouted" % len(changed), "%d spares used" % len(used_spares),
             "%d of %d spare groups free" % (len(free_groups), len(groups)),
             "%.1f um wire added" % sum(value[0] for value in totals.values()),
             "%.1f um taken away" % sum(value[1] for value in totals.values()),
             "%d cells moved" % len(moved)):
    draw.text((legend_x, legend_y), line, fill="#000000", font=small)
    legend_y += 14

image = image.quantize(colors=64)
image.save(args.out, optimize=True)
print("eco_wires_picture: wrote %s (%d x %d)" % (args.out, width, height))

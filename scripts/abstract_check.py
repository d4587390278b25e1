#!/usr/bin/env python3
# Reserved tracks in the block's abstract

import argparse
import bisect
import re
import sys
from collections import defaultdict

from layout_files import ParseError, open_text

parser = argparse.ArgumentParser(description="Check that the abstract leaves the reserved tracks open.")
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--def", dest="layout_def", required=True, help="routed layout that the abstract was written from")
parser.add_argument("--tech-lef", required=True, help="technology LEF, for layer widths, spacings and vias")
parser.add_argument("--layers", nargs="+", default=["M6", "M7"], help="layers with reserved tracks")
parser.add_argument("--every", type=int, default=4, help="one track in so many is reserved")
parser.add_argument("--phase", type=int, default=3, help="index of the first reserved track")
parser.add_argument("--shown", type=int, default=10, help="offenders listed for each layer")
args = parser.parse_args()

failures = []


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def note(text):
    print(f"abstract_check: {text}", flush=True)


def statements(text):
    return [statement.split() for statement in text.split(";")]


# Technology: direction, width and spacing of each routing layer, fixed vias
def read_tech(path):
    layers = {}
    vias = {}
    layer = None
    via = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = {"name": words[1]}
                layers[words[1]] = layer
            elif words[0] == "VIA" and len(words) >= 2:
                via = []
                vias[words[1]] = via
                via_layer = None
            elif words[0] == "END" and len(words) == 2:
                if layer is not None and words[1] == layer["name"]:
                    layer = None
                elif via is not None:
                    via = None
            elif via is not None:
                if words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] == "RECT":
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    via.append((via_layer, x0, y0, x1, y1))
            elif layer is not None and words[-1] == ";" and len(words) == 3:
                if words[0] in ("DIRECTION", "WIDTH", "TYPE") or (words[0] == "SPACING" and "spacing" not in layer):
                    layer[words[0].lower()] = words[1]
    return layers, vias


# Layout: tracks, vias, supply shapes and pins
def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if match is None:
        raise ParseError(f"{path}: no {name} section")
    return match.group(1)


def generated_via(words, path):
    rule = {}
    index = 0
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"{path}: unread via word {words[index]}")
        key = words[index + 1]
        if key == "RECT":
            layer = words[index + 2]
            x0, y0, x1, y1 = int(words[index + 4]), int(words[index + 5]), int(words[index + 8]), int(words[index + 9])
            rule.setdefault("rects", []).append((layer, x0, y0, x1, y1))
            index += 11
        elif key in ("VIARULE",):
            index += 3
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
            rule[key] = (int(words[index + 2]), int(words[index + 3]))
            index += 4
        elif key == "LAYERS":
            rule[key] = words[index + 2:index + 5]
            index += 5
        elif key == "ENCLOSURE":
            rule[key] = tuple(int(value) for value in words[index + 2:index + 6])
            index += 6
        else:
            raise ParseError(f"{path}: via option {key} is not read")
    if "rects" in rule:
        return rule["rects"]
    cut_x, cut_y = rule["CUTSIZE"]
    space_x, space_y = rule["CUTSPACING"]
    rows, columns = rule.get("ROWCOL", (1, 1))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
    bottom, cut, top = rule["LAYERS"]
    return [(bottom, -width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y),
            (top, -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y)]


def read_layout(path, tech_vias, wanted):
    text = open_text(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if units is None or die is None:
        raise ParseError(f"{path}: no UNITS or no rectangular DIEAREA")
    units = int(units.group(1))
    layout = {"units": units, "die": tuple(int(value) for value in die.groups())}

    # Gather the track grids
    tracks = defaultdict(set)
    for axis, start, count, step, layer in re.findall(
            r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;", text, re.M):
        tracks[(layer, axis)].update(int(start) + index * int(step) for index in range(int(count)))
    layout["tracks"] = {key: sorted(values) for key, values in tracks.items()}

    # Collect via shapes, the layout's own before the technology's
    vias = {name: [(layer, round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units))
                   for layer, x0, y0, x1, y1 in rects] for name, rects in tech_vias.items()}
    if re.search(r"^VIAS\s", text, re.M):
        for words in statements(section(text, "VIAS", path)):
            if words:
                if words[0] != "-":
                    raise ParseError(f"{path}: unread via statement {' '.join(words[:4])}")
                vias[words[1]] = generated_via(words[2:], path)

    # Collect the metal of the supply nets on the wanted layers
    supply = defaultdict(list)
    for words in statements(section(text, "SPECIALNETS", path)):
        if not words:
            continue
        body = " ".join(words)
        use = re.search(r"\+ USE (\S+)", body)
        if use is None or use.group(1) not in ("POWER", "GROUND"):
            continue
        for element in re.split(r"\+ (?:ROUTED|FIXED|COVER) | NEW ", body)[1:]:
            for layer, box in special_wire(element.split(), vias, path):
                if layer in wanted:
                    supply[layer].append(box)
    layout["supply"] = supply

    # Note each signal pin's layers
    pins = {}
    for words in statements(section(text, "PINS", path)):
        if not words:
            continue
        body = " ".join(words)
        name = words[1].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", body)
        pins[name] = (use.group(1) if use else "SIGNAL", set(re.findall(r"\+ LAYER (\S+)", body)))
    layout["pins"] = pins
    return layout


def special_wire(words, vias, path):
    layer = words[0]
    width = int(words[1])
    index = 2
    while index < len(words) and words[index] == "+":
        if words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
            raise ParseError(f"{path}: special wire option {words[index + 1]} is not read")
        index += 3
    points = []
    shapes = []
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = end + 1
        elif words[index] in vias and index == len(words) - 1:
            x, y = points[-1]
            for via_layer, x0, y0, x1, y1 in vias[words[index]]:
                shapes.append((via_layer, (x + x0, y + y0, x + x1, y + y1)))
            index += 1
        else:
            raise ParseError(f"{path}: unread special wire word {words[index]}")
    half = width // 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 == x1:
            shapes.append((layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
        elif y0 == y1:
            shapes.append((layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
        else:
            raise ParseError(f"{path}: diagonal special wire on {layer}")
    return shapes


# Abstract: size, pins and obstructions
def read_abstract(path, units):
    abstract = {"size": None, "pins": {}, "obs": defaultdict(list)}
    text = open_text(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if macro is None:
        raise ParseError(f"{path}: no MACRO")
    tokens = macro.group(2).split()
    pin = None
    layer = None
    in_obs = False
    index = 0
    while index < len(tokens):
        key = tokens[index]
        if key == "PIN":
            pin = tokens[index + 1]
            abstract["pins"][pin] = {"use": "SIGNAL", "rects": []}
            index += 2
            continue
        if key in ("PORT", "OBS"):
            in_obs = in_obs or key == "OBS"
            index += 1
            continue
        if key == "END":
            if pin is not None and index + 1 < len(tokens) and tokens[index + 1] == pin:
                pin = None
                index += 2
            else:
                in_obs = in_obs and pin is not None
                index += 1
            continue
        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        if key == "SIZE":
            abstract["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif key == "USE" and pin is not None:
            abstract["pins"][pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = words[3:7] if words[1] == "MASK" else words[1:5]
            x0, y0, x1, y1 = (round(float(value) * units) for value in values)
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if in_obs:
                abstract["obs"][layer].append(box)
            elif pin is not None:
                abstract["pins"][pin]["rects"].append((layer, box))
            else:
                raise ParseError(f"{path}: RECT outside a pin and the obstructions")
        elif key not in ("DIRECTION", "SHAPE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY") \
                and not key.startswith("ANTENNA"):
            raise ParseError(f"{path}: unread statement {' '.join(words[:4])}")
    return abstract


# Return the parts of a box, within a band across a track, that no supply shape covers
def uncovered(box, low, high, horizontal, cover):
    x0, y0, x1, y1 = box
    across0, across1, along0, along1 = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
    across0 = max(across0, low)
    across1 = min(across1, high)
    if across0 >= across1 or along0 >= along1:
        return []
    shapes = []
    for cx0, cy0, cx1, cy1 in cover:
        c_across0, c_across1, c_along0, c_along1 = (cy0, cy1, cx0, cx1) if horizontal else (cx0, cx1, cy0, cy1)
        if c_along1 > along0 and c_along0 < along1 and c_across1 > across0 and c_across0 < across1:
            shapes.append((c_across0, c_across1, c_along0, c_along1))
    cuts = sorted({across0, across1} | {edge for shape in shapes for edge in shape[:2] if across0 < edge < across1})
    pieces = []
    for slab0, slab1 in zip(cuts, cuts[1:]):
        spans = sorted((max(shape[2], along0), min(shape[3], along1)) for shape in shapes
                       if shape[0] <= slab0 and shape[1] >= slab1)
        position = along0
        for span0, span1 in spans:
            if span0 > position:
                pieces.append((position, span0))
            position = max(position, span1)
        if position < along1:
            pieces.append((position, along1))
    return pieces


def check_layer(name, layout, abstract, layer_rules):
    units = layout["units"]
    rules = layer_rules.get(name)
    if rules is None or not {"direction", "width", "spacing"} <= rules.keys():
        failures.append(f"{name}: no direction, width or spacing in the technology LEF")
        return
    horizontal = rules["direction"] == "HORIZONTAL"
    grid = layout["tracks"].get((name, "Y" if horizontal else "X"), [])
    centres = grid[args.phase::args.every]
    if not centres:
        failures.append(f"{name}: the layout has no reserved tracks")
        return
    pitch = centres[1] - centres[0] if len(centres) > 1 else 0
    half = round(float(rules["width"]) * units) // 2 + round(float(rules["spacing"]) * units)
    figure(f"abstract_reserved_tracks_{name}", len(centres))
    note(f"{name}: {len(centres)} reserved tracks from {centres[0] / units:.3f} um every {pitch / units:.3f} um, "
         f"each kept clear {half / units:.3f} um either side of its centre")

    # Sort shapes by the reserved tracks whose band they reach
    def tracks_of(box):
        low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
        first = bisect.bisect_right(centres, low - half)
        last = bisect.bisect_left(centres, high + half)
        return range(first, last)

    cover = defaultdict(list)
    for box in layout["supply"].get(name, []):
        for index in tracks_of(box):
            cover[index].append(box)

    # List obstructions and signal pins on the bands that no supply shape explains
    blockers = [("obstruction", box) for box in abstract["obs"].get(name, [])]
    for pin, entry in abstract["pins"].items():
        if entry["use"] not in ("POWER", "GROUND"):
            blockers.extend((f"pin {pin}", box) for layer, box in entry["rects"] if layer == name)
    offenders = []
    offending_tracks = set()
    touched = set()
    crossings = defaultdict(list)
    for kind, box in blockers:
        for index in tracks_of(box):
            centre = centres[index]
            touched.add(index)
            pieces = uncovered(box, centre - half, centre + half, horizontal, cover[index])
            for along0, along1 in pieces:
                offenders.append(f"{kind} on the track at {centre / units:.3f} um, "
                                 f"from {along0 / units:.3f} to {along1 / units:.3f} um")
                offending_tracks.add(index)
            if not pieces:
                crossings[index].append((box[0], box[2]) if horizontal else (box[1], box[3]))

    # Count the places where supply shapes cut a track, touching shapes as one
    places = 0
    for spans in crossings.values():
        end = None
        for span0, span1 in sorted(spans):
            if end is None or span0 > end:
                places += 1
            end = span1 if end is None else max(end, span1)
    open_tracks = len(centres) - len(touched)
    figure(f"abstract_open_tracks_{name}", open_tracks)
    figure(f"abstract_crossed_tracks_{name}", len(set(crossings) - offending_tracks))
    figure(f"abstract_supply_crossings_{name}", places)
    figure(f"abstract_offending_tracks_{name}", len(offending_tracks))
    figure(f"abstract_offenders_{name}", len(offenders))
    note(f"{name}: {open_tracks} reserved tracks free end to end, {len(crossings)} cut by supply shapes of the "
         f"layout at {places} places, {len(offending_tracks)} blocked by other shapes ({len(offenders)} pieces)")
    for offender in offenders[:args.shown]:
        note(f"  {name} {offender}")
    if offenders:
        failures.append(f"{name}: {len(offenders)} pieces of obstructions or signal pins on "
                        f"{len(offending_tracks)} reserved tracks are not supply shapes of the layout")


# Compare the pins and the outline with the layout
def check_pins(layout, abstract):
    units = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    if abstract["size"] != (x1 - x0, y1 - y0):
        failures.append(f"abstract size {abstract['size']} differs from the die {(x1 - x0, y1 - y0)}")
    missing = 0
    for name, (use, layers) in sorted(layout["pins"].items()):
        entry = abstract["pins"].get(name)
        written = {layer for layer, box in entry["rects"]} if entry else set()
        if entry is None or not written:
            failures.append(f"pin {name} is missing from the abstract")
            missing += 1
        elif written != layers:
            failures.append(f"pin {name} is on {sorted(written)} in the abstract, {sorted(layers)} in the layout")
        elif use in ("POWER", "GROUND") and entry["use"] != use:
            failures.append(f"pin {name} is USE {entry['use']} in the abstract, {use} in the layout")
    extra = sorted(set(abstract["pins"]) - set(layout["pins"]))
    for name in extra:
        failures.append(f"pin {name} of the abstract is not in the layout")
    note(f"{len(layout['pins'])} pins of the layout compared, {missing} missing, {len(extra)} extra; "
         f"size {abstract['size'][0] / units:g} x {abstract['size'][1] / units:g} um")


try:
    note(f"reading {args.tech_lef}")
    layer_rules, tech_vias = read_tech(args.tech_lef)
    note(f"reading {args.layout_def}")
    layout = read_layout(args.layout_def, tech_vias, set(args.layers))
    note(f"reading {args.lef}")
    abstract = read_abstract(args.lef, layout["units"])
except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
    note(f"{error}")
    print("FAIL abstract_check: input unreadable")
    sys.exit(1)

for layer in args.layers:
    check_layer(layer, layout, abstract, layer_rules)
check_pins(layout, abstract)

for failure in failures:
    note(failure)
print("FAIL abstract_check" if failures else "PASS abstract_check")
sys.exit(1 if failures else 0)

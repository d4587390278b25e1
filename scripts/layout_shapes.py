# Readers for SRAM outlines, pin edges, regions and supply wiring

import re

from layout_files import ParseError, open_text

OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


class Block:
    def __init__(self, name, master, box, pin_side, pin_layer):
        self.name = name
        self.master = master
        self.box = box
        self.pin_side = pin_side
        self.pin_layer = pin_layer


class Wire:
    def __init__(self, net, layer, box, shape):
        self.net = net
        self.layer = layer
        self.box = box
        self.shape = shape

    def vertical(self):
        return self.box[3] - self.box[1] > self.box[2] - self.box[0]


class Via:
    def __init__(self, net, name, point, cuts):
        self.net = net
        self.name = name
        self.point = point
        self.cuts = cuts


# LEF blocks: size and the edge that holds every signal pin
def read_block_pins(paths):
    blocks = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None, "pins": []}
                elif macro is None:
                    continue
                elif words[:2] == ["END", macro["name"]]:
                    if macro["class"].startswith("BLOCK"):
                        blocks[macro["name"]] = pin_edge(path, macro)
                    macro = None
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1].rstrip(";")
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT":
                    numbers = [float(word) for word in words[1:5]]
                    pin["rects"].append((layer, numbers))
                elif pin is not None and words[:2] == ["END", pin["name"]]:
                    macro["pins"].append(pin)
                    pin = None
    return blocks


def pin_edge(path, macro):
    if macro["size"] is None:
        raise ParseError(f"{path}: block {macro['name']} has no SIZE")
    width, height = macro["size"]
    rects = [rect for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND") for rect in pin["rects"]]
    if not rects:
        raise ParseError(f"{path}: block {macro['name']} has no signal pin shapes")
    x0 = min(numbers[0] for layer, numbers in rects)
    y0 = min(numbers[1] for layer, numbers in rects)
    x1 = max(numbers[2] for layer, numbers in rects)
    y1 = max(numbers[3] for layer, numbers in rects)
    reach = {"west": x1, "east": width - x0, "south": y1, "north": height - y0}
    side = min(reach, key=reach.get)
    if reach[side] > 1.0:
        raise ParseError(f"{path}: the signal pins of {macro['name']} are not all on one edge")
    layers = sorted({layer for layer, numbers in rects})
    return {"width": width, "height": height, "side": side, "layer": "/".join(layers)}


# Short name of a block, without the core, unit and macro levels
def short_name(name):
    parts = name.split(".")
    if parts[0] == "u_core":
        parts = parts[1:]
    words = []
    for part in parts[1:]:
        if part == "u_macro":
            continue
        match = re.fullmatch(r"(?:[ug]_)?([A-Za-z_]+?)(?:\[(\d+)\])?", part)
        if match is None:
            words.append(part)
            continue
        word = match.group(1).replace("_", " ") + (match.group(2) or "")
        if not any(word.startswith(earlier.rstrip("0123456789")) for earlier in words):
            words.append(word)
    return " ".join(words) or name


# Outline and pin edge of a placed block, in microns
def place_block(name, master, pins, location, units):
    x, y, orientation = location
    width, height = pins["width"], pins["height"]
    side = pins["side"]
    if orientation in ("FN", "S") and side in ("west", "east"):
        side = OPPOSITE[side]
    if orientation in ("FS", "S") and side in ("south", "north"):
        side = OPPOSITE[side]
    if orientation not in ("N", "FN", "S", "FS"):
        raise ParseError(f"{name}: orientation {orientation} is not handled")
    box = (x / units, y / units, x / units + width, y / units + height)
    return Block(name, master, box, side, pins["layer"])


def placed_blocks(design, pins):
    blocks = []
    for name, master, status, location in design.components:
        if master not in pins:
            continue
        if location is None:
            raise ParseError(f"{name}: block is not placed")
        blocks.append(place_block(name, master, pins[master], location, design.units))
    return blocks


# Sections of a DEF, one statement a string
def def_sections(path, names):
    sections = {name: [] for name in names}
    current = None
    text = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if current is None:
                if words and words[0] in sections and len(words) >= 2:
                    current = words[0]
                    text = []
                continue
            if words[:2] == ["END", current]:
                statements = " ".join(text).split(";")
                sections[current] = [statement.strip() for statement in statements if statement.strip()]
                current = None
                continue
            text.append(line.strip())
    if current is not None:
        raise ParseError(f"{path}: section {current} has no END")
    return sections


def read_regions(statements, units):
    regions = {}
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            raise ParseError(f"unreadable region: {statement[:80]}")
        numbers = [int(value) / units for value in re.findall(r"-?\d+", statement.split("+")[0][len(words[1]) + 2:])]
        if not numbers or len(numbers) % 4:
            raise ParseError(f"region {words[1]} has no whole boxes")
        kind = re.search(r"\+\s*TYPE\s+(\S+)", statement)
        boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]
        regions[words[1]] = (boxes, kind.group(1) if kind else "")
    return regions


# Cut layers of every via, from the technology LEF and the DEF's own vias
def via_cuts(tech_lef, via_statements):
    cuts = {}
    via = None
    with open_text(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                cuts[via] = set()
            elif via is not None and words[:2] == ["END", via]:
                via = None
            elif via is not None and words and words[0] == "LAYER" and re.fullmatch(r"V\d+", words[1]):
                cuts[via].add(words[1])
    for statement in via_statements:
        words = statement.split()
        if words[0] != "-":
            raise ParseError(f"unreadable via: {statement[:80]}")
        layers = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", statement)
        found = {layers.group(1)} if layers else set(re.findall(r"\+\s*RECT\s+(V\d+)", statement))
        if not found:
            raise ParseError(f"via {words[1]} has no cut layer")
        cuts[words[1]] = found
    return cuts


def read_supply(statements, cuts, units):
    wires = []
    vias = []
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] != "-":
            raise ParseError(f"unreadable special net: {statement[:80]}")
        net = tokens[1]
        index = 2
        wiring = False
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    wiring = True
                    index += 3 if keyword == "SHIELD" else 2
                    index = read_path(tokens, index, net, cuts, units, wires, vias)
                    continue
                if keyword in ("RECT", "POLYGON", "VIA"):
                    raise ParseError(f"{net}: special wiring by {keyword} is not handled")
                wiring = False
                index += 2
                continue
            if wiring and token == "NEW":
                index = read_path(tokens, index + 1, net, cuts, units, wires, vias)
                continue
            index += 1
    return wires, vias


def read_path(tokens, index, net, cuts, units, wires, vias):
    layer = tokens[index]
    width = int(tokens[index + 1]) / units
    index += 2
    shape = ""
    points = []
    while index < len(tokens) and tokens[index] not in ("NEW", ";"):
        token = tokens[index]
        if token == "+":
            if tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                index += 3
                continue
            break
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise ParseError(f"{net}: unreadable point {' '.join(values)}")
            previous = points[-1] if points else None
            x = previous[0] if values[0] == "*" else int(values[0]) / units
            y = previous[1] if values[1] == "*" else int(values[1]) / units
            points.append((x, y))
            index = close + 1
            continue
        if token not in cuts:
            raise ParseError(f"{net}: via {token} is defined neither in the DEF nor the technology LEF")
        if not points:
            raise ParseError(f"{net}: via {token} has no point")
        vias.append(Via(net, token, points[-1], cuts[token]))
        index += 1
    half = width / 2
    for start, end in zip(points, points[1:]):
        if width == 0:
            continue
        if start[0] == end[0]:
            box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
        elif start[1] == end[1]:
            box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
        else:
            raise ParseError(f"{net}: diagonal wire on {layer}")
        wires.append(Wire(net, layer, box, shape))
    return index

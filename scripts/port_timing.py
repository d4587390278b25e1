#!/usr/bin/env python3
# Port timing of the block's Liberty view against the port budgets

import argparse
import fnmatch
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="Print the worst setup and clock-to-output time of each interface "
                                             "from a timing view, beside the port budgets, as a table.")
parser.add_argument("liberty", help="timing view of the block")
parser.add_argument("--limits", default="signoff/ste.limits.toml", help="sign-off limits with the port budgets")
parser.add_argument("--mode", default="func")
parser.add_argument("--interfaces", nargs="+", default=["ch_", "ins_", "vd_", "rec_", "ring_"])
parser.add_argument("--slew-ps", type=float, default=20.0, help="transition at the clock and data pins")
parser.add_argument("--load-ff", type=float, default=10.0, help="load on each output")
parser.add_argument("--run", default="", help="run that wrote the view, for the caption")
args = parser.parse_args()


def note(text):
    print(f"port_timing: {text}", file=sys.stderr, flush=True)


# Liberty groups: name, arguments, simple attributes, complex attributes, groups
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!*\'/]+|[{}():;,]')


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    stack = [Group("file", [])]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if tokens[index + 1] == ":":
            stack[-1].attributes[word] = tokens[index + 2].strip('"')
            index += 3
            while index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if tokens[index + 1] != "(":
            raise ValueError(f"unread Liberty word {word}")
        end = tokens.index(")", index)
        values = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
        index = end + 1
        if index < len(tokens) and tokens[index] == "{":
            group = Group(word, values)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].complex.setdefault(word, []).append(values)
            while index < len(tokens) and tokens[index] == ";":
                index += 1
    return stack[0]


def numbers(values):
    return [float(value) for value in ",".join(values).split(",") if value.strip()]


# Look a table up at the given point, straight between its indices
def look_up(table, templates, variables):
    template = templates.get(table.names[0]) if table.names else None
    indices = {}
    for number in ("1", "2"):
        values = table.complex.get(f"index_{number}") or (template.complex.get(f"index_{number}") if template else None)
        variable = template.attributes.get(f"variable_{number}") if template else None
        if values:
            indices[variable] = numbers(values[0])
    rows = [numbers([row]) for row in table.complex["values"][0]]
    keys = list(indices)
    point = [variables[key] for key in keys]

    def between(axis, value):
        grid = indices[keys[axis]]
        if len(grid) == 1:
            return 0, 0, 0.0
        position = max(1, min(len(grid) - 1, next((i for i, g in enumerate(grid) if g >= value), len(grid) - 1)))
        low, high = grid[position - 1], grid[position]
        return position - 1, position, (value - low) / (high - low)

    if len(keys) == 1:
        low, high, share = between(0, point[0])
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[low] + share * (line[high] - line[low])
    row0, row1, share0 = between(0, point[0])
    column0, column1, share1 = between(1, point[1])
    near = rows[row0][column0] + share1 * (rows[row0][column1] - rows[row0][column0])
    far = rows[row1][column0] + share1 * (rows[row1][column1] - rows[row1][column0])
    return near + share0 * (far - near)


def worst(timing, names, templates, variables):
    values = [look_up(table, templates, variables) for kind in names for table in timing.find(kind)]
    return max(values) if values else None


# Read the view and the budgets
try:
    note(f"reading {args.liberty}")
    library = parse(open(args.liberty).read()).find("library")[0]
    limits = tomllib.load(open(args.limits, "rb"))
except (OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
    note(f"{error}")
    print("FAIL port_timing: input unreadable", file=sys.stderr)
    sys.exit(1)

templates = {group.names[0]: group for group in library.find("lu_table_template")}
cell = library.find("cell")[0]
time_unit = library.attributes.get("time_unit", "1ns")
scale = {"1ps": 1.0, "1ns": 1000.0}[time_unit]
corner = f"{float(library.attributes['nom_voltage']):g} V, {float(library.attributes['nom_temperature']):g} C"


def budget(port, direction):
    for entry in limits["timing"]["port"]:
        if args.mode not in entry.get("modes", [args.mode]):
            continue
        key = "input_ns" if direction == "input" else "output_ns"
        if key in entry and any(fnmatch.fnmatch(port, pattern) for pattern in entry["name"]):
            return 1000.0 * entry[key][1]
    return None


def clock_limits(clock):
    for entry in limits["timing"]["clock"]:
        if clock in entry["name"] and args.mode in entry.get("modes", [args.mode]):
            return 1000.0 * entry["period_ns"], 1000.0 * entry["uncertainty_ns"][1]
    return None, None


# Collect the pins, those of buses too
pins = list(cell.find("pin"))
for bus in cell.find("bus"):
    pins.extend(bus.find("pin"))

# Take the clock's insertion delay from the view: the latest for inputs and
# the earliest for outputs, which leaves the chip the least time. The view
# leaves out the clock uncertainty, so the limits' setup uncertainty is taken
# off what is left too.
insertion = {}
for pin in pins:
    if pin.attributes.get("clock") == "true":
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("max_clock_tree_path", "min_clock_tree_path"):
                tables = timing.find("cell_rise")
                value = look_up(tables[0], templates, {"input_net_transition": args.slew_ps / scale})
                insertion[(pin.names[0], kind)] = value * scale

variables = {"related_pin_transition": args.slew_ps / scale, "constrained_pin_transition": args.slew_ps / scale,
             "input_net_transition": args.slew_ps / scale, "total_output_net_capacitance": args.load_ff}
rows = []
failures = 0
for prefix in args.interfaces:
    setup = None
    output = None
    for pin in pins:
        name = pin.names[0]
        if not name.startswith(prefix):
            continue
        direction = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if direction == "input" and kind == "setup_rising":
                value = worst(timing, ("rise_constraint", "fall_constraint"), templates, variables) * scale
                if setup is None or value > setup[1]:
                    setup = (name, value, clock)
            elif direction == "output" and kind == "rising_edge" and "sdf_cond" not in timing.attributes:
                value = worst(timing, ("cell_rise", "cell_fall"), templates, variables) * scale
                if output is None or value > output[1]:
                    output = (name, value, clock)
    for label, found, direction in (("setup", setup, "input"), ("clock to output", output, "output")):
        if found is None:
            note(f"no {label} arc on any {prefix}* {direction}")
            failures += 1
            continue
        name, value, clock = found
        limit = budget(name, direction)
        cycle, uncertainty = clock_limits(clock)
        if limit is None or cycle is None:
            note(f"no budget or period for {name} on {clock}")
            failures += 1
            continue
        if direction == "input":
            left = cycle - uncertainty - value - insertion[(clock, "max_clock_tree_path")]
        else:
            left = cycle - uncertainty + insertion[(clock, "min_clock_tree_path")] - value
        rows.append((f"``{prefix}*``", f"``{name}``", clock, label, f"{value:.0f}", f"{limit:.0f}", f"{left:.0f}"))

# Print the table
caption = f"Port timing at {corner}" + (f", {args.run}" if args.run else "")
print(f".. list-table:: {caption}")
print("   :header-rows: 1")
print()
for row in [("interface", "worst port", "clock", "arc", "in the view (ps)", "budget (ps)",
             "left to the chip (ps)")] + rows:
    print(f"   * - {row[0]}")
    for cell_text in row[1:]:
        print(f"     - {cell_text}")
print()
print(f"Insertion delay in the view at {args.slew_ps:g} ps clock slew: "
      + ", ".join(f"{clock} {kind.split('_')[0]} {value:.0f} ps" for (clock, kind), value in sorted(insertion.items())),
      file=sys.stderr)
if failures:
    print("FAIL port_timing", file=sys.stderr)
    sys.exit(1)

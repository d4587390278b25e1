#!/usr/bin/env python3
# Fault: one slow clock leaf
# Deliberate test fault. Adds resistance to every wire segment of the most
# loaded leaf net of the clock tree in a copy of a SPEF, so that its registers
# are clocked late and the skew and insertion limits fail.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("output")
parser.add_argument("--net", default=r"leaf", help="pattern of the leaf nets' names")
parser.add_argument("--added-kohm", type=float, default=5.0)
args = parser.parse_args()

text = open(args.spef).read()
lines = text.split("\n")
unit = re.search(r"^\*R_UNIT\s+([\d.]+)\s+(\w+)", text, re.M)
if unit is None:
    sys.exit("clock_slow_leaf: no *R_UNIT")
ohms = float(unit.group(1)) * {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}[unit.group(2).upper()]
names = {}
for line in lines:
    match = re.match(r"^(\*\d+)\s+(\S+)$", line)
    if match:
        names[match.group(1)] = match.group(2).replace("\\", "")

# Pick the leaf net with the most capacitance
target = None
most = -1.0
for line in lines:
    if line.startswith("*D_NET"):
        words = line.split()
        name = names.get(words[1], words[1])
        if re.search(args.net, name) and float(words[2]) > most:
            target = words[1]
            most = float(words[2])
if target is None:
    sys.exit(f"clock_slow_leaf: no net matching {args.net}")

# Add the resistance to each of its segments
inside = False
section = None
changed = 0
added = args.added_kohm * 1e3 / ohms
for index, line in enumerate(lines):
    if line.startswith("*D_NET"):
        inside = line.split()[1] == target
        section = None
    elif line.startswith("*END"):
        inside = False
    elif inside and line.startswith("*"):
        section = line.split()[0]
    elif inside and section == "*RES" and line.strip():
        words = line.split()
        words[-1] = f"{float(words[-1]) + added:.6g}"
        lines[index] = " ".join(words)
        changed += 1
if changed == 0:
    sys.exit(f"clock_slow_leaf: {names.get(target, target)} has no resistances")
open(args.output, "w").write("\n".join(lines))
print(f"clock_slow_leaf: {args.added_kohm:g} kohm added to {changed} segments of {names.get(target, target)} "
      f"in {args.output}")

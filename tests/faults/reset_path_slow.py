#!/usr/bin/env python3
# Fault: a slow reset pin
# Deliberate test fault. Adds resistance to the first wire segment of a reset
# pin's net in a copy of a SPEF, enough for the given Elmore delay over the
# net's capacitance and its load pin, so that the release reaches the
# synchronizer's first flop after the clock edge that should take it.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("output")
parser.add_argument("--net", default="rst_n", help="name of the reset pin's net")
parser.add_argument("--added-ps", type=float, default=400.0, help="Elmore delay to add")
parser.add_argument("--pin-ff", type=float, default=0.6, help="capacitance of the load pin")
args = parser.parse_args()

text = open(args.spef).read()
lines = text.split("\n")
scale = {}
for quantity in ("R", "C"):
    unit = re.search(rf"^\*{quantity}_UNIT\s+([\d.]+)\s+(\w+)", text, re.M)
    if unit is None:
        sys.exit(f"reset_path_slow: no *{quantity}_UNIT")
    factors = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9}
    scale[quantity] = float(unit.group(1)) * factors[unit.group(2).upper()]

# Find the net by its name or its index in the name map
target = args.net
for line in lines:
    match = re.match(r"^(\*\d+)\s+(\S+)$", line)
    if match and match.group(2).replace("\\", "") == args.net:
        target = match.group(1)
        break

# Add the resistance to the segment that leaves the pin
inside = False
section = None
added_ohms = None
changed = False
for index, line in enumerate(lines):
    if line.startswith("*D_NET"):
        words = line.split()
        inside = words[1] == target
        section = None
        if inside:
            farads = float(words[2]) * scale["C"] + args.pin_ff * 1e-15
            added_ohms = args.added_ps * 1e-12 / farads
    elif line.startswith("*END"):
        inside = False
    elif inside and line.startswith("*"):
        section = line.split()[0]
    elif inside and section == "*RES" and line.strip():
        words = line.split()
        words[-1] = f"{float(words[-1]) + added_ohms / scale['R']:.6g}"
        lines[index] = " ".join(words)
        changed = True
        break
if not changed:
    sys.exit(f"reset_path_slow: no resistance on net {args.net}")
open(args.output, "w").write("\n".join(lines))
print(f"reset_path_slow: {added_ohms / 1e3:.1f} kohm added to the first segment of {args.net} "
      f"for {args.added_ps:g} ps in {args.output}")

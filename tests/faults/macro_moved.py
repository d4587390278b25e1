#!/usr/bin/env python3
# Fault: one SRAM moved off its place into the logic
# Deliberate test fault. Moves the first SRAM of a placed DEF by a distance in
# um towards the side its pins face (east for MY, west for R0), so that placed
# cells lie under its keep-out.

import re
import sys

source, target, distance = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as handle:
    lines = handle.readlines()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:100]))
if units is None:
    sys.exit(f"macro_moved: no units in {source}")
step = round(distance * int(units.group(1)))
moved = None
for index, line in enumerate(lines):
    found = re.match(r"(\s*- (\S*u_macro) fakeram\S* \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) (N|FN) ;.*)", line)
    if found:
        shift = step if found.group(6) == "FN" else -step
        lines[index] = f"{found.group(1)}{int(found.group(3)) + shift} {found.group(4)}{found.group(5)}\n"
        moved = f"{found.group(2)} moved {'east' if shift > 0 else 'west'} by {distance:g} um"
        break
if moved is None:
    sys.exit(f"macro_moved: no SRAM placed R0 (N) or MY (FN) in {source}")
with open(target, "w") as out:
    out.writelines(lines)
print(f"macro_moved: {moved} in {target}")

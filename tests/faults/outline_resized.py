#!/usr/bin/env python3
# Fault: the die resized to another outline
# Deliberate test fault. Gives the die of a copy of a DEF a new width and
# height in um from its lower left corner, such as 160 x 400 um, which has
# the area of 200 x 320 um in the wrong shape.

import re
import sys

source, output = sys.argv[1], sys.argv[2]
width, height = float(sys.argv[3]), float(sys.argv[4])
text = open(source).read()
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
if units is None or match is None:
    sys.exit("outline_resized: no units or no rectangular DIEAREA")
dbu = int(units.group(1))
x0, y0, x1, y1 = (int(value) for value in match.groups())
resized = f"DIEAREA ( {x0} {y0} ) ( {x0 + round(width * dbu)} {y0 + round(height * dbu)} ) ;"
open(output, "w").write(text[:match.start()] + resized + text[match.end():])
print(f"outline_resized: die {(x1 - x0) / dbu:g} x {(y1 - y0) / dbu:g} um resized to {width:g} x {height:g} um "
      f"in {output}")

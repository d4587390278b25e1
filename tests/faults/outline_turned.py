#!/usr/bin/env python3
# Fault: the outline turned on its side
# Deliberate test fault. Swaps the width and height of the die in a copy of a
# DEF, so that the long side runs east to west.

import re
import sys

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
if match is None:
    sys.exit("outline_turned: no rectangular DIEAREA")
x0, y0, x1, y1 = (int(value) for value in match.groups())
turned = f"DIEAREA ( {x0} {y0} ) ( {x0 + y1 - y0} {y0 + x1 - x0} ) ;"
open(output, "w").write(text[:match.start()] + turned + text[match.end():])
print(f"outline_turned: die {x1 - x0} by {y1 - y0} turned to {y1 - y0} by {x1 - x0} in {output}")

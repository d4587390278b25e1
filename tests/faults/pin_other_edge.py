#!/usr/bin/env python3
# Fault: the first signal pin of the abstract taken to the opposite edge
# Deliberate test fault. Mirrors the first pin shape about the middle of the
# outline, north to south or west to east, and keeps every name and the order.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).readlines()
size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
if size is None:
    sys.exit(f"pin_other_edge: no SIZE in {source}")
width, height = float(size[1]), float(size[3])
moved = None
in_pin = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        in_pin = True
    elif in_pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
        in_pin = False
    elif in_pin and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)[:4])
        if min(y1, height - y2) < min(x1, width - x2):
            x1, y1, x2, y2 = x1, height - y2, x2, height - y1
        else:
            x1, y1, x2, y2 = width - x2, y1, width - x1, y2
        lines[index] = "        RECT  %.3f %.3f %.3f %.3f ;\n" % (x1, y1, x2, y2)
        moved = index
        break
if moved is None:
    sys.exit(f"pin_other_edge: no signal pin shape in {source}")
open(target, "w").writelines(lines)
print(f"pin_other_edge: wrote {target} with its first signal pin on the opposite edge")

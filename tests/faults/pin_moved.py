#!/usr/bin/env python3
# Fault: the first signal pin of the abstract moved one track along its edge

import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = False
in_pin = False
with open(source) as lef, open(target, "w") as out:
    for line in lef:
        words = line.split()
        if words and words[0] == "PIN" and not moved:
            in_pin = True
        if in_pin and not moved and words and words[0] == "RECT":
            values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)[:4]]
            values[0] += 0.192
            values[2] += 0.192
            line = "        RECT  %.3f %.3f %.3f %.3f ;\n" % tuple(values)
            moved = True
        out.write(line)
if not moved:
    sys.exit("pin_moved: no pin shape found")
print(f"pin_moved: wrote {target} with its first pin moved by 0.192 um")

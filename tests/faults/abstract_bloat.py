#!/usr/bin/env python3
# Fault: the abstract closed over the reserved layers
# Deliberate test fault. Replaces the M6 and M7 obstructions in a copy of the
# abstract by one rectangle over the whole block each, as an abstract written
# with every occupied layer blocked has them.

import re
import sys

source, output = sys.argv[1], sys.argv[2]
closed = ("M6", "M7")
text = open(source).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
obstructions = re.search(r"^([ \t]*)OBS[ \t]*$(.*?)^[ \t]*END[ \t]*$", text, re.M | re.S)
if size is None or obstructions is None:
    sys.exit("abstract_bloat: no SIZE or no OBS in the abstract")
width, height = size.groups()

# Keep the other layers' shapes and add the closed layers whole
kept = []
layer = None
for line in obstructions.group(2).splitlines(keepends=True):
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    if layer not in closed:
        kept.append(line)
for name in closed:
    kept.append(f"    LAYER {name} ;\n     RECT  0 0 {width} {height} ;\n")
indent = obstructions.group(1)
rewritten = f"{indent}OBS{''.join(kept)}{indent}END"
open(output, "w").write(text[:obstructions.start()] + rewritten + text[obstructions.end():])
print(f"abstract_bloat: M6 and M7 obstructed over {width} x {height} um in {output}")

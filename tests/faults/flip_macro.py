#!/usr/bin/env python3
"""Deliberate test bug: turn one SRAM of a placed DEF away from its logic."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.readlines()
flipped = None
for index, line in enumerate(lines):
    found = re.match(r"(\s*- (\S*u_macro) fakeram\S* \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FN( ;.*)", line)
    if found:
        flipped = found.group(2)
        lines[index] = found.group(1) + "N" + found.group(3) + "\n"
        break
if flipped is None:
    sys.exit(f"flip_macro: no SRAM placed MY (FN) in {source}")
with open(target, "w") as out:
    out.writelines(lines)
print(f"flip_macro: {flipped} turned from MY to R0 in {target}")

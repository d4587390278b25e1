#!/usr/bin/env python3
"""Supply feed points of the block, for the [power] table of signoff/ste.toml."""

import re
import sys

# The chip feeds each supply on every one of its M9 straps, at points 50 um
# apart along the strap, the first 25 um from the die's south edge.
PITCH_UM = 50.0
FIRST_UM = 25.0

text = open(sys.argv[1]).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):]
for net in ("VDD", "VSS"):
    body = special[special.index(f"\n    - {net} "):]
    body = body[:body.index(";")]
    straps = sorted({int(x) for x in re.findall(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)", body)})
    if not straps:
        sys.exit(f"power_sources: no M9 straps for {net}")
    points = []
    y = FIRST_UM
    while y * dbu < die[3]:
        points.extend(f'["M9", {x / dbu:g}, {y:g}]' for x in straps)
        y += PITCH_UM
    print(f"sources.{net} = [")
    for start in range(0, len(points), 4):
        print("  " + ", ".join(points[start:start + 4]) + ",")
    print("]")

#!/usr/bin/env python3
"""Supply feed points of the block, for the [power] table of a sign-off configuration."""

import argparse
import re
import sys

# The chip feeds each supply on every one of its M9 straps, at points a pitch
# apart along the strap from the first one above the die's south edge. The
# defaults are those of the release 1.4 parts.
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_path", metavar="DEF", help="layout with the supply straps")
parser.add_argument("--first", type=float, default=25.0, help="first feed point above the south edge, in um")
parser.add_argument("--pitch", type=float, default=50.0, help="distance between feed points along a strap, in um")
args = parser.parse_args()
if args.pitch <= 0:
    sys.exit(f"power_sources: pitch {args.pitch:g} um is not positive")

text = open(args.def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
if not die[1] < args.first * dbu < die[3]:
    sys.exit(f"power_sources: first feed point at y {args.first:g} um lies outside the die "
             f"(y {die[1] / dbu:g} to {die[3] / dbu:g} um)")
special = text[text.index("\nSPECIALNETS"):]
for net in ("VDD", "VSS"):
    body = special[special.index(f"\n    - {net} "):]
    body = body[:body.index(";")]
    straps = sorted({int(x) for x in re.findall(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)", body)})
    if not straps:
        sys.exit(f"power_sources: no M9 straps for {net}")
    outside = [x for x in straps if not die[0] < x < die[2]]
    if outside:
        sys.exit(f"power_sources: {net} strap at x {outside[0] / dbu:g} um lies outside the die")
    points = []
    y = args.first
    while y * dbu < die[3]:
        points.extend(f'["M9", {x / dbu:g}, {y:g}]' for x in straps)
        y += args.pitch
    print(f"sources.{net} = [")
    for start in range(0, len(points), 4):
        print("  " + ", ".join(points[start:start + 4]) + ",")
    print("]")

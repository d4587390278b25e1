#!/usr/bin/env python3
# Fault: too many SLVT cells
# Deliberate test fault. Swaps LVT and RVT cells to SLVT in a copy of a
# netlist until SLVT makes up the share given, so that the Vt mix check fails.

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--share-pct", type=float, default=35.0)
args = parser.parse_args()

text = open(args.netlist).read()
cell = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)(\s+\S)", re.M)
flavours = [match.group(3) for match in cell.finditer(text)
            if not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(2))]
wanted = int(len(flavours) * args.share_pct / 100.0) - flavours.count("SL")
swapped = 0


def swap(match):
    global swapped
    if match.group(3) == "SL" or swapped >= wanted or re.match(r"(TAPCELL|FILLER|DECAP)", match.group(2)):
        return match.group(0)
    swapped += 1
    return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"


open(args.output, "w").write(cell.sub(swap, text))
print(f"vt_mix_slvt: {swapped} of {len(flavours)} cells swapped to SLVT in {args.output}")

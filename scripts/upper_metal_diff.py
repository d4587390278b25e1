#!/usr/bin/env python3
"""Wires and vias of the upper routing layers that differ between two layouts."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="DEF of the start layout")
parser.add_argument("layout", help="DEF of the changed layout")
parser.add_argument("--layers", nargs="+", default=["M6", "M7", "M8"])
parser.add_argument("--max", type=int, default=0, help="differences allowed")
args = parser.parse_args()


def shapes(path):
    found = collections.Counter()
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                net = words[1]
            match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)", line)
            if match and match.group(1) in args.layers:
                found[(section, net, match.group(1), " ".join(match.group(2).rstrip(" ;").split()))] += 1
    return found


base = shapes(args.base)
layout = shapes(args.layout)
if not base:
    sys.exit("upper_metal_diff: FAIL no shapes on %s in %s" % (" ".join(args.layers), args.base))
gone = base - layout
new = layout - base
nets = sorted({key[1] for key in list(gone) + list(new)})
print("upper_metal_diff: %d shapes on %s in the start layout, %d taken away, %d added, on %d nets"
      % (sum(base.values()), " ".join(args.layers), sum(gone.values()), sum(new.values()), len(nets)))
for name in nets[:20]:
    print("upper_metal_diff: net %s" % name)
print("FIGURE upper_metal_changes %d" % (sum(gone.values()) + sum(new.values())))
if sum(gone.values()) + sum(new.values()) > args.max:
    print("FAIL upper_metal_diff")
    sys.exit(1)
print("PASS upper_metal_diff")

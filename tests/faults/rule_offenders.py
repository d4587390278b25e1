#!/usr/bin/env python3
# Fault: shapes and cells that break the manufacturability rules
# Deliberate test fault. In a copy of a routed DEF, one of:
#   reserved  an M6 wire of a signal or clock net moved onto a reserved track
#   clock     a 5 um M4 wire added to the clock port's net, far from its pins
#   padding   a small logic cell moved against the right side of a padded cell

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from layout_files import read_lefs  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--rule", choices=["reserved", "clock", "padding"], required=True)
parser.add_argument("--lef", nargs="+", default=[])
parser.add_argument("--clock-port", default="clk")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
nets_start = re.search(r"^NETS\s+\d+\s*;", text, re.M).end()
nets_end = re.search(r"^END NETS", text, re.M).start()
nets = text[nets_start:nets_end]


def save(new_nets=None, new_text=None):
    result = new_text if new_text is not None else text[:nets_start] + new_nets + text[nets_end:]
    open(args.output, "w").write(result)


# Move the first horizontal M6 signal segment onto the nearest reserved track
if args.rule == "reserved":
    tracks = re.search(r"TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+M6\s*;", text)
    start, count, step = (int(value) for value in tracks.groups())
    reserved = [start + step * index for index in range(count) if index % 4 == 3]
    segment = re.compile(r"(M6\s+\(\s*(-?\d+)\s+)(-?\d+)(\s*\)\s+\(\s*-?\d+\s+\*\s*\))")
    for net in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
        if "USE POWER" in net.group(2) or "USE GROUND" in net.group(2):
            continue
        match = segment.search(net.group(2))
        if match is None:
            continue
        old_y = int(match.group(3))
        new_y = min(reserved, key=lambda track: abs(track - old_y))
        body = net.group(2)[:match.start(3)] + str(new_y) + net.group(2)[match.end(3):]
        save(nets[:net.start(2)] + body + nets[net.end(2):])
        print(f"rule_offenders: an M6 wire of {net.group(1)} moved from y {old_y} to the reserved track at {new_y}")
        break
    else:
        sys.exit("rule_offenders: no horizontal M6 signal segment to move")

# Add a long M4 wire to the net of the clock port
elif args.rule == "clock":
    net = re.search(rf"^\s*- (\S+)\s[^;]*?\(\s*PIN\s+{re.escape(args.clock_port)}\s*\)[^;]*?;", nets, re.M | re.S)
    if net is None:
        sys.exit(f"rule_offenders: no net on the port {args.clock_port}")
    x = (die[0] + die[2]) // 2
    y = (die[1] + die[3]) // 2
    wire = f"\n      NEW M4 ( {x} {y} ) ( {x + 5 * units} {y} )"
    body = net.group(0)[:-1] + wire + " ;"
    if "ROUTED" not in net.group(0):
        body = net.group(0)[:-1] + f"\n      + ROUTED M4 ( {x} {y} ) ( {x + 5 * units} {y} ) ;"
    save(nets[:net.start()] + body + nets[net.end():])
    print(f"rule_offenders: a 5 um M4 wire added to {net.group(1)} at ({x / units} {y / units}) um")

# Move a small unpadded logic cell against a padded one
else:
    macros = read_lefs(args.lef)
    placed = re.compile(r"^(\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s*)(\w+)", re.M)
    components = [match for match in placed.finditer(text) if match.group(3) in macros]
    padded = next(match for match in components
                  if len(macros[match.group(3)].signal_pins()) >= 5 and not macros[match.group(3)].is_physical_only())
    small = next(match for match in components
                 if 0 < len(macros[match.group(3)].signal_pins()) < 5 and not macros[match.group(3)].is_physical_only()
                 and match.group(2) != padded.group(2))
    x = int(padded.group(4)) + round(macros[padded.group(3)].width * units)
    y = padded.group(5)
    moved = f"{small.group(1)}{x} {y}{small.group(6)}{padded.group(7)}"
    save(new_text=text[:small.start()] + moved + text[small.end():])
    print(f"rule_offenders: {small.group(2)} ({small.group(3)}) moved against the right side of {padded.group(2)} "
          f"({padded.group(3)})")

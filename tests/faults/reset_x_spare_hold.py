#!/usr/bin/env python3
# Fault: a spare flop that holds its own value
# Deliberate test fault. In a copy of the release 1.3 netlist, the remove
# pending input of the change's AO22 is taken from a spare flop whose data
# input is its own output, in place of the spare buffer. That flop has no
# reset and starts unknown, so the four-state reset check must see ch_ready
# stay unknown. The flop's scan output still feeds the next flop of its chain.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--net", default="eco2_remove_pending")
parser.add_argument("--buffer", default="spare_6_5_buf")
parser.add_argument("--flop", default="spare_6_5_flop0")
args = parser.parse_args()

text = open(args.netlist).read()


def instance(name):
    match = re.search(rf"^\s*\w+\s+{re.escape(name)}\s*\((.*?)\);", text, re.S | re.M)
    if match is None:
        sys.exit(f"reset_x_spare_hold: {name} not found in {args.netlist}")
    return match


def pin(body, name):
    match = re.search(rf"\.{name}\s*\(\s*([^()]*?)\s*\)", body)
    return match.group(1) if match else None


# Take the buffer off the net
buffer = instance(args.buffer)
if pin(buffer.group(1), "Y") != args.net:
    sys.exit(f"reset_x_spare_hold: {args.buffer} does not drive {args.net}")
spare_net = f"{args.buffer}_open"
body = re.sub(r"\.Y\s*\([^()]*\)", f".Y({spare_net})", buffer.group(1))
text = text[:buffer.start(1)] + body + text[buffer.end(1):]

# Close the flop on itself and let it drive the net
flop = instance(args.flop)
scan_net = pin(flop.group(1), "QN")
if scan_net is None or pin(flop.group(1), "D") is None:
    sys.exit(f"reset_x_spare_hold: {args.flop} has no D and QN pins")
body = re.sub(r"\.QN\s*\([^()]*\)", f".QN({args.net})", flop.group(1))
body = re.sub(r"\.D\s*\([^()]*\)", f".D({args.net})", body)
text = text[:flop.start(1)] + body + text[flop.end(1):]

# Move the rest of the old scan net and declare the open one
text, moved = re.subn(rf"\(\s*{re.escape(scan_net)}\s*\)", f"({args.net})", text)
text = re.sub(rf"^(\s*)wire\s+{re.escape(args.net)}\s*;", rf"\1wire {args.net};\n\1wire {spare_net};", text,
              count=1, flags=re.M)
if f"wire {spare_net};" not in text:
    sys.exit(f"reset_x_spare_hold: no declaration of {args.net}")

open(args.output, "w").write(text)
print(f"reset_x_spare_hold: {args.flop} holds its own value and drives {args.net} in place of {args.buffer}, "
      f"{moved} more loads of {scan_net} moved, in {args.output}")

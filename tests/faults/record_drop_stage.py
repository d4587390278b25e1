#!/usr/bin/env python3
# Fault: a record bit with one register stage
# Deliberate test fault. In a copy of a netlist, the second-stage flop of one
# record-bus bit takes its data straight from the input port, so that the bit
# passes through one stage only.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from layout_files import Connectivity, is_buffer, is_inverter, read_lefs, read_verilog  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--bit", default="rec_out_data[5]")
args = parser.parse_args()

netlist = read_verilog(args.netlist)
connectivity = Connectivity(netlist, read_lefs(args.lef))

# Find the flop that drives the output bit
bit = args.bit
while True:
    driver, pin = connectivity.driver(bit)
    instance = netlist.instances[driver]
    if not (is_buffer(instance.cell) or is_inverter(instance.cell)):
        break
    bit = next(net for name, net in instance.pins.items() if name != pin)
flop = driver
port = args.bit.replace("rec_out", "rec_in")

# Rewrite its data pin to the input port
text = open(args.netlist).read()
name = re.escape(flop)
header = re.compile(rf"(\\?{name}\s*\()(.*?)(\);)", re.S)
match = header.search(text)
if match is None:
    sys.exit(f"record_drop_stage: {flop} not found in the text")
body = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({port})", match.group(2), count=1)
text = text[:match.start(2)] + body + text[match.end(2):]
open(args.output, "w").write(text)
print(f"record_drop_stage: {flop} now takes {port} in {args.output}")

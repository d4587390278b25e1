#!/usr/bin/env python3
# Fault: a scan flop that never shifts
# Deliberate test fault. In a copy of a netlist, the scan enable of one flop
# of the given chain is tied to 0, so that it captures its data input while the
# chain shifts. The chain still traces, so only the shift simulation sees it.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chain_list")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
args = parser.parse_args()

flop = None
for line in open(args.chain_list):
    words = line.split()
    if words and words[0] == str(args.chain):
        flop = words[1 + len(words[1:]) // 2].replace("\\", "")
if flop is None:
    sys.exit(f"scan_enable_tied: chain {args.chain} not in {args.chain_list}")

text = open(args.netlist).read()
header = re.compile(rf"(\\?{re.escape(flop)}\s*\()(.*?)(\);)", re.S)
match = header.search(text)
if match is None or ".SE" not in match.group(2):
    sys.exit(f"scan_enable_tied: {flop} with a scan enable not found in the text")
body = re.sub(r"\.SE\s*\(\s*[^()]*?\s*\)", ".SE(1'b0)", match.group(2), count=1)
open(args.output, "w").write(text[:match.start(2)] + body + text[match.end(2):])
print(f"scan_enable_tied: {flop} of chain {args.chain} has its scan enable at 0 in {args.output}")

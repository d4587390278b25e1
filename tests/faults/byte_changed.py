#!/usr/bin/env python3
# Fault: one byte changed in a copy of a summed layout file
# Deliberate test fault. Copies the file that a sum table names to the same
# path under another root, with one digit near its middle changed, so that
# the copy still reads as a layout.

import os
import sys

table, name, root = sys.argv[1], sys.argv[2], sys.argv[3]
path = None
with open(table) as lines:
    for line in lines:
        words = line.split()
        if len(words) == 3 and not line.startswith("#") and words[0] == name:
            path = words[2]
if path is None:
    sys.exit(f"byte_changed: {table} has no file named {name}")
data = bytearray(open(path, "rb").read())
offset = len(data) // 2
while offset < len(data) and not chr(data[offset]).isdigit():
    offset += 1
if offset == len(data):
    sys.exit(f"byte_changed: no digit in the second half of {path}")
data[offset] = ord("0") + (data[offset] - ord("0") + 1) % 10
target = os.path.join(root, path)
os.makedirs(os.path.dirname(target), exist_ok=True)
open(target, "wb").write(data)
print(f"byte_changed: {path} copied to {target} with byte {offset} changed")

#!/usr/bin/env python3
# Checksums of a released layout's files

import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser(description="Write or compare the SHA-256 sums of a layout's files.")
parser.add_argument("table", help="table of sums, one 'name sum path' line a file")
parser.add_argument("--write", nargs="+", metavar="NAME=PATH", help="files to sum into the table")
parser.add_argument("--source", default="", help="build that the sums come from, for the table's title line")
parser.add_argument("--only", nargs="+", help="names to compare; default every name in the table")
parser.add_argument("--root", default=".", help="folder that the table's paths are relative to")
args = parser.parse_args()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# Write the table
if args.write:
    with open(args.table, "w") as out:
        out.write(f"# SHA-256 of the layout's files, written by scripts/layout_sums.py from {args.source}\n")
        for entry in args.write:
            name, path = entry.split("=", 1)
            out.write(f"{name} {digest(path)} {path}\n")
            print(f"layout_sums: {name} {path}", flush=True)
    print(f"layout_sums: wrote {args.table}")
    sys.exit(0)

# Compare each file with its sum
entries = []
with open(args.table) as table:
    for line in table:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3:
            sys.exit(f"FAIL layout_sums: line not understood in {args.table}: {line.rstrip()}")
        entries.append(words)
names = [name for name, _, _ in entries]
for name in args.only or []:
    if name not in names:
        sys.exit(f"FAIL layout_sums: {args.table} has no sum for {name}")
failures = 0
for name, want, path in entries:
    if args.only and name not in args.only:
        continue
    full = os.path.join(args.root, path)
    if not os.path.isfile(full):
        print(f"layout_sums: {name}: {full} is missing")
        failures += 1
        continue
    got = digest(full)
    if got != want:
        print(f"layout_sums: {name}: {full} differs, sum {got}, the table has {want}")
        failures += 1
    else:
        print(f"layout_sums: {name}: {full} equal")
if failures:
    print(f"FAIL layout_sums: {failures} files differ from {args.table}")
    sys.exit(1)
print(f"PASS layout_sums: every file compared equals {args.table}")

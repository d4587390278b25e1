#!/usr/bin/env python3
# Pin table of the block's abstract
#
# Write the table from an abstract:  pin_table.py --lef ste_top.lef --write TABLE
# Check an abstract against it:     pin_table.py --lef ste_top.lef --check TABLE
# Check only names, edges and order: pin_table.py --lef ste_top.lef --check-edges TABLE

import argparse
import csv
import os
import re
import sys

from layout_files import open_text

parser = argparse.ArgumentParser(description="Write or check the outline, pins and pin order of a block abstract.")
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--write", help="table to write from the abstract")
parser.add_argument("--check", help="table whose outline and pin shapes the abstract must match")
parser.add_argument("--check-edges", help="table whose pin names, edges and order the abstract must match")
parser.add_argument("--shown", type=int, default=10, help="differences listed")
parser.add_argument("--source", help="what the abstract is, for the table's title line")
args = parser.parse_args()
if bool(args.write) == bool(args.check or args.check_edges):
    parser.error("give --write, or --check and --check-edges, alone or together")

HEADER = ["order", "pin", "direction", "use", "layer", "x1", "y1", "x2", "y2"]


def note(text):
    print(f"pin_table: {text}", flush=True)


# Read the macro's size and its pins in the order that the abstract lists them
def read_abstract(path):
    size = None
    rows = []
    pin = None
    direction = use = layer = ""
    in_port = False
    with open_text(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                direction = use = layer = ""
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                direction = words[1]
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port:
                if use in ("POWER", "GROUND"):
                    continue
                coords = re.findall(r"-?\d+(?:\.\d+)?", line)
                rows.append([pin, direction, use, layer] + [f"{float(value):.3f}" for value in coords[:4]])
            elif words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    if size is None:
        sys.exit(f"FAIL pin_table: no SIZE in {path}")
    return size, rows


size, rows = read_abstract(args.lef)
note(f"read {args.lef}: {size[0]} x {size[1]} um, {len(rows)} signal pin shapes")

# Write the table
if args.write:
    with open(args.write, "w", newline="") as out:
        out.write(f"# Outline, signal pins and their order, written by scripts/pin_table.py from {args.source or args.lef}\n")
        out.write(f"# size {size[0]} {size[1]}\n")
        writer = csv.writer(out)
        writer.writerow(HEADER)
        for order, row in enumerate(rows):
            writer.writerow([order] + row)
    note(f"wrote {args.write}")
    print("PASS pin_table")
    sys.exit(0)

# Read a reference table
def read_table(path):
    table_size = None
    try:
        with open(path) as table:
            lines = [line for line in table if not line.startswith("#") or line.startswith("# size")]
    except OSError as error:
        sys.exit(f"FAIL pin_table: {error}")
    for line in lines:
        if line.startswith("# size"):
            table_size = tuple(line.split()[2:4])
    table_rows = [[record[key] for key in HEADER[1:]]
                  for record in csv.DictReader(line for line in lines if not line.startswith("#"))]
    if table_size is None or not table_rows:
        sys.exit(f"FAIL pin_table: {path} holds no size or no pins")
    return table_size, table_rows


# Name the edge that a pin shape is nearest to
def edge_of(row, outline):
    width, height = (float(value) for value in outline)
    x1, y1, x2, y2 = (float(value) for value in row[4:8])
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(distances, key=distances.get)


# Compare outline, pins and order
def compare_shapes(path):
    reference_size, reference = read_table(path)
    failures = []
    if tuple(float(v) for v in size) != tuple(float(v) for v in reference_size):
        failures.append(f"outline {size[0]} x {size[1]} um, the table has {reference_size[0]} x {reference_size[1]} um")
    if len(rows) != len(reference):
        failures.append(f"{len(rows)} pin shapes, the table has {len(reference)}")
    differences = [(order, got, want) for order, (got, want) in enumerate(zip(rows, reference)) if got != want]
    for order, got, want in differences[:args.shown]:
        failures.append(f"shape {order}: {' '.join(got)}, the table has {' '.join(want)}")
    if len(differences) > args.shown:
        failures.append(f"{len(differences) - args.shown} more shapes differ")

    print(f"FIGURE pin_shapes_differing {len(differences)}")
    for failure in failures:
        note(failure)
    if not failures:
        note(f"outline and all {len(rows)} pin shapes equal the table, in its order")
    return failures


# Compare names, edges and order, each edge taken against its own outline
def compare_edges(path):
    reference_size, reference = read_table(path)
    name = os.path.basename(path)
    failures = []
    if len(rows) != len(reference):
        failures.append(f"{len(rows)} pin shapes, {name} has {len(reference)}")
    differences = []
    for order, (got, want) in enumerate(zip(rows, reference)):
        got_edge = edge_of(got, size)
        want_edge = edge_of(want, reference_size)
        if got[0] != want[0] or got_edge != want_edge:
            differences.append(f"shape {order}: {got[0]} on the {got_edge} edge, {name} has {want[0]} on the "
                               f"{want_edge} edge")
    failures.extend(differences[:args.shown])
    if len(differences) > args.shown:
        failures.append(f"{len(differences) - args.shown} more shapes differ in name or edge")

    print(f"FIGURE pin_edges_differing {len(differences)}")
    for failure in failures:
        note(failure)
    if not failures:
        note(f"names, edges and order of all {len(rows)} pin shapes equal {name}")
    return failures


print(f"FIGURE pin_shapes {len(rows)}")
failures = []
if args.check:
    failures += compare_shapes(args.check)
if args.check_edges:
    failures += compare_edges(args.check_edges)
if failures:
    print("FAIL pin_table")
    sys.exit(1)
print("PASS pin_table")

#!/usr/bin/env python3
"""SRAM clock gate results: per-run counts and the accesses of single operations."""

import argparse
import re
import sys

MACROS = [
    "pool_low0", "pool_low1", "pool_high0", "pool_high1", "midstate0", "midstate1", "lengths",
    "tags0", "tags1",
    "data0_way0_half0", "data0_way0_half1", "data0_way1_half0", "data0_way1_half1",
    "data1_way0_half0", "data1_way0_half1", "data1_way1_half0", "data1_way1_half1",
    "key_a", "key_b",
]
INDEX = {name: number for number, name in enumerate(MACROS)}
TABLE_TITLE = "SRAM accesses of one operation"
OPERATIONS = ["walk", "install", "remove", "lookup", "key write", "ticket resumption"]
ROLES = [
    "tag SRAM of the identity's bank",
    "tag SRAM of the other bank",
    "data SRAMs of the identity's bank, way written",
    "data SRAMs of the identity's bank, other way",
    "data SRAMs of the other bank",
    "ticket key SRAM A",
    "ticket key SRAM B",
    "lengths SRAM",
    "midstate SRAMs",
    "partial-block SRAMs",
]
WALK_CYCLES = 256
GUARD = 4


def fail(message):
    print(f"sram_gates: {message}")
    print("FAIL sram_gates")
    sys.exit(1)


def parse_cell(text):
    """Return (reads, writes), or None for a dash."""
    text = text.strip()
    if text in ("-", "\u2013", "\u2014", ""):
        return None
    if text == "0":
        return (0, 0)
    reads = re.search(r"(\d+) reads?\b", text)
    writes = re.search(r"(\d+) writes?\b", text)
    if not reads and not writes:
        raise ValueError(f"cannot read the cell '{text}'")
    return (int(reads.group(1)) if reads else 0, int(writes.group(1)) if writes else 0)


def read_table(path):
    """Read the list-table of single-operation accesses from the specification."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = None
    for number, line in enumerate(lines):
        if line.strip().startswith(".. list-table::") and TABLE_TITLE in line:
            start = number
            break
    if start is None:
        fail(f"no table '{TABLE_TITLE}' in {path}")
    rows = []
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped == "-" and rows:
            rows[-1].append("-")
        elif stripped and rows and not stripped.startswith(":"):
            rows[-1][-1] += " " + stripped
    if not rows:
        fail("the access table has no rows")
    header = [cell.strip() for cell in rows[0]]
    if header[1:] != OPERATIONS:
        fail(f"the access table's columns are {header[1:]}, expected {OPERATIONS}")
    table = {}
    for row in rows[1:]:
        role = row[0].strip()
        if role not in ROLES:
            fail(f"the access table has an unknown row '{role}'")
        if len(row) != len(OPERATIONS) + 1:
            fail(f"the access table's row '{role}' has {len(row) - 1} cells")
        try:
            table[role] = {operation: parse_cell(cell) for operation, cell in zip(OPERATIONS, row[1:])}
        except ValueError as error:
            fail(f"access table, row '{role}': {error}")
    missing = [role for role in ROLES if role not in table]
    if missing:
        fail(f"the access table lacks the rows {missing}")
    return table


def roles_of(bank, way):
    """Map every macro to its role for an operation on the given bank and way."""
    roles = {
        "pool_low0": "partial-block SRAMs", "pool_low1": "partial-block SRAMs",
        "pool_high0": "partial-block SRAMs", "pool_high1": "partial-block SRAMs",
        "midstate0": "midstate SRAMs", "midstate1": "midstate SRAMs",
        "lengths": "lengths SRAM", "key_a": "ticket key SRAM A", "key_b": "ticket key SRAM B",
    }
    for tag_bank in range(2):
        roles[f"tags{tag_bank}"] = ROLES[0] if tag_bank == bank else ROLES[1]
        for data_way in range(2):
            for half in range(2):
                if tag_bank != bank:
                    role = ROLES[4]
                elif data_way == way:
                    role = ROLES[2]
                else:
                    role = ROLES[3]
                roles[f"data{tag_bank}_way{data_way}_half{half}"] = role
    return roles


# Macros that each operation owns, the only ones judged in its window
JUDGED = {
    "walk": MACROS,
    "install": MACROS[7:17],
    "remove": MACROS[7:17],
    "lookup": MACROS[7:17],
    "key write": MACROS[17:19],
    "ticket resumption": MACROS[17:19],
}


def read_trace(path):
    edges = {}
    try:
        for line in open(path):
            fields = line.split()
            edge = int(fields[0])
            edges[edge] = {
                "ce": int(fields[1], 16),
                "we": int(fields[2], 16),
                "bits": fields[3],
                "marks": fields[4:],
            }
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the trace {path}: {error}")
    return edges


def count_window(edges, first, last):
    counts = {name: [0, 0] for name in MACROS}
    for edge in range(first, last + 1):
        entry = edges.get(edge)
        if not entry:
            continue
        for name, number in INDEX.items():
            if entry["ce"] >> number & 1:
                counts[name][1 if entry["we"] >> number & 1 else 0] += 1
    return counts


def marked(edges, first, last, marks, skip=None):
    for edge in range(first, last + 1):
        entry = edges.get(edge)
        if entry and edge != skip and any(mark in marks for mark in entry["marks"]):
            return True
    return False


def operations(edges):
    """Yield (operation, first edge, last edge, bank, way) for isolated operations."""
    reset_edges = sorted(edge for edge, entry in edges.items() if "R" in entry["marks"])
    for edge in reset_edges:
        if edge + 1 not in reset_edges:
            yield ("walk", edge + 1, edge + WALK_CYCLES, 0, 0)
    table_marks = ("I", "X", "L", "R")
    for edge in sorted(edges):
        entry = edges[edge]
        for mark, operation, length in (("I", "install", 3), ("X", "remove", 3), ("L", "lookup", 2)):
            if mark not in entry["marks"]:
                continue
            if marked(edges, edge - GUARD, edge + length + GUARD, table_marks, skip=edge):
                continue
            first = edges.get(edge + 1, {"bits": "xxx"})
            last = edges.get(edge + length, {"bits": "xxx"})
            if operation == "lookup":
                bank = first["bits"][2]
                way = "0"
            elif operation == "remove":
                bank = first["bits"][0]
                way = "0"
            else:
                bank = first["bits"][0]
                way = last["bits"][1]
            if bank not in "01" or way not in "01":
                yield (operation, edge + 1, edge + length, None, None)
                continue
            yield (operation, edge + 1, edge + length, int(bank), int(way))
        if "K" in entry["marks"] and not marked(edges, edge - GUARD, edge + GUARD, ("K", "T0", "T1", "R"), skip=edge):
            yield ("key write", edge, edge, 0, 0)
        for start in [mark for mark in entry["marks"] if mark.startswith("T")]:
            buffer = start[1:]
            end = None
            for later in range(edge + 1, edge + 60000):
                later_entry = edges.get(later)
                if not later_entry:
                    continue
                if any(mark.startswith("O") and mark.endswith("." + buffer) for mark in later_entry["marks"]):
                    end = later
                    break
                if "R" in later_entry["marks"]:
                    break
            if end is None:
                continue
            code = [mark for mark in edges[end]["marks"] if mark.startswith("O")][0]
            if code != f"O0.{buffer}":
                continue
            if lane_busy(edges, edge - GUARD, end + GUARD, edge, end):
                continue
            yield ("ticket resumption", edge, end, 0, 0)


def lane_busy(edges, first, last, start, end):
    """Tell whether another ticket or a key write shares the window."""
    for edge in range(first, last + 1):
        entry = edges.get(edge)
        if not entry:
            continue
        for mark in entry["marks"]:
            if mark in ("K", "R"):
                return True
            if mark.startswith("T") and edge != start:
                return True
            if mark.startswith("O") and edge != end:
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--table", action="store_true", help="judge single operations against the table")
    parser.add_argument("runs", nargs="+", help="NAME:LOG:TRACE")
    args = parser.parse_args()

    table = read_table(args.spec) if args.table else None
    status = 0
    seen = {operation: 0 for operation in OPERATIONS}
    matched = {operation: 0 for operation in OPERATIONS}

    for run in args.runs:
        name, log_path, trace_path = run.split(":")
        try:
            log = open(log_path).read()
        except OSError as error:
            fail(f"run {name}: no log ({error})")
        for line in log.splitlines():
            if line.startswith("sram_gates: ERROR"):
                print(f"sram_gates: run {name}: {line[len('sram_gates: '):]}")
        if "BENCH PASS" not in log.splitlines():
            print(f"sram_gates: run {name}: the bench did not pass (log {log_path})")
            status = 1
        summary = re.search(r"^sram_gates: (\d+) root clock edges, (\d+) gate errors$", log, re.M)
        macros = re.findall(r"^sram_gates: macro (\S+) enabled (\d+) edges (\d+) reads (\d+) writes (\d+) "
                            r"unknown (\d+) errors (\d+)$", log, re.M)
        if not summary or len(macros) != len(MACROS):
            print(f"sram_gates: run {name}: the checker's summary is missing (log {log_path})")
            status = 1
            continue
        edges_total = int(summary.group(1))
        errors = int(summary.group(2))
        trace = read_trace(trace_path)
        resets = sorted(edge for edge, entry in trace.items() if "R" in entry["marks"])
        reset_set = set(resets)
        release = resets[0] if resets else 1
        while release in reset_set:
            release += 1
        print(f"sram_gates: run {name}: {edges_total} clk cycles, {edges_total - release + 1} from the first "
              f"reset release, {errors} gate errors")
        print(f"sram_gates: run {name}: {'macro':18s} {'enabled':>8s} {'edges':>8s} {'reads':>8s} {'writes':>8s}")
        for macro, enabled, edges, reads, writes, unknown, macro_errors in macros:
            print(f"sram_gates: run {name}: {macro:18s} {enabled:>8s} {edges:>8s} {reads:>8s} {writes:>8s}")
            if int(reads) + int(writes) != int(enabled) or int(edges) != int(enabled):
                print(f"sram_gates: run {name}: {macro}: {enabled} enabled cycles, {edges} edges, "
                      f"{int(reads) + int(writes)} accesses differ")
                status = 1
        if errors:
            status = 1

        if table is None:
            continue
        for operation, first, last, bank, way in operations(trace):
            if bank is None:
                print(f"sram_gates: run {name}: {operation} at edges {first} to {last}: bank or way unknown")
                status = 1
                continue
            seen[operation] += 1
            counts = count_window(trace, first, last)
            roles = roles_of(bank, way)
            wrong = []
            for macro in JUDGED[operation]:
                expected = table[roles[macro]][operation]
                if expected is None:
                    continue
                if tuple(counts[macro]) != expected:
                    wrong.append(f"{macro} {counts[macro][0]} reads {counts[macro][1]} writes, "
                                 f"expected {expected[0]} and {expected[1]}")
            if wrong:
                status = 1
                print(f"sram_gates: run {name}: {operation} at edges {first} to {last} "
                      f"(bank {bank}, way {way}) differs from the table: {'; '.join(wrong[:4])}")
            else:
                matched[operation] += 1

    if table is not None:
        for operation in OPERATIONS:
            print(f"sram_gates: {operation}: {seen[operation]} single operations found, "
                  f"{matched[operation]} match the table")
            if seen[operation] == 0:
                print(f"sram_gates: no single {operation} was found in the runs")
                status = 1
    print("PASS sram_gates" if status == 0 else "FAIL sram_gates")
    return status


if __name__ == "__main__":
    sys.exit(main())

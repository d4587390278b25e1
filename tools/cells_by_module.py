#!/usr/bin/env python3
"""Cells by module from the hierarchical cell report of the synthesis.

Usage: tools/cells_by_module.py REPORT OUT

REPORT is the output of report_cell_usage on a netlist whose modules were kept
as levels. Variants of one module ($1, $2 and so on) are counted together.
SRAM macros are left out of every count.
"""
import re
import sys
from collections import defaultdict

MACRO = re.compile(r"^fakeram")
HEADER = re.compile(r"^=== (.+) ===$")
CELL = re.compile(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")


def base_name(module):
    return module.split("$")[0]


def read_report(path):
    own = {}
    macros = {}
    children = {}
    module = None
    for line in open(path):
        header = HEADER.match(line.rstrip("\n"))
        if header:
            module = header.group(1)
            if module == "design hierarchy":
                module = None
                continue
            own[module] = 0
            macros[module] = 0
            children[module] = []
            continue
        if module is None:
            continue
        cell = CELL.match(line)
        if cell:
            count, name = int(cell.group(1)), cell.group(3)
            if name == "cells":
                continue
            if MACRO.match(name):
                macros[module] += count
            else:
                own[module] += count
            continue
        sub = SUBMODULE.match(line)
        if sub and sub.group(2) not in ("ports", "submodules"):
            children[module].append((sub.group(2), int(sub.group(1))))
    return own, macros, children


def main():
    report, out = sys.argv[1], sys.argv[2]
    own, macros, children = read_report(report)
    print(f"cells_by_module: {len(own)} module variants read from {report}")

    # Count each variant with the levels below it
    memo = {}

    def below(module):
        if module not in memo:
            memo[module] = own[module] + sum(count * below(child) for child, count in children[module])
        return memo[module]

    # Count the instances of each variant from the top down
    used = {child for module in children for child, _ in children[module]}
    tops = [module for module in own if module not in used]
    if len(tops) != 1:
        print(f"cells_by_module: expected one top level, found {len(tops)}")
        sys.exit(1)
    top = tops[0]
    instances = defaultdict(int)
    instances[top] = 1
    order = [top]
    for module in order:
        for child, count in children[module]:
            if child not in instances:
                order.append(child)
            instances[child] += count * instances[module]
    missing = [module for module in own if module not in instances]
    if missing:
        print(f"cells_by_module: {len(missing)} modules not under {top}, such as {missing[0]}")
        sys.exit(1)

    rows = defaultdict(lambda: [0, 0, 0])
    for module in order:
        row = rows[base_name(module)]
        row[0] += instances[module]
        row[1] += instances[module] * own[module]
        row[2] += instances[module] * below(module)

    total = below(top)
    macro_total = sum(instances[module] * macros[module] for module in order)
    with open(out, "w") as file:
        file.write(f"# Standard cells by module, written by tools/cells_by_module.py from {report}\n")
        file.write("# own: cells at the module's own level; with levels: own plus every level below\n")
        file.write(f"{'module':<22} {'instances':>9} {'own':>8} {'with levels':>12}\n")
        for name in sorted(rows, key=lambda name: -rows[name][1]):
            count, own_cells, all_cells = rows[name]
            file.write(f"{name:<22} {count:>9} {own_cells:>8} {all_cells:>12}\n")
        file.write(f"{'total':<22} {'':>9} {total:>8} {'':>12}\n")
        file.write(f"# SRAM macros, not counted above: {macro_total}\n")
    print(f"cells_by_module: {total} standard cells, {macro_total} SRAMs, written to {out}")


if __name__ == "__main__":
    main()

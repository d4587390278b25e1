#!/usr/bin/env python3
"""Write a faulty copy of one SRAM wrapper and a file list that uses it."""

import argparse
import glob
import json
import os
import sys

FAULTS = {
    # the data SRAM's gate enable tied high
    "stuck": ("rtl/ste_sram_256x128.sv", [("    .enable      (ce),\n", "    .enable      (1'b1),\n")]),
    # the tag SRAM's gate enable one register behind ce
    "late": ("rtl/ste_sram_256x64.sv", [
        ("  logic macro_clk;\n", "  logic macro_clk;\n  logic ce_late;\n\n"
         "  always_ff @(posedge clk) begin\n    ce_late <= ce;\n  end\n"),
        ("    .enable      (ce),\n", "    .enable      (ce_late),\n"),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("out")
    args = parser.parse_args()

    source, edits = FAULTS[args.fault]
    text = open(source).read()
    for old, new in edits:
        if text.count(old) != 1:
            print(f"plant_fault: '{old.strip()}' not found once in {source}")
            return 1
        text = text.replace(old, new)
    os.makedirs(args.out, exist_ok=True)
    copy = os.path.join(args.out, os.path.basename(source))
    with open(copy, "w") as handle:
        handle.write(text)

    # List the design with the copy in place of the wrapper
    design = json.load(open("design.json"))
    files = [copy if path == source else path for path in design["files"]]
    files += sorted(glob.glob("rtl/models/*.sv")) + design["bench"]["files"]
    files.append("tests/sram_gates/sram_gate_check.sv")
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"plant_fault: {args.fault} written to {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

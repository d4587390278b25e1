#!/usr/bin/env python3
"""Design description of the ECO's patched copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design description of the base")
parser.add_argument("source", help="folder of the patched copy, from the project's root")
parser.add_argument("output")
args = parser.parse_args()

design = json.load(open(args.design))
prefix = args.source.rstrip("/") + "/"

# Point the RTL, the bench, its cases and the model at the patched copy
design["files"] = [prefix + path for path in design["files"]]
design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
design["bench"]["data"] = [prefix + path for path in design["bench"]["data"]]
cases = prefix + "tests/cases"
design["bench"]["plusargs"] = [entry + " +cases=" + cases for entry in design["bench"]["plusargs"]]
design["model"] = prefix + design["model"]

with open(args.output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print("eco_design: wrote %s with %d RTL files from %s" % (args.output, len(design["files"]), prefix))

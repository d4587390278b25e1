#!/usr/bin/env python3
"""Frozen exceptions of the ECO's sign-off, from the layout step's report."""
import argparse
import re
import sys

# Added flops, by the names that the patched RTL gives them
FLOP_PATTERNS = [
    "u_core.u_regs.remove_identity*",
    "u_core.u_regs.remove_valid*",
    "u_core.u_lookup.remove_*",
    "u_core.u_lookup.install_remove*",
    "u_core.u_ingest.remove_clear*",
]

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report of the layout step")
parser.add_argument("config", help="sign-off configuration whose [frozen] except list is kept here")
parser.add_argument("--write", action="store_true", help="write the list into the configuration")
parser.add_argument("--cone", help="the comparison's JSON, whose gates without a load must all be removed")
args = parser.parse_args()

removed = []
flops = []
for line in open(args.report):
    words = line.split()
    if words and words[0] == "removed":
        removed.append(words[1])
    elif words and words[0] == "flop":
        flops.append(words[1].replace("\\", ""))
for flop in flops:
    if not any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*").replace("$", r"\$"), flop)
               for pattern in FLOP_PATTERNS):
        sys.exit("eco_frozen: FAIL added flop %s matches no pattern" % flop)
if not removed or not flops:
    sys.exit("eco_frozen: FAIL the report lists no removed gate or no added flop")
if args.cone:
    import json
    dead = set(json.load(open(args.cone))["dead_gates"])
    if dead != set(removed):
        sys.exit("eco_frozen: FAIL the layout step removed %d gates, the comparison left %d without a load; kept: %s"
                 % (len(removed), len(dead), " ".join(sorted(dead - set(removed))[:10])))
    print("eco_frozen: the %d gates left without a load are all removed" % len(dead))

lines = ["except = ["]
lines += ['  "%s",' % pattern for pattern in FLOP_PATTERNS]
lines += ['  "%s",' % name for name in sorted(removed)]
lines.append("]")
block = "\n".join(lines)

text = open(args.config).read()
match = re.search(r"^except = \[\n(?:  \"[^\"\n]*\",\n)*\]", text, re.M)
if not match:
    sys.exit("eco_frozen: FAIL no except list in %s" % args.config)
if match.group(0) == block:
    print("eco_frozen: %s lists the %d removed gates and %d flop patterns of %s"
          % (args.config, len(removed), len(FLOP_PATTERNS), args.report))
    sys.exit(0)
if not args.write:
    sys.exit("eco_frozen: FAIL the except list of %s differs from %s; run with --write" % (args.config, args.report))
open(args.config, "w").write(text[:match.start()] + block + text[match.end():])
print("eco_frozen: wrote %d removed gates and %d flop patterns into %s" % (len(removed), len(FLOP_PATTERNS), args.config))

#!/usr/bin/env python3
"""Compare hold at one corner, endpoint by endpoint, between the flow and sign-off"""

import argparse
import re
import statistics
import sys

CLASSES = ["SRAM input", "scan input", "input port", "register"]


def read_flow(path):
    slacks = {}
    pattern = re.compile(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)")
    with open(path) as report:
        for line in report:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                slack = float(match.group(2))
                slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def read_signoff(path):
    slacks = {}
    starts = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min" or fields[2] != "hold":
                continue
            name = fields[5]
            slack = float(fields[4]) * 1000.0
            if name not in slacks or slack < slacks[name]:
                slacks[name] = slack
                starts[name] = fields[6] if len(fields) > 6 else ""
    return slacks, starts


def endpoint_class(name, start):
    if "u_macro/" in name:
        return "SRAM input"
    if start and "/" not in start:
        return "input port"
    if name.endswith("/SI"):
        return "scan input"
    return "register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="report_checks -format end of the flow's session")
    parser.add_argument("signoff", help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument("--worst", type=int, default=300, help="endpoints listed, by sign-off's slack")
    parser.add_argument("--table", help="file for the endpoint table (tab separated)")
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    signoff, starts = read_signoff(arguments.signoff)
    common = sorted(set(flow) & set(signoff), key=lambda name: signoff[name])
    print(f"hold_compare: {len(flow)} flow endpoints, {len(signoff)} sign-off endpoints, {len(common)} in both")
    if not common:
        print("hold_compare: FAIL, no common endpoints")
        return 1

    worst = common[: arguments.worst]
    rows = [(name, endpoint_class(name, starts[name]), flow[name], signoff[name]) for name in worst]
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("endpoint\tclass\tflow_ps\tsignoff_ps\tdifference_ps\tstartpoint\n")
            for name, kind, flow_slack, signoff_slack in rows:
                table.write(f"{name}\t{kind}\t{flow_slack:.2f}\t{signoff_slack:.2f}\t"
                            f"{flow_slack - signoff_slack:.2f}\t{starts[name]}\n")

    print(f"worst {len(worst)} endpoints by sign-off's slack; difference is flow minus sign-off (ps)")
    print(f"{'class':<12} {'count':>6} {'flow worst':>11} {'sign-off worst':>15} {'mean diff':>10} {'min diff':>9} {'max diff':>9}")
    for kind in CLASSES + ["all"]:
        chosen = [row for row in rows if kind in ("all", row[1])]
        if not chosen:
            continue
        differences = [row[2] - row[3] for row in chosen]
        print(f"{kind:<12} {len(chosen):>6} {min(row[2] for row in chosen):>11.2f} {min(row[3] for row in chosen):>15.2f} "
              f"{statistics.mean(differences):>10.2f} {min(differences):>9.2f} {max(differences):>9.2f}")
    differences = [flow[name] - signoff[name] for name in common]
    print(f"all common endpoints: mean diff {statistics.mean(differences):.2f}, min {min(differences):.2f}, "
          f"max {max(differences):.2f}; worst flow {min(flow[name] for name in common):.2f}, "
          f"worst sign-off {signoff[common[0]]:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Scan chains traced in the final netlist

import argparse
import sys

from layout_files import (Connectivity, ParseError, flop_output_inverts, is_buffer, is_flop, is_inverter,
                          read_lefs, read_verilog)

parser = argparse.ArgumentParser(description="Trace each scan chain from scan_out back to scan_in.")
parser.add_argument("netlist")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--top", default=None)
parser.add_argument("--chains", type=int, default=17)
parser.add_argument("--chain-list", required=True,
                    help="the flow's chain list: one line a chain, its index, then its flops from scan_in on")
parser.add_argument("--bench-file", required=True, help="file for the bench: chain, length and inversion a line")
args = parser.parse_args()

failures = []
print(f"scan_chains: reading {args.netlist}", flush=True)
try:
    netlist = read_verilog(args.netlist, args.top)
    connectivity = Connectivity(netlist, read_lefs(args.lef))
except (OSError, ParseError) as error:
    print(f"scan_chains: {error}")
    print("FAIL scan_chains: netlist unreadable")
    sys.exit(1)


# Follow a net back through buffers and inverters to its driver
def back_through_buffers(bit):
    inversions = 0
    while True:
        driver, pin = connectivity.driver(bit)
        if driver in ("port", "constant", "none", "several"):
            return driver, pin, inversions
        instance = netlist.instances[driver]
        if not (is_buffer(instance.cell) or is_inverter(instance.cell)):
            return driver, pin, inversions
        inversions += is_inverter(instance.cell)
        bit = next(net for name, net in instance.pins.items() if name != pin)


# Walk each chain from its output to its input
chains = {}
inversions_of = {}
for index in range(args.chains):
    flops = []
    inversions = 0
    bit = f"scan_out[{index}]"
    if netlist.ports.get(bit) != "output" or netlist.ports.get(f"scan_in[{index}]") != "input":
        failures.append(f"chain {index}: no port scan_out[{index}] or scan_in[{index}]")
        continue
    while True:
        driver, pin, passed = back_through_buffers(bit)
        inversions += passed
        if driver == "port" and pin == f"scan_in[{index}]":
            break
        if driver in ("port", "constant", "none", "several") or not is_flop(netlist.instances[driver].cell) \
                or pin not in ("Q", "QN"):
            where = f"{driver} {pin}" if driver in ("port", "constant", "none", "several") \
                else f"{driver}/{pin} ({netlist.instances[driver].cell})"
            failures.append(f"chain {index}: after {len(flops)} flops from scan_out the chain reaches {where}")
            break
        if driver in flops:
            failures.append(f"chain {index}: the chain loops at {driver}")
            break
        flops.append(driver)
        inversions += flop_output_inverts(pin)
        bit = netlist.instances[driver].pins.get("SI")
        if bit is None:
            failures.append(f"chain {index}: {driver} ({netlist.instances[driver].cell}) has no scan input")
            break
    flops.reverse()
    chains[index] = flops
    inversions_of[index] = inversions % 2
    print(f"FIGURE scan_chain_{index}_length {len(flops)}")

# Compare with the flow's chain list
listed = {}
try:
    with open(args.chain_list) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            listed[int(words[0])] = [word.replace("\\", "") for word in words[1:]]
except (OSError, ValueError) as error:
    failures.append(f"chain list {args.chain_list} unreadable: {error}")
for index, flops in chains.items():
    if index not in listed:
        failures.append(f"chain {index}: not in the chain list")
        continue
    if listed[index] != flops:
        if len(listed[index]) != len(flops):
            failures.append(f"chain {index}: the list gives {len(listed[index])} flops, the netlist {len(flops)}")
        else:
            first = next(place for place, (a, b) in enumerate(zip(listed[index], flops)) if a != b)
            failures.append(f"chain {index}: flop {first} is {listed[index][first]} in the list, {flops[first]} "
                            "in the netlist")
for index in listed:
    if index not in chains and index >= args.chains:
        failures.append(f"chain {index}: listed, but the netlist has only {args.chains} chains")

# Count the flops that no chain passes through
on_chains = {flop for flops in chains.values() for flop in flops}
outside = sorted(name for name, instance in netlist.instances.items()
                 if is_flop(instance.cell) and name not in on_chains)
print(f"FIGURE scan_flops {len(on_chains)}")
print(f"FIGURE scan_flops_outside_chains {len(outside)}")
if outside:
    failures.append(f"{len(outside)} flops are on no chain, such as {', '.join(outside[:3])}")

# Write each chain's length and inversion for the bench
with open(args.bench_file, "w") as handle:
    for index, flops in chains.items():
        handle.write(f"{index} {len(flops)} {inversions_of[index]}\n")

for failure in failures[:20]:
    print(f"scan_chains: {failure}")
print("FAIL scan_chains" if failures else "PASS scan_chains")
sys.exit(1 if failures else 0)

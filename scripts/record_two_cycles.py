#!/usr/bin/env python3
# Record bus at exactly two register stages in the final netlist

import argparse
import sys

from layout_files import (Connectivity, ParseError, flop_output_inverts, is_buffer, is_flop, is_inverter,
                          read_lefs, read_verilog)

parser = argparse.ArgumentParser(description="Trace every record-bus output back to its input.")
parser.add_argument("netlist")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--top", default=None)
parser.add_argument("--clock", default="clk")
parser.add_argument("--buses", nargs="+", default=["rec_in_data:rec_out_data", "rec_in_side:rec_out_side"],
                    help="input:output pairs of ports, matched bit by bit")
parser.add_argument("--shown", type=int, default=10)
args = parser.parse_args()

print(f"record_two_cycles: reading {args.netlist}", flush=True)
try:
    netlist = read_verilog(args.netlist, args.top)
    connectivity = Connectivity(netlist, read_lefs(args.lef))
except (OSError, ParseError) as error:
    print(f"record_two_cycles: {error}")
    print("FAIL record_two_cycles: netlist unreadable")
    sys.exit(1)


# Follow a net back through buffers and inverters to what drives it
# Returns the driver (instance and pin, or port), the inversions on the way
# and the cells passed.
def back_through_buffers(bit):
    inversions = 0
    passed = []
    while True:
        driver, pin = connectivity.driver(bit)
        if driver in ("port", "constant", "none", "several"):
            return driver, pin, inversions, passed
        instance = netlist.instances[driver]
        if is_buffer(instance.cell) or is_inverter(instance.cell):
            inputs = [name for name in instance.pins if name != pin]
            if len(inputs) != 1:
                return driver, pin, inversions, passed
            inversions += is_inverter(instance.cell)
            passed.append(driver)
            bit = instance.pins[inputs[0]]
            continue
        return driver, pin, inversions, passed


def describe(driver, pin):
    if driver in ("port", "constant"):
        return f"{driver} {pin}"
    if driver in ("none", "several"):
        return f"{driver} driver on {pin}"
    return f"{driver}/{pin} ({netlist.instances[driver].cell})"


# Check that a flop is clocked from the clock port through buffers and inverters only
def clocked_plainly(flop):
    clock_pin = netlist.instances[flop].pins.get("CLK")
    if clock_pin is None:
        return f"{flop} has no CLK pin"
    driver, pin, inversions, passed = back_through_buffers(clock_pin)
    if driver != "port" or pin != args.clock:
        return f"{flop} is clocked from {describe(driver, pin)}, not from {args.clock} through buffers"
    if inversions % 2:
        return f"{flop} is clocked on the falling edge of {args.clock}"
    return None


# Trace one output bit back to its input bit
def trace(output_bit, input_bit):
    problems = []
    inversions = 0
    stage_flops = []
    bit = output_bit
    for stage in (2, 1):
        driver, pin, passed_inversions, passed = back_through_buffers(bit)
        inversions += passed_inversions
        if driver in ("port", "constant", "none", "several") or not is_flop(netlist.instances[driver].cell):
            problems.append(f"stage {stage} of {output_bit} is {describe(driver, pin)}, not a flop")
            return problems
        if pin not in ("Q", "QN"):
            problems.append(f"stage {stage} of {output_bit} drives from {describe(driver, pin)}")
            return problems
        inversions += flop_output_inverts(pin)
        stage_flops.append(driver)
        data = netlist.instances[driver].pins.get("D")
        if data is None:
            problems.append(f"{driver} has no D pin")
            return problems
        bit = data
    driver, pin, passed_inversions, passed = back_through_buffers(bit)
    inversions += passed_inversions
    if driver != "port" or pin != input_bit:
        problems.append(f"stage 1 of {output_bit} takes {describe(driver, pin)}, not {input_bit}")
        return problems
    if inversions % 2:
        problems.append(f"{output_bit} is the complement of {input_bit}")
    for flop in stage_flops:
        problem = clocked_plainly(flop)
        if problem:
            problems.append(problem)
    return problems


# Check every bit of each bus
failures = []
checked = 0
for pair in args.buses:
    input_name, output_name = pair.split(":")
    inputs = netlist.bits(input_name)
    outputs = netlist.bits(output_name)
    if len(inputs) != len(outputs) or inputs == [input_name] or outputs == [output_name]:
        failures.append(f"{input_name} and {output_name} are not buses of one width")
        continue
    print(f"record_two_cycles: {output_name}, {len(outputs)} bits", flush=True)
    for output_bit, input_bit in zip(outputs, inputs):
        if netlist.ports.get(output_bit) != "output" or netlist.ports.get(input_bit) != "input":
            failures.append(f"{output_bit} or {input_bit} is not a port of the right direction")
            continue
        failures += trace(output_bit, input_bit)
        checked += 1

print(f"FIGURE record_bits_checked {checked}")
print(f"FIGURE record_problems {len(failures)}")
for failure in failures[:args.shown]:
    print(f"record_two_cycles: {failure}")
if len(failures) > args.shown:
    print(f"record_two_cycles: {len(failures) - args.shown} more")
print("FAIL record_two_cycles" if failures or checked == 0 else "PASS record_two_cycles")
sys.exit(1 if failures or checked == 0 else 0)

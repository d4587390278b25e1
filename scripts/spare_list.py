#!/usr/bin/env python3
# Spare cell groups in a layout after the clock tree

import argparse
import os
import re
import sys
from collections import defaultdict

from layout_files import ParseError, cell_base, is_buffer, is_inverter, open_text, read_lefs

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
GROUP_KINDS = {
    "nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "aoi22": "AOI22", "oai22": "OAI22", "mux": "AO22",
    "buf": "BUF", "tielo": "TIELO", "flop0": "SDFH", "flop1": "SDFH",
}
CLK_CHAINS = 16

# Gate functions for finding inputs that a used cell does not use
LOGIC = {
    "nand2": lambda v: not (v["A"] and v["B"]),
    "nor2": lambda v: not (v["A"] or v["B"]),
    "inv": lambda v: not v["A"],
    "aoi22": lambda v: not ((v["A1"] and v["A2"]) or (v["B1"] and v["B2"])),
    "oai22": lambda v: not ((v["A1"] or v["A2"]) and (v["B1"] or v["B2"])),
    "mux": lambda v: (v["A1"] and v["A2"]) or (v["B1"] and v["B2"]),
    "buf": lambda v: v["A"],
}

parser = argparse.ArgumentParser(description="List the spare cell groups with the clock leaf and scan chain of "
                                 "each spare flop and the cells that a change has used, and check that every flop is "
                                 "on the ungated clk tree and in a chain, every free cell is tied off and every used "
                                 "cell is connected.")
parser.add_argument("--def", dest="def_path", required=True, help="DEF written after the clock tree")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
parser.add_argument("--listing", help="text listing: each group, its place, cells and flops")
parser.add_argument("--table", help="reStructuredText table of the groups for the integration notes")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"spare_list: MISS {text}", flush=True)


# Read placed components and net connections from the DEF
def read_def(path):
    components = {}
    nets = {}
    units = 1000
    section = None
    statement = ""
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                found = re.match(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?",
                                 text)
                name, master, x, y = found.groups()
                components[name.replace("\\", "")] = (master, None if x is None else int(x) / units,
                                                      None if y is None else int(y) / units)
            else:
                head = text.split(" + ")[0]
                name = re.match(r"-\s+(\S+)", head).group(1).replace("\\", "")
                nets[name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                              for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return components, nets


print(f"spare_list: reading {args.def_path}", flush=True)
try:
    macros = read_lefs([os.path.join(args.lef_dir, name) for name in sorted(os.listdir(args.lef_dir))
                        if name.endswith(".lef")])
    components, nets = read_def(args.def_path)
except (OSError, ParseError, AttributeError) as error:
    print(f"spare_list: {error}")
    print("FAIL spare_list: layout unreadable")
    sys.exit(1)

# Index each pin's net and each net's driver
net_of = {}
driver_of = {}
for net, pins in nets.items():
    for inst, pin in pins:
        net_of[(inst, pin)] = net
        if inst == "PIN":
            continue
        master = macros.get(components.get(inst, ("",))[0])
        if master is not None and master.pins.get(pin, ["INPUT"])[0] == "OUTPUT":
            driver_of.setdefault(net, []).append((inst, pin))
    # An input port drives a net that no cell output drives
    if net not in driver_of:
        ports = [("PIN", pin) for inst, pin in pins if inst == "PIN"]
        if ports:
            driver_of[net] = ports


def driver(net):
    drivers = driver_of.get(net, [])
    return drivers[0] if len(drivers) == 1 else (None, None)


# Follow a clock pin's net to its port, noting the cells on the way
clock_cache = {}


def clock_path(net):
    if net in clock_cache:
        return clock_cache[net]
    inst, pin = driver(net)
    if inst is None:
        path = ("none", [])
    elif inst == "PIN":
        path = (pin, [])
    else:
        master = components[inst][0]
        if is_buffer(master) or is_inverter(master):
            root, cells = clock_path(net_of.get((inst, "A")))
            path = (root, cells + [(inst, master)])
        elif cell_base(master).startswith("ICG"):
            root, cells = clock_path(net_of.get((inst, "CLK")))
            path = (root, cells + [(inst, master)])
        else:
            path = (f"logic {inst}", [])
    clock_cache[net] = path
    return path


# Follow a net back through buffers and inverters to its driver
def source(net):
    for _ in range(256):
        inst, pin = driver(net)
        if inst is None or inst == "PIN":
            return inst, pin
        master = components[inst][0]
        if not (is_buffer(master) or is_inverter(master)):
            return inst, pin
        net = net_of.get((inst, "A"))
    return None, None


# Trace every chain back from its scan output
chain_of = {}
chain_clocks = {}
for chain in range(CLK_CHAINS + 1):
    net = net_of.get(("PIN", f"scan_out[{chain}]"))
    members = []
    while net is not None:
        inst, pin = source(net)
        if inst == "PIN" or inst is None or pin != "QN" or inst in chain_of:
            break
        chain_of[inst] = chain
        members.append(inst)
        net = net_of.get((inst, "SI"))
    if inst != "PIN" or pin != f"scan_in[{chain}]":
        fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
    chain_clocks[chain] = sorted({clock_path(net_of.get((name, "CLK")))[0] for name in members})
    wanted = "ring_clk" if chain == CLK_CHAINS else "clk"
    if chain_clocks[chain] != [wanted]:
        fail(f"chain {chain} runs on {', '.join(chain_clocks[chain])}, not {wanted} alone")

# Collect the groups
groups = defaultdict(dict)
for name, (master, x, y) in components.items():
    found = SPARE.match(name)
    if found:
        groups[(int(found.group(1)), int(found.group(2)))][found.group(3)] = (name, master, x, y)
if not groups:
    fail("no spare cells in the layout")

# Note every group's tie net
tie_nets = {net_of.get((cells["tielo"][0], "L")) for cells in groups.values() if "tielo" in cells} - {None}


def loads(net):
    return [terminal for terminal in nets.get(net, []) if terminal not in driver_of.get(net, [])]


# Find the loads of a flop's output outside the scan path, looking through buffers
def functional_loads(net, depth=0):
    found = []
    for inst, pin in loads(net):
        if inst == "PIN":
            if not pin.startswith("scan_out"):
                found.append((inst, pin))
            continue
        if pin == "SI":
            continue
        master = components.get(inst, ("",))[0]
        if (is_buffer(master) or is_inverter(master)) and depth < 64:
            found += functional_loads(net_of.get((inst, "Y")), depth + 1)
        else:
            found.append((inst, pin))
    return found


# Find the signal inputs that cannot change the output while the tied inputs are low
def idle_inputs(kind, signals, tied):
    function = LOGIC.get(kind)
    if function is None:
        return []
    idle = []
    for pin in signals:
        others = [other for other in signals if other != pin]
        changes = False
        for code in range(1 << len(others)):
            values = {other: (code >> index) & 1 == 1 for index, other in enumerate(others)}
            values.update({other: False for other in tied})
            if function({**values, pin: False}) != function({**values, pin: True}):
                changes = True
                break
        if not changes:
            idle.append(pin)
    return idle


# Check a used cell: inputs connected, tied ones on its own tie net, output loaded
def check_used(name, kind, tie, inputs, outputs):
    signals = []
    tied = []
    for pin in inputs:
        net = net_of.get((name, pin))
        if net is None:
            fail(f"{name}/{pin} is open")
            signals.append(pin)
        elif net == tie:
            tied.append(pin)
        elif net in tie_nets:
            fail(f"{name}/{pin} is on {net}, the tie net of another group")
            tied.append(pin)
        else:
            signals.append(pin)
            if driver(net)[0] is None:
                fail(f"{name}/{pin} is on {net}, which has no single driver")
    for pin in outputs:
        net = net_of.get((name, pin))
        if net is None:
            fail(f"{name}/{pin} drives no net, but the cell is used")
            continue
        if not loads(net):
            fail(f"{name}/{pin} drives {net}, which has no load")
        others = [f"{inst}/{other}" for inst, other in driver_of.get(net, []) if (inst, other) != (name, pin)]
        if others:
            fail(f"{name}/{pin} drives {net} together with {', '.join(others)}")
    if kind.startswith("flop"):
        if "D" in tied:
            fail(f"{name} is used but its D is on a tie net")
        return
    if not signals:
        driven = [net_of[(name, pin)] for pin in outputs if (name, pin) in net_of]
        if driven:
            fail(f"{name} drives {', '.join(driven)} with every input on the tie net")
        return
    for pin in idle_inputs(kind, signals, tied):
        if net_of.get((name, pin)) is not None:
            fail(f"{name}/{pin} is on {net_of[(name, pin)]}, but with the tied inputs low it cannot change "
                 f"{'/'.join(outputs)}")


# Check each group's cells, ties and flops
lines = []
rows = []
flops = 0
leaves = set()
used = []
for key in sorted(groups):
    cells = groups[key]
    group = f"spare_{key[0]}_{key[1]}"
    missing = sorted(set(GROUP_KINDS) - set(cells))
    if missing:
        fail(f"{group} has lost its {', '.join(missing)}")
    for kind, (name, master, x, y) in cells.items():
        if kind not in GROUP_KINDS or not cell_base(master).startswith(GROUP_KINDS[kind]):
            fail(f"{name} is a {master}")
        if x is None:
            fail(f"{name} is not placed")
    tie = None
    if "tielo" in cells:
        tie_cell = cells["tielo"][0]
        tie = net_of.get((tie_cell, "L"))
        if tie != f"{group}_tie":
            fail(f"{tie_cell} drives {tie or 'no net'}, not {group}_tie")
        elif driver(tie) != (tie_cell, "L"):
            fail(f"{tie} is driven by more than {tie_cell}")

    group_used = []
    for kind in sorted(cells, key=lambda kind: list(GROUP_KINDS).index(kind) if kind in GROUP_KINDS else 99):
        name, master = cells[kind][:2]
        if kind == "tielo":
            continue
        if master not in macros:
            fail(f"{name} is a {master}, which no LEF holds")
            continue
        pins = macros[master].pins
        inputs = [pin for pin, (direction, use) in pins.items()
                  if direction == "INPUT" and use not in ("POWER", "GROUND") and pin not in ("CLK", "SE", "SI")]
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "OUTPUT"]
        if tie is None:
            fail(f"{name} has no tie net to be tied to")
            continue
        off_tie = any(net_of.get((name, pin)) != tie for pin in inputs)
        if kind.startswith("flop"):
            is_used = off_tie or any(functional_loads(net_of.get((name, pin))) for pin in outputs)
        else:
            is_used = off_tie or any(net_of.get((name, pin)) for pin in outputs)
        if not is_used:
            continue
        connections = " ".join(f"{pin}={net_of.get((name, pin)) or '(open)'}" for pin, (_, use) in pins.items()
                               if use not in ("POWER", "GROUND"))
        group_used.append((kind, connections))
        used.append(name)
        print(f"spare_list: used {name} {connections}", flush=True)
        check_used(name, kind, tie, inputs, outputs)

    xs = [x for _, _, x, _ in cells.values() if x is not None]
    ys = [y for _, _, _, y in cells.values() if y is not None]
    place = (min(xs), min(ys)) if xs else (0.0, 0.0)
    flop_text = []
    for kind in ("flop0", "flop1"):
        if kind not in cells:
            continue
        name = cells[kind][0]
        flops += 1
        clock_net = net_of.get((name, "CLK"))
        root, path = clock_path(clock_net)
        gates = [inst for inst, master in path if cell_base(master).startswith("ICG")]
        if root != "clk":
            fail(f"{name} is clocked from {root}, not clk")
        if gates:
            fail(f"{name} is clocked through the clock gate {gates[0]}")
        if not path or not is_buffer(path[-1][1]):
            fail(f"{name} hangs on {clock_net}, which no tree buffer drives")
        if source(net_of.get((name, "SE"))) != ("PIN", "scan_en"):
            fail(f"{name}/SE is not on scan_en")
        chain = chain_of.get(name)
        if chain is None:
            fail(f"{name} is in no scan chain")
        leaves.add(clock_net)
        flop_text.append((kind, clock_net, len(path), chain))
    kinds = " ".join(f"{kind}:{cell_base(cells[kind][1])}" for kind in GROUP_KINDS if kind in cells)
    lines.append(f"{group:<14} {place[0]:8.3f} {place[1]:8.3f}  {kinds}")
    for kind, net, depth, chain in flop_text:
        lines.append(f"{'':14} {kind} leaf {net} ({depth} buffers from clk), chain {chain}")
    for kind, connections in group_used:
        lines.append(f"{'':14} {kind} used {connections}")
    rows.append((group, place, flop_text, group_used))

cell_count = sum(len(cells) for cells in groups.values())
print(f"FIGURE spare_groups {len(groups)}")
print(f"FIGURE spare_cells {cell_count}")
print(f"FIGURE spare_cells_used {len(used)}")
print(f"FIGURE spare_cells_free {cell_count - len(used)}")
print(f"FIGURE spare_flops {flops}")
print(f"FIGURE spare_flop_leaves {len(leaves)}")

if args.listing:
    with open(args.listing, "w") as handle:
        handle.write(f"# Spare cell groups in {args.def_path}\n")
        handle.write("# group          x (um)   y (um)  cells, then each flop's clock leaf and scan chain, "
                     "then each used cell's pins\n")
        handle.write("\n".join(lines) + "\n")
    print(f"spare_list: listing written to {args.listing}")

if args.table:
    with open(args.table, "w") as handle:
        handle.write(".. list-table:: Spare cell groups\n   :header-rows: 1\n\n")
        handle.write("   * - group\n     - lower left (um)\n     - flop0 leaf, chain\n     - flop1 leaf, chain\n"
                     "     - used\n")
        for group, place, flop_text, group_used in rows:
            handle.write(f"   * - ``{group}``\n     - {place[0]:.3f}, {place[1]:.3f}\n")
            for _, net, _, chain in flop_text:
                handle.write(f"     - ``{net}``, {chain}\n")
            handle.write(("     - " + ", ".join(f"``{kind}``" for kind, _ in group_used)).rstrip() + "\n")
    print(f"spare_list: table written to {args.table}")

print("FAIL spare_list" if failures else "PASS spare_list")
sys.exit(1 if failures else 0)

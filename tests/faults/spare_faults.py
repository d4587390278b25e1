#!/usr/bin/env python3
# Fault: spare cells connected wrongly
# Deliberate test fault. In a copy of a routed DEF, one of:
#   open   an input of a used spare left open
#   tie    an input that a used spare does not use, moved off its tie net onto a signal net
#   free   a free spare driving a load with its inputs still tied
#   clock  a spare flop clocked from another group's tie net
# Where the layout uses no spare gate that suits the fault, a free mux is first put
# between a signal net and one of its loads, and the fault is planted on it.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from layout_files import cell_base, read_lefs  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

parser = argparse.ArgumentParser(description="Write a copy of a DEF with one fault in its spare cells.")
parser.add_argument("def_path")
parser.add_argument("out_path")
parser.add_argument("--fault", required=True, choices=("open", "tie", "free", "clock", "none"),
                    help="none writes only the mux that the faults fall back on")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
args = parser.parse_args()


def say(text):
    print(f"spare_faults: {text}", flush=True)


# Split the DEF around its NETS section and index each net's connections
class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^NETS\s+(\d+)\s*;[^\n]*\n", text, re.M)
        end = re.search(r"^END NETS", text, re.M)
        if start is None or end is None:
            sys.exit(f"spare_faults: no NETS section in {path}")
        self.before = text[:start.start()]
        self.after = text[end.start():]
        self.masters = {name: master for name, master in
                        re.findall(r"^\s*-\s+(\S+)\s+(\S+)", self.before[self.before.find("\nCOMPONENTS"):], re.M)}
        self.statements = []
        statement = ""
        for line in text[start.end():end.start()].splitlines(keepends=True):
            statement += line
            if line.rstrip().endswith(";"):
                self.statements.append(statement)
                statement = ""
        self.index = {}
        self.net_of = {}
        for number, statement in enumerate(self.statements):
            name = statement.split()[1]
            self.index[name] = number
            for terminal in self.connections(name):
                self.net_of[terminal] = name

    def head_end(self, statement):
        return re.search(r"\s\+\s|;\s*$", statement).start()

    def connections(self, net):
        statement = self.statements[self.index[net]]
        return CONNECTION.findall(statement[:self.head_end(statement)])

    def disconnect(self, inst, pin):
        net = self.net_of.pop((inst, pin))
        number = self.index[net]
        statement = self.statements[number]
        cut = self.head_end(statement)
        pattern = r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s?"
        self.statements[number] = re.sub(pattern, "", statement[:cut], count=1) + statement[cut:]
        return net

    def connect(self, inst, pin, net):
        if net not in self.index:
            self.index[net] = len(self.statements)
            self.statements.append(f"    - {net} + USE SIGNAL ;\n")
        number = self.index[net]
        statement = self.statements[number]
        cut = self.head_end(statement)
        self.statements[number] = statement[:cut].rstrip() + f" ( {inst} {pin} )" + statement[cut:]
        self.net_of[(inst, pin)] = net

    def move(self, inst, pin, net):
        old = self.disconnect(inst, pin) if (inst, pin) in self.net_of else None
        self.connect(inst, pin, net)
        say(f"{inst}/{pin} {old or '(open)'} -> {net}")

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(self.before)
            handle.write(f"NETS {len(self.statements)} ;\n")
            handle.writelines(self.statements)
            handle.write(self.after)


say(f"reading {args.def_path}")
layout = Layout(args.def_path)
macros = read_lefs([os.path.join(args.lef_dir, name) for name in sorted(os.listdir(args.lef_dir))
                    if name.endswith(".lef")])


def pins_of(inst, direction):
    master = macros.get(layout.masters.get(inst))
    if master is None:
        return []
    return [pin for pin, (way, use) in master.pins.items() if way == direction and use not in ("POWER", "GROUND")]


def group_of(inst):
    return "_".join(inst.split("_")[:3])


def tie_of(inst):
    return f"{group_of(inst)}_tie"


# Sort the spares into used and free by their connections
spares = sorted((name for name in layout.masters if SPARE.match(name)),
                key=lambda name: tuple(int(part) for part in SPARE.match(name).groups()[:2]) + (name,))
gates = [name for name in spares if not re.search(r"_(tielo|flop\d)$", name)]


def is_used(name):
    inputs = pins_of(name, "INPUT")
    return any(layout.net_of.get((name, pin)) != tie_of(name) for pin in inputs) \
        or any((name, pin) in layout.net_of for pin in pins_of(name, "OUTPUT"))


# Pick a plain signal net: one cell drives it, and none of its loads is a clock, scan or spare pin
def signal_net():
    for net in layout.index:
        terminals = layout.connections(net)
        drivers = [(inst, pin) for inst, pin in terminals if pin in pins_of(inst, "OUTPUT")]
        sinks = [(inst, pin) for inst, pin in terminals if (inst, pin) not in drivers]
        if len(drivers) != 1 or not sinks or net.startswith("spare_"):
            continue
        base = cell_base(layout.masters.get(drivers[0][0], ""))
        if re.match(r"(TIE|ICG|CK|DFF|SDF)", base) or drivers[0][0] == "PIN":
            continue
        if any(inst == "PIN" or SPARE.match(inst) or pin in ("CLK", "SE", "SI") for inst, pin in sinks):
            continue
        return net, sinks[0]
    sys.exit("spare_faults: no plain signal net to use")


# Put a free spare between a signal net and one of its loads, on its inputs or with every input left tied
def insert(name, inputs):
    net, (inst, pin) = signal_net()
    for input_pin in inputs:
        layout.move(name, input_pin, net)
    output = pins_of(name, "OUTPUT")[0]
    new_net = f"{name}_fault_{output}"
    layout.move(name, output, new_net)
    layout.move(inst, pin, new_net)
    return net


# Use a free mux as a buffer, A1 and A2 on one net with B1 and B2 left tied
def use_mux():
    for name in gates:
        if name.endswith("_mux") and not is_used(name):
            say(f"using {name} as a buffer")
            insert(name, ["A1", "A2"])
            return name
    sys.exit("spare_faults: no free mux")


used = [name for name in gates if is_used(name)]
say(f"{len(used)} spare gates in use: {' '.join(used) or 'none'}")

if args.fault == "none":
    use_mux()

elif args.fault == "open":
    # Leave open the last input that the most-used gate takes off its tie net
    def signal_inputs(name):
        return [pin for pin in pins_of(name, "INPUT") if layout.net_of.get((name, pin)) != tie_of(name)]
    target = max(used, key=lambda name: len(signal_inputs(name)), default=None) or use_mux()
    pin = signal_inputs(target)[-1]
    net = layout.disconnect(target, pin)
    say(f"{target}/{pin} {net} -> (open)")

elif args.fault == "tie":
    # Move one input of a tied AND pair onto a signal net, so that the pair's term stays low
    target = None
    for name in used:
        if not re.search(r"_(mux|aoi22)$", name):
            continue
        for pair in (("A1", "A2"), ("B1", "B2")):
            if all(layout.net_of.get((name, pin)) == tie_of(name) for pin in pair):
                target = (name, pair[0])
                break
        if target:
            break
    if target is None:
        name = use_mux()
        target = (name, "B1")
    name, pin = target
    signal = next(layout.net_of[(name, other)] for other in pins_of(name, "INPUT")
                  if layout.net_of.get((name, other)) not in (None, tie_of(name)))
    layout.move(name, pin, signal)

elif args.fault == "free":
    target = next((name for name in gates if name.endswith("_nand2") and not is_used(name)), None)
    if target is None:
        sys.exit("spare_faults: no free nand2")
    say(f"{target} drives a load with its inputs left tied")
    insert(target, [])

elif args.fault == "clock":
    # Clock the first spare flop from the next group's tie net
    flops = [name for name in spares if name.endswith("_flop0")]
    if len(flops) < 2:
        sys.exit("spare_faults: fewer than two spare flops")
    layout.move(flops[0], "CLK", tie_of(flops[1]))

layout.write(args.out_path)
say(f"wrote {args.out_path}")

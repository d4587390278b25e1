#!/usr/bin/env python3
"""Endpoint comparison of two gate netlists, and the cones that an ECO takes in."""
import argparse
import gzip
import hashlib
import json
import multiprocessing
import os
import re
import subprocess
import sys
import tempfile
import time

SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4", "NAND5",
             "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ"}


def log(text):
    print("eco_compare: " + text, flush=True)


# Liberty: pin directions and output functions of every cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body))}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                position = pin_start
                while depth and position < len(body):
                    if body[position] == "{":
                        depth += 1
                    elif body[position] == "}":
                        depth -= 1
                    position += 1
                pin_body = body[pin_start:position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    cell["outputs"][pin.group(2)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell["inputs"].append(pin.group(2))
            cells[name] = cell
    return cells


def base_function(master):
    return re.sub(r"x(p?\d+f?)_ASAP7_75t_\w+$", "", master)


# Netlist: ports, instances and the nets on their pins
class Netlist:
    def __init__(self, path, cells, leave_out=()):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in [item.strip() for item in names.split(",")]:
                bits = self._bits(name, width)
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in pattern.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            if leave_out and name.startswith(tuple(leave_out)):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", connections, re.S):
                value = value.strip()
                if value.startswith("{"):
                    parts = [part.strip() for part in value.strip("{} \n").split(",")]
                    width = len(parts)
                    for position, part in enumerate(parts):
                        pins["%s[%d]" % (pin, width - 1 - position)] = self._net(part)
                elif value:
                    pins[pin] = self._net(value)
            self.instances[name] = (master, pins)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is None:
                    output = pin.startswith("rd_out")
                else:
                    output = pin in cell["outputs"]
                if output:
                    if net in self.driver:
                        raise SystemExit("eco_compare: FAIL net %s has two drivers in %s" % (net, path))
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def rename(self, name, new_name):
        master, pins = self.instances.pop(name)
        self.instances[new_name] = (master, pins)
        for net, (driver, pin) in list(self.driver.items()):
            if driver == name:
                self.driver[net] = (new_name, pin)
        for net, items in self.loads.items():
            self.loads[net] = [(new_name if load == name else load, pin) for load, pin in items]

    @staticmethod
    def _bits(name, width):
        if not width:
            return [name]
        high, low = [int(value) for value in width.strip("[]").split(":")]
        step = 1 if high >= low else -1
        return ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]

    @staticmethod
    def _net(value):
        value = value.strip()
        if value.startswith("\\"):
            return value[1:].strip()
        return value


def is_sequential(master, cells):
    cell = cells.get(master)
    if master.startswith(SEQUENTIAL_PREFIXES):
        return True
    return cell is None or cell["sequential"]


# Start of a cone: a register or macro output, an input port or a constant
def start_of(netlist, net, cells):
    if net in ("1'b0", "1'h0"):
        return "C:0"
    if net in ("1'b1", "1'h1"):
        return "C:1"
    driver = netlist.driver.get(net)
    if driver is None:
        if net in netlist.inputs:
            return "P:" + net
        return "U:" + net
    name, pin = driver
    master = netlist.instances[name][0]
    if master.startswith("TIELO"):
        return "C:0"
    if master.startswith("TIEHI"):
        return "C:1"
    if is_sequential(master, cells):
        return "R:%s/%s" % (name, pin)
    return None


# Structural key of each net, free of gate and net names. Buffers pass their
# input's key through and an inverter pair cancels.
class Interner:
    def __init__(self):
        self.table = {}
        self.keys = []

    def __call__(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]


class Hasher:
    def __init__(self, netlist, cells, intern):
        self.netlist = netlist
        self.cells = cells
        self.keys = {}
        self.intern = intern

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            start = start_of(self.netlist, current, self.cells)
            if start is not None:
                self.keys[current] = self.intern(("S", start))
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = [(input_pin, pins[input_pin]) for input_pin in self.cells[master]["inputs"] if input_pin in pins]
            missing = [input_net for _, input_net in inputs if input_net not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            base = base_function(master)
            if base == "BUF":
                self.keys[current] = self.keys[inputs[0][1]]
                continue
            if base == "INV":
                inner = self.keys[inputs[0][1]]
                inner_key = self.intern.keys[inner]
                if inner_key[0] == "INV":
                    self.keys[current] = inner_key[1]
                else:
                    self.keys[current] = self.intern(("INV", inner))
                continue
            values = [(input_pin, self.keys[input_net]) for input_pin, input_net in inputs]
            if base in SYMMETRIC:
                values = sorted(value for _, value in values)
            self.keys[current] = self.intern((base, pin, tuple(values)))
        return self.keys[net]


# Compare points: register, clock gate and macro inputs, and output ports
def endpoints(netlist, cells):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if not is_sequential(master, cells):
            continue
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell is not None and pin in cell["outputs"]:
                continue
            if cell is None and pin.startswith("rd_out"):
                continue
            points["%s/%s" % (name, pin)] = net
    for port in netlist.outputs:
        points["O:" + port] = port
    return points


# Boolean function of a cell output from its Liberty text
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^'&|]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    node = parse_or()
    if position[0] != len(tokens):
        raise ValueError("function not read to its end: " + text)
    return node


# Equality of two cones by a SAT solver on the miter
class Miter:
    def __init__(self, cells):
        self.cells = cells
        self.functions = {}
        self.clauses = []
        self.count = 0
        self.variables = {}

    def new(self):
        self.count += 1
        return self.count

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master]["outputs"][pin]
            if text is None:
                raise SystemExit("eco_compare: FAIL cell %s pin %s has no function" % (master, pin))
            self.functions[key] = parse_function(text)
        return self.functions[key]

    def encode(self, node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            variable = self.new()
            self.clauses.append([variable] if node[1] else [-variable])
            return variable
        if kind == "not":
            return -self.encode(node[1], pins)
        left = self.encode(node[1], pins)
        right = self.encode(node[2], pins)
        out = self.new()
        if kind == "and":
            self.clauses += [[-out, left], [-out, right], [out, -left, -right]]
        elif kind == "or":
            self.clauses += [[out, -left], [out, -right], [-out, left, right]]
        else:
            self.clauses += [[-out, left, right], [-out, -left, -right], [out, -left, right], [out, left, -right]]
        return out

    def cone(self, netlist, net, side):
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            start = start_of(netlist, current, self.cells)
            if start is not None:
                if start == "C:0" or start == "C:1":
                    variable = self.new()
                    self.clauses.append([variable] if start == "C:1" else [-variable])
                else:
                    if start not in self.variables:
                        self.variables[start] = self.new()
                    variable = self.variables[start]
                memo[current] = variable
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            inputs = {input_pin: pins[input_pin] for input_pin in self.cells[master]["inputs"] if input_pin in pins}
            missing = [input_net for input_net in inputs.values() if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            memo[current] = self.encode(self.function(master, pin), {p: memo[n] for p, n in inputs.items()})
        return memo[net]


def equal_by_sat(cells, old, old_net, new, new_net, solver):
    miter = Miter(cells)
    first = miter.cone(old, old_net, "old")
    second = miter.cone(new, new_net, "new")
    differ = miter.new()
    miter.clauses += [[-differ, first, second], [-differ, -first, -second]]
    miter.clauses.append([differ])
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
        handle.write("p cnf %d %d\n" % (miter.count, len(miter.clauses)))
        for clause in miter.clauses:
            handle.write(" ".join(str(literal) for literal in clause) + " 0\n")
        path = handle.name
    try:
        result = subprocess.run(solver + [path], capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(path)
    answer = [word.lower() for word in result.stdout.split() if word != "s"]
    if answer and answer[0] == "unsat" or answer and answer[0] == "unsatisfiable":
        return True
    if answer and answer[0] in ("sat", "satisfiable"):
        return False
    raise SystemExit("eco_compare: FAIL the solver gave no answer for %s: %s %s" % (new_net, result.stdout[:200], result.stderr[:200]))


# Gates of the new netlist between the changed points and their starts. A net
# whose structure equals that of a base net that the layout still holds is
# taken from the layout instead.
def cone_gates(netlist, nets, cells, reuse, matcher=None):
    gates = set()
    reused = {}
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if start_of(netlist, net, cells) is not None:
            continue
        if net in reuse:
            reused[net] = reuse[net]
            continue
        if matcher is not None:
            match = matcher(net)
            if match is not None:
                reused[net] = match
                continue
        name, _ = netlist.driver[net]
        gates.add(name)
        master, pins = netlist.instances[name]
        for pin in cells[master]["inputs"]:
            if pin in pins:
                stack.append(pins[pin])
    return gates, reused


# Random simulation: each start gets a random word, each gate output the word
# of its function, so that nets of equal function have equal words
WIDTH = 256
MASK = (1 << WIDTH) - 1


def compile_function(tree):
    def text(node):
        kind = node[0]
        if kind == "pin":
            return "v[%r]" % node[1]
        if kind == "const":
            return "MASK" if node[1] else "0"
        if kind == "not":
            return "(MASK ^ %s)" % text(node[1])
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return "(%s %s %s)" % (text(node[1]), operator, text(node[2]))
    return eval("lambda v: " + text(tree), {"MASK": MASK})


class Simulator:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.words = {}
        self.functions = {}

    def start_word(self, start):
        if start == "C:0":
            return 0
        if start == "C:1":
            return MASK
        return int.from_bytes(hashlib.sha256(start.encode()).digest(), "big") & MASK

    def word(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            start = start_of(self.netlist, current, self.cells)
            if start is not None:
                self.words[current] = self.start_word(start)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = {input_pin: pins[input_pin] for input_pin in self.cells[master]["inputs"] if input_pin in pins}
            missing = [input_net for input_net in inputs.values() if input_net not in self.words]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(parse_function(self.cells[master]["outputs"][pin]))
            self.words[current] = self.functions[key]({p: self.words[n] for p, n in inputs.items()})
        return self.words[net]


# Base nets of the layout that equal a net of the patched cone, found by
# simulation and proved by the solver
class Matcher:
    def __init__(self, old, new, cells, layout_nets, solver):
        self.old = old
        self.new = new
        self.cells = cells
        self.solver = solver
        self.old_sim = Simulator(old, cells)
        self.new_sim = Simulator(new, cells)
        self.by_word = {}
        for net in old.driver:
            if net in layout_nets and "[" not in net and start_of(old, net, cells) is None:
                self.by_word.setdefault(self.old_sim.word(net), []).append(net)
        self.tried = 0
        self.proved = 0

    def __call__(self, net):
        candidates = self.by_word.get(self.new_sim.word(net), [])
        for old_net in candidates[:3]:
            self.tried += 1
            if equal_by_sat(self.cells, self.old, old_net, self.new, net, self.solver):
                self.proved += 1
                return old_net
        return None


# Worker state for the solver runs, shared by fork
SHARED = {}


def sat_worker(point):
    old, new, cells, solver = SHARED["old"], SHARED["new"], SHARED["cells"], SHARED["solver"]
    return point, equal_by_sat(cells, old, SHARED["old_points"][point], new, SHARED["new_points"][point], solver)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the base")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="JSON of the changed points and the cone to take in")
    parser.add_argument("--report", required=True)
    parser.add_argument("--solver", default="z3 -dimacs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--ignore-ports", nargs="*", default=[],
                        help="output ports left out, such as the scan outputs that the layout rewires")
    parser.add_argument("--leave-out", nargs="*", default=[],
                        help="name prefixes of base cells left out, such as the unused spare cells")
    parser.add_argument("--tcl", help="the same as Tcl lists, with the layout's names, for the layout step")
    parser.add_argument("--layout-nets", help="file of the net names that the layout holds; base nets named there may be reused")
    args = parser.parse_args()
    started = time.time()

    log("reading %d libraries" % len(args.lib))
    cells = read_liberty(args.lib)
    log("reading %s" % args.old)
    old = Netlist(args.old, cells, args.leave_out)
    if args.leave_out:
        log("base cells named %s left out" % " ".join(args.leave_out))
    log("reading %s" % args.new)
    new = Netlist(args.new, cells)
    unknown = sorted({master for netlist in (old, new) for master, _ in netlist.instances.values()
                      if master not in cells and not master.startswith("fakeram")})
    if unknown:
        raise SystemExit("eco_compare: FAIL cells without Liberty: %s" % ", ".join(unknown[:10]))
    if sorted(old.inputs) != sorted(new.inputs) or sorted(old.outputs) != sorted(new.outputs):
        raise SystemExit("eco_compare: FAIL the two netlists have different ports")

    old_points = endpoints(old, cells)
    new_points = endpoints(new, cells)
    for points in (old_points, new_points):
        for point in [point for point in points if point.startswith("O:")]:
            if any(point[2:].startswith(prefix) for prefix in args.ignore_ports):
                del points[point]
    old_registers = {name for name, (master, _) in old.instances.items() if is_sequential(master, cells)}
    new_registers = {name for name, (master, _) in new.instances.items() if is_sequential(master, cells)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)

    # A register that synthesis only tagged another way, such as an enable
    # flop that became a plain one, keeps its base's name
    def base_name(name):
        return name.split("$_")[0]
    by_base = {}
    for name in removed:
        by_base.setdefault(base_name(name), []).append(name)
    for name in list(added):
        matches = by_base.get(base_name(name), [])
        if len(matches) == 1:
            new.rename(name, matches[0])
            log("register %s taken as the base's %s" % (name, matches[0]))
            added.remove(name)
            removed.remove(matches[0])
    new_points = endpoints(new, cells)
    for point in [point for point in new_points if point.startswith("O:")]:
        if any(point[2:].startswith(prefix) for prefix in args.ignore_ports):
            del new_points[point]
    for name in added + removed:
        master = (new if name in new_registers else old).instances[name][0]
        if not master.startswith("DFF"):
            raise SystemExit("eco_compare: FAIL only flops may be added or removed, not %s (%s)" % (name, master))
    log("%d compare points in the base, %d in the patched netlist; %d flops added, %d removed"
        % (len(old_points), len(new_points), len(added), len(removed)))

    # Compare the points that both netlists hold, by structure and then by SAT
    intern = Interner()
    old_hash = Hasher(old, cells, intern)
    new_hash = Hasher(new, cells, intern)
    solver = args.solver.split()
    changed = []
    proved_equal = []
    to_prove = []
    for point in sorted(set(old_points) & set(new_points)):
        old_net = old_points[point]
        new_net = new_points[point]
        if old_hash.key(old_net) == new_hash.key(new_net):
            continue
        to_prove.append(point)
    log("%d points differ in structure; proving them with %d jobs" % (len(to_prove), args.jobs))
    SHARED.update(old=old, new=new, cells=cells, solver=solver, old_points=old_points, new_points=new_points)
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        for point, equal in pool.imap_unordered(sat_worker, to_prove, chunksize=16):
            (proved_equal if equal else changed).append(point)
    changed.sort()
    proved_equal.sort()
    log("%d points changed, %d differ in structure but are proved equal" % (len(changed), len(proved_equal)))

    # Points of the added flops, all of which the ECO connects
    added_points = sorted(point for point in new_points if point.split("/")[0] in added)
    reuse = {}
    if args.layout_nets:
        layout_nets = set(open(args.layout_nets).read().split())
        by_key = {}
        for net, key in old_hash.keys.items():
            if net in layout_nets and "[" not in net and start_of(old, net, cells) is None:
                by_key.setdefault(key, net)
        for net in new.driver:
            if start_of(new, net, cells) is None:
                key = new_hash.key(net)
                if key in by_key:
                    reuse[net] = by_key[key]
    matcher = None
    if args.layout_nets:
        log("simulating both netlists to find base nets that the cone can reuse")
        matcher = Matcher(old, new, cells, layout_nets, solver)
    gates, reused = cone_gates(new, [new_points[point] for point in changed + added_points], cells, reuse, matcher)
    if matcher is not None:
        log("%d base nets reused, %d proved by the solver in %d tries" % (len(reused), matcher.proved, matcher.tried))
    removed_points = sorted(point for point in old_points if point.split("/")[0] in removed)

    # Nets of the cone: starts that the layout holds, and new nets
    cone = []
    starts = {}
    for name in sorted(gates):
        master, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            start = start_of(new, net, cells)
            if start is not None and pin not in cells[master]["outputs"]:
                starts[net] = start
            connections[pin] = net
        cone.append({"name": name, "master": master, "pins": connections})
    for name in added:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            start = start_of(new, net, cells)
            if start is not None and pin not in cells[master]["outputs"]:
                starts[net] = start
    drivers = {}
    for point in changed + added_points:
        net = new_points[point]
        drivers[point] = net
        start = start_of(new, net, cells)
        if start is not None:
            starts[net] = start
    # Base gates left without a load once the changed points are moved, an
    # estimate of the gates that the layout step removes
    reused_nets = set(reused.values())
    loads = {net: len(items) for net, items in old.loads.items()}
    for point in changed:
        if not point.startswith("O:"):
            net = old_points[point]
            loads[net] = loads.get(net, 0) - 1
    dead = set()
    queue = [old_points[point] for point in changed if not point.startswith("O:")]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in reused_nets or net in old.outputs or net not in old.driver:
            continue
        name, _ = old.driver[net]
        master, pins = old.instances[name]
        if name in dead or is_sequential(master, cells) or master.startswith("TIE"):
            continue
        outputs = [pins[pin] for pin in cells[master]["outputs"] if pin in pins]
        if any(loads.get(output, 0) > 0 for output in outputs):
            continue
        dead.add(name)
        for pin in cells[master]["inputs"]:
            if pin in pins:
                loads[pins[pin]] = loads.get(pins[pin], 0) - 1
                queue.append(pins[pin])
    log("%d base gates are left without a load" % len(dead))

    result = {
        "old": args.old,
        "new": args.new,
        "changed": changed,
        "proved_equal": proved_equal,
        "added_flops": [{"name": name, "master": new.instances[name][0], "pins": new.instances[name][1]} for name in added],
        "removed_flops": removed,
        "removed_points": removed_points,
        "endpoint_nets": drivers,
        "starts": starts,
        "reused": reused,
        "dead_gates": sorted(dead),
        "cone": cone,
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)

    if args.tcl:
        write_tcl(args.tcl, result, new, cells)

    with open(args.report, "w") as report:
        report.write("base netlist %s\npatched netlist %s\n\n" % (args.old, args.new))
        report.write("changed points %d\n" % len(changed))
        for point in changed:
            report.write("  changed %s\n" % point)
        report.write("points that differ in structure and are proved equal %d\n" % len(proved_equal))
        for point in proved_equal:
            report.write("  equal %s\n" % point)
        report.write("flops added %d\n" % len(added))
        for name in added:
            report.write("  added %s %s\n" % (name, new.instances[name][0]))
        report.write("flops removed %d\n" % len(removed))
        for name in removed:
            report.write("  removed %s\n" % name)
        report.write("cone gates to take in %d\n" % len(cone))
        report.write("base nets that the cone reuses %d\n" % len(reused))
        report.write("base gates left without a load %d\n" % len(dead))
    log("cone of %d gates and %d flops to take in, %d starts; %.0f s" % (len(cone), len(added), len(starts), time.time() - started))
    print("FIGURE eco_changed_points %d" % len(changed))
    print("FIGURE eco_added_flops %d" % len(added))
    print("FIGURE eco_cone_gates %d" % len(cone))
    print("FIGURE eco_dead_gates %d" % len(dead))


# The layout escapes the brackets of instance names
def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def brace(text):
    if "{" in text or "}" in text or text.endswith("\\"):
        raise SystemExit("eco_compare: FAIL a name can't be written as a Tcl word: " + text)
    return "{" + text + "}"


def write_tcl(path, result, new, cells):
    with open(path, "w") as out:
        out.write("# Written by scripts/eco_compare.py from %s and %s\n" % (result["old"], result["new"]))
        out.write("set eco_gates {\n")
        for gate in result["cone"]:
            pins = " ".join(brace(pin) + " " + brace(net) for pin, net in sorted(gate["pins"].items()))
            out.write("  {%s %s {%s}}\n" % (brace(gate["name"]), gate["master"], pins))
        out.write("}\nset eco_flops {\n")
        for flop in result["added_flops"]:
            pins = " ".join(brace(pin) + " " + brace(net) for pin, net in sorted(flop["pins"].items()))
            out.write("  {%s %s {%s}}\n" % (brace(layout_name(flop["name"])), flop["master"], pins))
        out.write("}\nset eco_starts {\n")
        for net, start in sorted(result["starts"].items()):
            kind, _, rest = start.partition(":")
            if kind == "R":
                inst, _, pin = rest.rpartition("/")
                out.write("  %s {R %s %s}\n" % (brace(net), brace(layout_name(inst)), pin))
            elif kind in ("P", "C"):
                out.write("  %s {%s %s}\n" % (brace(net), kind, brace(rest)))
            else:
                raise SystemExit("eco_compare: FAIL start %s of net %s has no driver" % (start, net))
        out.write("}\nset eco_reused {\n")
        for net, old_net in sorted(result["reused"].items()):
            out.write("  %s %s\n" % (brace(net), brace(old_net)))
        out.write("}\nset eco_endpoints {\n")
        for point, net in sorted(result["endpoint_nets"].items()):
            if point.startswith("O:"):
                out.write("  {O %s %s}\n" % (brace(point[2:]), brace(net)))
            else:
                inst, _, pin = point.rpartition("/")
                if inst in [flop["name"] for flop in result["added_flops"]]:
                    continue
                out.write("  {I %s %s %s}\n" % (brace(layout_name(inst)), brace(pin), brace(net)))
        out.write("}\n")


if __name__ == "__main__":
    main()

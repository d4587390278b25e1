# Readers for LEF, DEF and gate-level Verilog

import gzip
import re


class ParseError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LEF macros

class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def signal_pins(self):
        return [pin for pin, (direction, use) in self.pins.items() if use not in ("POWER", "GROUND")]

    def is_physical_only(self):
        return self.macro_class.startswith("CORE SPACER") or self.macro_class.startswith("CORE WELLTAP") \
            or self.macro_class.startswith("ENDCAP") or re.match(r"(DECAP|FILLER|TAPCELL)", self.name) is not None

    def is_block(self):
        return self.macro_class.startswith("BLOCK")


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                    pin = None
                elif key == "CLASS" and pin is None:
                    macro.macro_class = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ["INPUT", "SIGNAL"]
                elif pin is not None and key == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif pin is not None and key == "USE":
                    macro.pins[pin][1] = words[1]
                elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_sites(paths):
    sites = {}
    for path in paths:
        site = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "SITE" and site is None and not line.startswith(" "):
                    site = words[1]
                elif site is not None and words and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site is not None and words[:2] == ["END", site]:
                    site = None
    return sites


# DEF outline, rows and components

class Def:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.die_points = []
        self.rows = []
        self.components = []


def read_def(path):
    design = Def()
    text = open_text(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    design.units = int(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if die is None:
        raise ParseError(f"{path}: no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design.die_points = points
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    design.die = (min(xs), min(ys), max(xs), max(ys))

    # Rows give the core: ROW name site x y orient DO nx BY ny STEP sx sy
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design.rows.append((name, site, int(x), int(y), orient, int(count_x), int(count_y),
                            int(step_x or 0), int(step_y or 0)))

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    expected = int(section.group(1))
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: unreadable component statement: {statement.strip()[:80]}")
        status = "UNPLACED"
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = word
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design.components.append((words[1].replace("\\", ""), words[2], status, location))
    if len(design.components) != expected:
        raise ParseError(f"{path}: COMPONENTS says {expected}, read {len(design.components)}")
    return design


# Gate-level Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ParseError(f"unreadable Verilog text near: {gap.strip()[:60]}")
        position = match.end()
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token
    if text[position:].strip():
        raise ParseError(f"unreadable Verilog text near: {text[position:].strip()[:60]}")


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(("xxxx" if d in "xX" else "zzzz" if d in "zZ" else format(int(d, 16), "04b")) for d in digits)
    elif base == "o":
        bits = "".join(("xxx" if d in "xX" else format(int(d, 8), "03b")) for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return ["1'b" + bit.lower() for bit in bits]


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}
        self.aliases = []
        self.parent = {}

    # Join the nets of an assign
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ParseError("unexpected end of Verilog")
        if expected is not None and token != expected:
            raise ParseError(f"expected '{expected}', found '{token}' (token {self.position})")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_of(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, netlist):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(netlist)
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ParseError(f"bad concatenation near '{separator}'")
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return netlist.bits(token)

    def module(self):
        self.take("module")
        netlist = Netlist(self.take())
        if self.peek() == "#":
            raise ParseError(f"module {netlist.name} has parameters; a flat gate-level netlist is expected")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    netlist.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return netlist
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = self.range_of() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span is not None:
                        netlist.vectors[name] = span
                    if token in ("input", "output", "inout"):
                        for bit in netlist.bits(name):
                            netlist.ports[bit] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(netlist)
                self.take("=")
                right = self.expression(netlist)
                self.take(";")
                if len(left) != len(right):
                    raise ParseError(f"assign with {len(left)} bits on the left and {len(right)} on the right")
                for left_bit, right_bit in zip(left, right):
                    netlist.aliases.append((left_bit, right_bit))
                    netlist.join(left_bit, right_bit)
            else:
                cell = token
                if self.peek() == "#":
                    raise ParseError(f"instance of {cell} with parameters; a flat gate-level netlist is expected")
                instance = Instance(self.take(), cell)
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.expression(netlist)
                    self.take(")")
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                self.take(")")
                self.take(";")
                if instance.name in netlist.instances:
                    raise ParseError(f"instance {instance.name} declared twice")
                netlist.instances[instance.name] = instance


def read_verilog(path, top=None):
    parser = Parser(tokens_of(open_text(path).read()))
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise ParseError(f"{path}: text outside a module: {parser.peek()}")
        netlist = parser.module()
        modules[netlist.name] = netlist
    if not modules:
        raise ParseError(f"{path}: no module")
    used = {instance.cell for netlist in modules.values() for instance in netlist.instances.values()}
    if top is None:
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ParseError(f"{path}: cannot tell the top module among {sorted(modules)}")
        top = tops[0]
    if top not in modules:
        raise ParseError(f"{path}: no module {top}")
    netlist = modules[top]
    nested = sorted({instance.cell for instance in netlist.instances.values() if instance.cell in modules})
    if nested:
        raise ParseError(f"{path}: {top} instantiates modules of the same file ({', '.join(nested[:3])}); "
                         "a flat netlist is expected")
    return netlist


# Connectivity of a flat netlist against its cells' LEF

class Connectivity:
    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.macros = macros
        self.drivers = {}
        self.loads = {}
        missing = sorted({instance.cell for instance in netlist.instances.values() if instance.cell not in macros})
        if missing:
            raise ParseError(f"cells with no LEF view: {', '.join(missing[:8])}")
        for port, direction in netlist.ports.items():
            net = netlist.find(port)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", port))
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for instance in netlist.instances.values():
            macro = macros[instance.cell]
            for pin, bit in instance.pins.items():
                base = pin.split("[")[0]
                lef_pin = pin if pin in macro.pins else base
                if lef_pin not in macro.pins:
                    raise ParseError(f"{instance.name}: {instance.cell} has no pin {pin}")
                direction, use = macro.pins[lef_pin]
                net = netlist.find(bit)
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((instance.name, pin))
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def driver(self, bit):
        net = self.netlist.find(bit)
        if net.startswith("1'b"):
            return ("constant", net)
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return ("none" if not drivers else "several", net)
        return drivers[0]


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|CKBUF)", cell_base(cell)) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell_base(cell)) is not None


def is_flop(cell):
    return re.match(r"(DFF|SDF)", cell_base(cell)) is not None


def flop_output_inverts(pin):
    return pin == "QN"

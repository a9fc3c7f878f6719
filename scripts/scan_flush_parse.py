# ============================================================================
# scan_flush_parse.py : chain descriptions and structural netlists
# ============================================================================
# Readers for the two inputs of the scan flush: the chain descriptions that
# flow/scan/stitch.tcl writes from the placed database and flow/scan/chains.tcl
# from the routed one, and the structural Verilog netlists that OpenROAD
# writes. Both readers are strict: a line or statement that they do
# not know stops the flush with its file and line, because a flush that
# skipped part of its input would judge less than it claims.

from dataclasses import dataclass, field
import re


class ParseError(Exception):
    """An input that the flush cannot read in full."""


# ============================================================================
# Chain descriptions
# ============================================================================

@dataclass
class Chain:
    index: int
    port_in: str
    port_out: str
    length: int
    inverted: int
    line: int
    blocks: list = field(default_factory=list)
    cells: list = field(default_factory=list)
    lockup: str = ""
    # The shift clock of the chain's own cells, from a phase line; the
    # stitch's descriptions have none
    phase: str = ""


@dataclass
class ChainFile:
    path: str
    design: str
    chains: dict


CHAIN_PATTERNS = {
    "design": re.compile(r"^design (\S+)$"),
    "chain":  re.compile(r"^chain (\d+) in (\S+) out (\S+) length (\d+) inverted ([01])$"),
    "phase":  re.compile(r"^phase (\S+)$"),
    "block":  re.compile(r"^block (\S+) chain (\d+) length (\d+) inverted ([01])(?: phase (\S+))?$"),
    "cell":   re.compile(r"^cell (\d+) (\S+) (\S+)$"),
    "lockup": re.compile(r"^lockup (\S+)$"),
    "end":    re.compile(r"^end (\d+)$"),
}


def read_chain_file(path):
    """Reads a chain description. Every line must be a comment, blank, or
    one of the line kinds of the description's header."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: cannot read chain descriptions: {error.strerror}")

    def fail(number, message):
        raise ParseError(f"{path}:{number}: {message}")

    design = None
    chains = {}
    current = None
    for number, raw in enumerate(lines, start=1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        kind = line.split()[0]
        pattern = CHAIN_PATTERNS.get(kind)
        match = pattern.match(line) if pattern else None
        if not match:
            fail(number, f"unparsed line: {raw!r}")
        if kind == "design":
            if design is not None:
                fail(number, "second design line")
            design = match.group(1)
        elif kind == "chain":
            if current is not None:
                fail(number, f"chain {match.group(1)} starts before end {current.index}")
            index = int(match.group(1))
            if index in chains:
                fail(number, f"chain {index} described twice")
            current = Chain(index, match.group(2), match.group(3), int(match.group(4)),
                            int(match.group(5)), number)
        elif current is None:
            fail(number, f"{kind} line outside a chain")
        elif kind == "block":
            if int(match.group(2)) != current.index:
                fail(number, f"block line names chain {match.group(2)} inside chain {current.index}")
            current.blocks.append((match.group(1), int(match.group(3)), int(match.group(4)),
                                   match.group(5) or ""))
        elif kind == "phase":
            if current.phase:
                fail(number, f"second phase line in chain {current.index}")
            current.phase = match.group(1)
        elif kind == "cell":
            position = int(match.group(1))
            if position != len(current.cells):
                fail(number, f"cell position {position}, expected {len(current.cells)}")
            current.cells.append((match.group(2), match.group(3)))
        elif kind == "lockup":
            if current.lockup:
                fail(number, f"second lockup line in chain {current.index}")
            current.lockup = match.group(1)
        elif kind == "end":
            if int(match.group(1)) != current.index:
                fail(number, f"end {match.group(1)} closes chain {current.index}")
            chains[current.index] = current
            current = None
    if current is not None:
        raise ParseError(f"{path}: chain {current.index} has no end line")
    if design is None:
        raise ParseError(f"{path}: no design line")
    if not chains:
        raise ParseError(f"{path}: no chain")
    return ChainFile(str(path), design, chains)


# ============================================================================
# Structural netlists
# ============================================================================

@dataclass
class Port:
    name: str
    direction: str
    width: int
    msb: int
    lsb: int


@dataclass
class Instance:
    master: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    path: str
    port_order: list
    ports: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)
    buses: set = field(default_factory=set)


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    """Splits a netlist into (kind, text, line) tokens. An escaped name keeps
    its text without the backslash, as simulators and OpenROAD name it."""
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class NetlistReader:
    """Reads the subset of structural Verilog that OpenROAD's write_verilog
    gives: module headers, port, wire and supply declarations, cell
    instances with named connections, and assign statements."""

    def __init__(self, path):
        self.path = str(path)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ParseError(f"{path}: cannot read netlist: {error.strerror}")
        self.tokens = tokenize(text, self.path)
        self.position = 0

    # Token helpers
    def peek(self):
        if self.position >= len(self.tokens):
            return ("eof", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind
            raise ParseError(f"{self.path}:{token[2]}: expected {wanted}, found {token[1]!r}")
        self.position += 1
        return token

    def fail(self, message):
        raise ParseError(f"{self.path}:{self.peek()[2]}: {message}")

    # Grammar
    def read(self):
        modules = {}
        while self.peek()[0] != "eof":
            token = self.peek()
            if token[1] != "module":
                self.fail(f"unparsed statement {token[1]!r} outside a module")
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} defined twice")
            modules[module.name] = module
        if not modules:
            raise ParseError(f"{self.path}: no module")
        return modules

    def module(self):
        self.take("name", "module")
        name = self.take("name")[1]
        module = Module(name, self.path, [])
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                module.port_order.append(self.take("name")[1])
                if self.peek()[1] == ",":
                    self.take()
            self.take("punct", ")")
        self.take("punct", ";")
        while True:
            token = self.peek()
            if token[0] == "eof":
                self.fail(f"module {name} has no endmodule")
            word = token[1]
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout"):
                self.declaration(module, word)
            elif word in ("wire", "supply0", "supply1", "tri"):
                self.declaration(module, None)
            elif word == "assign":
                self.assign(module)
            elif token[0] == "name":
                module.instances.append(self.instance(module))
            else:
                self.fail(f"unparsed statement {word!r} in module {name}")
        for port in module.port_order:
            if port not in module.ports:
                raise ParseError(f"{self.path}: port {port} of {name} has no direction")
        return module

    def declaration(self, module, direction):
        self.take()
        msb = lsb = 0
        width = 1
        bus = self.peek()[1] == "["
        if bus:
            self.take()
            msb = int(self.take("number")[1])
            self.take("punct", ":")
            lsb = int(self.take("number")[1])
            self.take("punct", "]")
            width = abs(msb - lsb) + 1
        while True:
            name = self.take("name")[1]
            module.nets[name] = (msb, lsb)
            if bus:
                module.buses.add(name)
            if direction:
                module.ports[name] = Port(name, direction, width, msb, lsb)
            if self.peek()[1] == ",":
                self.take()
                continue
            break
        self.take("punct", ";")

    def expression(self, module):
        """One connection or assign operand, as its list of bits, most
        significant first: a net name, NAME[INDEX] for a bus bit, or a
        constant as 0 or 1."""
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression(module)
            self.take("punct", "}")
            return bits
        if token[0] == "number":
            return self.constant(self.take()[1])
        name = self.take("name")[1]
        if name not in module.nets:
            self.fail(f"net {name} is not declared in module {module.name}")
        msb, lsb = module.nets[name]
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take("number")[1])
            second = first
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take("number")[1])
            self.take("punct", "]")
            if not (min(msb, lsb) <= min(first, second) and max(first, second) <= max(msb, lsb)):
                self.fail(f"{name}[{first}:{second}] outside {name}[{msb}:{lsb}]")
        else:
            first, second = msb, lsb
            if msb == lsb == 0 and name not in module.buses:
                return [name]
        step = -1 if first >= second else 1
        return [f"{name}[{index}]" for index in range(first, second + step, step)]

    def constant(self, text):
        match = re.fullmatch(r"(\d*)'[sS]?([bBdDhH])([0-9a-fA-F_]+)", text)
        if not match:
            if re.fullmatch(r"\d+", text):
                return [str(int(text) & 1)]
            self.fail(f"constant {text} has X or Z bits")
        width = int(match.group(1) or 32)
        base = {"b": 2, "d": 10, "h": 16}[match.group(2).lower()]
        value = int(match.group(3).replace("_", ""), base)
        return [str((value >> index) & 1) for index in range(width - 1, -1, -1)]

    def assign(self, module):
        self.take("name", "assign")
        left = self.expression(module)
        self.take("punct", "=")
        right = self.expression(module)
        self.take("punct", ";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)} bits")
        module.assigns.append((left, right))

    def instance(self, module):
        master = self.take("name")[1]
        name = self.take("name")[1]
        pins = {}
        self.take("punct", "(")
        while self.peek()[1] != ")":
            self.take("punct", ".")
            pin = self.take("name")[1]
            self.take("punct", "(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take("punct", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("punct", ")")
        self.take("punct", ";")
        return Instance(master, name, pins)


def read_netlists(paths):
    """Reads one or more netlists into one table of modules by name."""
    modules = {}
    for path in paths:
        for name, module in NetlistReader(path).read().items():
            if name in modules:
                raise ParseError(f"{path}: module {name} also defined in {modules[name].path}")
            modules[name] = module
    return modules


def instances_of(modules, top, masters):
    """Hierarchical paths, as lists of instance names from top, of every
    instance whose master is in masters, through the netlists' own modules."""
    found = []

    def walk(module_name, prefix):
        for instance in modules[module_name].instances:
            path = prefix + [instance.name]
            if instance.master in masters:
                found.append((path, instance))
            elif instance.master in modules:
                walk(instance.master, path)

    walk(top, [])
    return found


def used_masters(modules, top):
    """Masters reached from top that no netlist defines, with one instance
    each for the error message, and whether any of their instances has a
    connected pin."""
    masters = {}
    seen = set()

    def walk(module_name):
        if module_name in seen:
            return
        seen.add(module_name)
        for instance in modules[module_name].instances:
            if instance.master in modules:
                walk(instance.master)
                continue
            connected = any(instance.pins.values())
            entry = masters.setdefault(instance.master, [instance.name, False])
            entry[1] = entry[1] or connected

    walk(top)
    return masters


def verilog_name(name):
    """A name as Verilog source writes it: escaped unless it is simple."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ============================================================================
# Drivers
# ============================================================================

def model_directions(text):
    """Pin directions of every module in a Verilog model text, from either
    body declarations (input A;) or ANSI port lists (input logic [3:0] a)."""
    directions = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(#;](.*?)^\s*endmodule", text, re.M | re.S):
        pins = {}
        for pin in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\])?\s*"
                               r"([A-Za-z_][A-Za-z0-9_]*)", match.group(2)):
            pins[pin.group(2)] = pin.group(1)
        directions[match.group(1)] = pins
    return directions


def driver_problems(modules, top, directions):
    """Net bits that are read but that nothing drives, and net bits with
    more than one driver, in every netlist module reached from top. In a
    four-state simulation both are X sources."""
    undriven = []
    multiple = []
    unknown = []
    seen = set()

    def pins_of(master):
        if master in modules:
            return {name: port.direction for name, port in modules[master].ports.items()}
        return directions.get(master)

    def check(name):
        if name in seen:
            return
        seen.add(name)
        module = modules[name]
        drivers = {}
        loads = {}
        for port in module.ports.values():
            bits = [port.name] if port.name not in module.buses else \
                [f"{port.name}[{index}]" for index in range(min(port.msb, port.lsb), max(port.msb, port.lsb) + 1)]
            for bit in bits:
                if port.direction == "input":
                    drivers[bit] = drivers.get(bit, 0) + 1
                else:
                    loads.setdefault(bit, f"port {port.name}")
        for left, right in module.assigns:
            for bit in left:
                drivers[bit] = drivers.get(bit, 0) + 1
            for bit in right:
                loads.setdefault(bit, "an assign")
        for instance in module.instances:
            pins = pins_of(instance.master)
            if pins is None:
                continue
            if instance.master in modules:
                check(instance.master)
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    unknown.append(f"{module.name}: {instance.name} ({instance.master}) has no pin {pin}")
                    continue
                for bit in bits:
                    if direction == "input":
                        loads.setdefault(bit, f"{instance.name}/{pin}")
                    else:
                        drivers[bit] = drivers.get(bit, 0) + 1
        for bit, load in loads.items():
            if bit in ("0", "1"):
                continue
            if drivers.get(bit, 0) == 0:
                undriven.append(f"{module.name}: {bit} (read by {load})")
        for bit, count in drivers.items():
            if count > 1:
                multiple.append(f"{module.name}: {bit} ({count} drivers)")

    check(top)
    return undriven, multiple, unknown

import gzip
import re
from pathlib import Path

CONST0 = "<const0>"
CONST1 = "<const1>"


class ParseError(Exception):
    pass


# VERILOG

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise ParseError(f"line {line}: unexpected character {match.group()!r}")
        tokens.append((kind, match.group(kind)))
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [CONST1 if value >> bit & 1 else CONST0 for bit in reversed(range(32))]
    width, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if any(character in "xXzZ?" for character in digits):
        raise ParseError(f"unknown bits in constant {literal}")
    value = int(digits, base)
    width = int(width) if width else 32
    return [CONST1 if value >> bit & 1 else CONST0 for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name to direction
        self.ranges = {}       # name to (msb, lsb)
        self.instances = []    # (cell, name, {pin: bits, msb first})
        self.assigns = []      # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        return [bit for name, kind in self.ports.items() if direction in (None, kind) for bit in self.bits(name)]


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise ParseError("unexpected end of file")
        if value is not None and token[1] != value:
            raise ParseError(f"expected {value!r}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token[1]

    def identifier(self):
        kind, value = self.peek()
        if kind not in ("name", "escaped"):
            raise ParseError(f"expected a name, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def number(self):
        kind, value = self.peek()
        if kind != "number" or "'" in value:
            raise ParseError(f"expected a number, found {value!r}")
        self.position += 1
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        first = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            second = self.number()
            self.take("]")
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.skip_group("(", ")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    lhs = self.expression(module)
                    self.take("=")
                    rhs = self.expression(module)
                    if len(lhs) != len(rhs):
                        raise ParseError(f"{module.name}: assign of {len(rhs)} bits to {len(lhs)}")
                    module.assigns.append((lhs, rhs))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise ParseError(f"{module.name}: unexpected {value!r}")

    def declaration(self, module):
        kind = self.take()
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise ParseError(f"{module.name}: instance {name} connects by position")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_verilog(path):
    path = Path(path)
    if not path.is_file():
        raise ParseError(f"{path}: no such file")
    reader = Reader(tokenize(path.read_text()))
    modules = {}
    while reader.peek()[0] is not None:
        module = reader.module()
        modules[module.name] = module
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules


# LIBERTY

LIBERTY_ITEM = re.compile(
    r'\b(cell|pin|bus|direction|function|next_state|ff|latch|statetable|clock_gating_integrated_cell)\s*([:(])\s*(?:"([^"]*)"|([^;)]*))')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}         # pin to direction
        self.functions = {}    # output pin to function
        self.state = None      # (variable, inverted variable, next_state)
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise ParseError(f"{path}: no such file")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            key, separator = match.group(1), match.group(2)
            value = (match.group(3) if match.group(3) is not None else match.group(4)).strip()
            if key == "cell" and separator == "(":
                cell = cells.setdefault(value, Cell(value))
                pin = None
            elif cell is None:
                continue
            elif key in ("pin", "bus") and separator == "(":
                pin = re.sub(r"\[.*", "", value)
            elif key == "direction" and pin:
                cell.pins.setdefault(pin, value)
            elif key == "function" and pin:
                cell.functions[pin] = value
            elif key in ("ff", "latch") and separator == "(":
                names = [name.strip() for name in value.split(",")]
                cell.state = (names[0], names[1] if len(names) > 1 else None, None)
                cell.sequential = True
                pin = None
            elif key == "next_state" and cell.state:
                cell.state = (cell.state[0], cell.state[1], value)
            elif key in ("statetable", "clock_gating_integrated_cell"):
                cell.sequential = True
    return cells


# BOOLEAN FUNCTIONS

def evaluate(function, values):
    text = function.replace("*", "&").replace("+", "|")
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*|\))\s*'", r"!\1", text)
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&|^()]|[01]", text)
    python = []
    for word in words:
        if word in values:
            python.append(str(int(values[word])))
        elif word in "01":
            python.append(word)
        elif word == "!":
            python.append(" ~")
        elif word in "&|^()":
            python.append(f" {word} ")
        else:
            raise ParseError(f"name {word} of function {function!r} has no value")
    return int(eval("".join(python), {"__builtins__": {}})) & 1


# CONNECTIVITY

class Design:

    def __init__(self, module, cells, blocks=None):
        self.module = module
        self.cells = cells
        self.blocks = blocks or {}
        self.alias = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(left, right)
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        for bit in module.port_bits("input"):
            self.drive(self.net(bit), ("port", bit))
        for bit in module.port_bits("output"):
            self.loads.setdefault(self.net(bit), []).append(("port", bit))
        for bit in (CONST0, CONST1):
            self.drive(self.net(bit), ("const", bit))
        for cell, name, pins in module.instances:
            directions = self.pin_directions(cell, name)
            connections = {}
            for pin, bits in pins.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = f"{pin}[{width - 1 - offset}]" if width > 1 or self.is_bus(cell, pin) else pin
                    net = self.net(bit)
                    connections[pin_bit] = net
                    direction = directions.get(pin)
                    if direction == "output":
                        self.drive(net, (name, pin_bit))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
                    else:
                        raise ParseError(f"{name} ({cell}): pin {pin} has no direction in the libraries")
            self.instances[name] = (cell, connections)

    def find(self, bit):
        root = bit
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(bit, bit) != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left in (CONST0, CONST1):
                left, right = right, left
            self.alias[left] = right

    def net(self, bit):
        return self.find(bit)

    def drive(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise ParseError(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def is_bus(self, cell, pin):
        block = self.blocks.get(cell)
        return block is not None and pin in block.ranges

    def pin_directions(self, cell, name):
        if cell in self.blocks:
            return self.blocks[cell].ports
        if cell in self.cells:
            return self.cells[cell].pins
        raise ParseError(f"instance {name}: cell {cell} is in no library")

    def kind(self, cell):
        if cell in self.blocks:
            return "block"
        library_cell = self.cells[cell]
        if library_cell.sequential:
            return "sequential"
        if not library_cell.functions:
            return "macro"
        return "combinational"

    def port_net(self, bit):
        return self.net(bit)

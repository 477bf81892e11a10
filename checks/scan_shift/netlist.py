# ==========================================================================
# netlist.py
# Structural Verilog reader and net connectivity
# ==========================================================================

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def width(self, name):
        return len(self.bits(name))


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            if not SIMPLE_NAME.match(value):
                value = "\\" + value
            kind = "name"
        elif kind == "other":
            raise NetlistError("unexpected character %r" % value)
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)$", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["'x"] * width
    value = int(digits, base)
    return ["'1" if (value >> index) & 1 else "'0" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return (None, None)

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise NetlistError("expected %r, found %r near token %d" % (expected, value, self.position))
        self.position += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            raise NetlistError("parameterised module %s in a netlist" % module.name)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")

        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif value in ("reg", "initial", "always", "parameter", "localparam", "specify"):
                raise NetlistError("behavioural statement %r in netlist module %s" % (value, module.name))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek()[1] == "wire":
            self.take()
        bus = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bus is not None or name not in module.ranges:
                module.ranges[name] = bus
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError("bad declaration of %s in %s" % (name, module.name))

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError("bad concatenation in %s" % module.name)
        kind, value = self.peek()
        self.take()
        if kind == "constant":
            return constant_bits(value)
        if kind == "number":
            return constant_bits("32'd" + value)
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (value, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return ["%s[%d]" % (value, msb)]
        return module.bits(value)

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError("assign of unequal widths in %s" % module.name)
            module.assigns.extend(zip(left, right))
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError("bad assign in %s" % module.name)

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            raise NetlistError("parameterised instance of %s in %s" % (cell, module.name))
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise NetlistError("positional connection on %s in %s" % (name, module.name))
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    try:
        return Parser(tokenize(text)).modules()
    except NetlistError as error:
        raise NetlistError("%s: %s" % (path, error))


# --------------------------------------------------------------------------
# Cell and macro pin directions from Verilog models
# --------------------------------------------------------------------------

MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
MODEL_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*(?:\s*,\s*(?!input|output|inout)[A-Za-z_]\w*)*)")


def read_model_pins(paths):
    """Pin directions and widths of every module in behavioural models."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        for match in MODEL_MODULE.finditer(text):
            pins = {}
            for port in MODEL_PORT.finditer(match.group(2)):
                width = 1
                if port.group(2) is not None:
                    width = abs(int(port.group(2)) - int(port.group(3))) + 1
                for name in re.split(r"\s*,\s*", port.group(4).strip()):
                    if name:
                        pins[name] = (port.group(1), width)
            cells[match.group(1)] = pins
    return cells


# --------------------------------------------------------------------------
# Connectivity of one module
# --------------------------------------------------------------------------

class Connectivity:
    """Nets of a module with their drivers.

    cell_pins maps a cell name to {pin: (direction, width)}. A cell that is
    missing from it is an error unless the instance has no connections.
    """

    def __init__(self, module, cell_pins):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)

        self.drivers = {}
        self.unknown_cells = set()

        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit))

        for inst in module.instances:
            pins = cell_pins.get(inst.cell)
            if pins is None:
                if any(inst.pins.values()):
                    self.unknown_cells.add(inst.cell)
                continue
            for pin, bits in inst.pins.items():
                if pin not in pins:
                    raise NetlistError("%s %s has no pin %s" % (inst.cell, inst.name, pin))
                direction, width = pins[pin]
                if bits and len(bits) != width:
                    raise NetlistError("%s.%s connects %d bits to %d" % (inst.name, pin, len(bits), width))
                if direction != "output":
                    continue
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else "%s[%d]" % (pin, width - 1 - offset)
                    self.drivers.setdefault(self.find(bit), []).append((inst, pin_bit))

    def find(self, bit):
        root = self.parent.get(bit, bit)
        if root != bit:
            root = self.find(root)
            self.parent[bit] = root
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net(self, inst, pin):
        bits = inst.pins.get(pin)
        if not bits:
            return None
        return self.find(bits[0])

    def net_of_bus_pin(self, inst, pin, index, width):
        bits = inst.pins.get(pin)
        if not bits:
            return None
        return self.find(bits[width - 1 - index])

    def driver(self, net):
        """The single driver of a net: ("port", bit), (inst, pin), ("const", v) or None."""
        if net is None:
            return None
        if net.startswith("'"):
            return ("const", net)
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return ("multiple", found) if found else None
        return found[0]

# Flat gate-level Verilog netlist reader for the scan checks

import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        # Bits of each pin, MSB first. A bit is a net key or a constant.
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, base):
        if base not in self.ranges:
            return [(base, None)]
        left, right = self.ranges[base]
        step = -1 if left > right else 1
        return [(base, i) for i in range(left, right + step, step)]


def constant_bits(text):
    """Bits of a sized or unsized constant, MSB first, as '0', '1', 'x' or 'z'."""
    if "'" not in text:
        value = int(text)
        return list(format(value, "032b"))
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    radix, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(radix)
    if width is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * width)
            else:
                bits.extend(format(int(digit, 16 if radix == "h" else 8 if radix == "o" else 2), f"0{width}b"))
    if size:
        bits = (["0"] * int(size) + bits)[-int(size):]
    return bits


class Parser:
    def __init__(self, text):
        text = COMMENTS.sub(" ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                raise NetlistError(f"unexpected character {match.group()!r}")
            self.tokens.append(match.group())
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def next(self):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        self.position += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            raise NetlistError(f"expected {token!r}, found {found!r} near token {self.position}")

    def skip_to_semicolon(self):
        while self.next() != ";":
            pass

    def number(self):
        token = self.next()
        if not token.isdigit():
            raise NetlistError(f"expected a number, found {token!r}")
        return int(token)

    def range(self):
        self.expect("[")
        left = self.number()
        if self.peek() == ":":
            self.next()
            right = self.number()
        else:
            right = left
        self.expect("]")
        return left, right

    def modules(self):
        modules = {}
        while self.peek() is not None:
            token = self.next()
            if token == "module":
                module = self.module()
                modules[module.name] = module
            elif token == "`timescale":
                continue
            else:
                raise NetlistError(f"unexpected {token!r} outside a module")
        return modules

    def module(self):
        module = Module(self.next())
        if self.peek() == "(":
            self.next()
            while self.peek() != ")":
                token = self.next()
                if token in DECLARATIONS:
                    raise NetlistError("ANSI port declarations are not supported")
                if token != ",":
                    module.ports.append(token)
            self.next()
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            elif token in ("parameter", "localparam", "defparam", "specify"):
                raise NetlistError(f"{token} is not supported in a gate-level netlist")
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.next()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.next()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            token = self.next()
            if token == ";":
                return
            if token == "=":
                raise NetlistError(f"declaration assignment to {name} is not supported")
            if token != ",":
                raise NetlistError(f"unexpected {token!r} in the declaration of {name}")

    def expression(self, module):
        """Bits of a net expression, MSB first."""
        token = self.peek()
        if token == "{":
            self.next()
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"unexpected {token!r} in a concatenation")
        token = self.next()
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == "[":
            left, right = self.range()
            step = -1 if left > right else 1
            return [(token, i) for i in range(left, right + step, step)]
        return module.bits(token)

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.expect("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
            module.assigns.extend(zip(left, right))
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"unexpected {token!r} in an assign")

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"parameterised instance of {master} is not supported")
        instance = Instance(self.next(), master)
        self.expect("(")
        if self.peek() != ")":
            while True:
                self.expect(".")
                pin = self.next()
                self.expect("(")
                instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.expect(")")
                if self.peek() != ",":
                    break
                self.next()
        self.expect(")")
        self.expect(";")
        module.instances.append(instance)


def read(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        modules = Parser(handle.read()).modules()
    if not modules:
        raise NetlistError("no module in the netlist")
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {tops}")
    top = modules[tops[0]]
    hierarchy = sorted({i.master for i in top.instances if i.master in modules})
    if hierarchy:
        raise NetlistError(f"the netlist is not flat: {top.name} instantiates {hierarchy[:3]}")
    return top


def net_name(bit):
    if isinstance(bit, str):
        return f"1'b{bit}"
    base, index = bit
    base = base[1:] if base.startswith("\\") else base
    return base if index is None else f"{base}[{index}]"

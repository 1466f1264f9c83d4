# ============================================================================
# netlist.py : reader of the flow's gate-level Verilog netlists
# ============================================================================

import re

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        position = found.end()
        if found.lastgroup != "space":
            result.append(found.group())
    return result


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        value = bin(int(digits))[2:]
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("x" if digit == "x" else "z") * step
            else:
                value += bin(int(digit, base))[2:].zfill(step)
    value = value.rjust(width, value[0] if value[0] in "xz" else "0")[-width:]
    return [f"1'b{bit}" for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.ports = []
        self.instances = []
        self.aliases = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and item != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{item}' near token {self.at}")
        self.at += 1
        return item

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def name(self):
        item = self.take()
        if item.startswith("\\"):
            return item[1:]
        if not re.match(r"[A-Za-z_]", item):
            raise NetlistError(f"{self.path}: expected a name, found '{item}'")
        return item

    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take("{")
            if re.match(r"^\d+$", self.peek() or "") and self.items[self.at + 1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in (item or ""):
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                item = self.take()
                depth += item == "("
                depth -= item == ")"
                if item == ")" and depth == 0:
                    break
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((name, cell, pins))

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if item in ("input", "output", "inout", "wire", "logic", ","):
                    continue
                if item == "[":
                    self.at -= 1
                    self.range()
                    continue
                module.ports.append(item)
            self.take(")")
        self.take(";")
        while True:
            item = self.peek()
            if item == "endmodule":
                self.take()
                return module
            if item in ("input", "output", "inout"):
                self.take()
                self.declaration(module, item)
            elif item in ("wire", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, "wire")
            elif item == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, self.name())


def read_netlist(path):
    with open(path) as handle:
        items = tokens(handle.read(), path)
    parser = Parser(items, path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise NetlistError(f"{path}: expected 'module', found '{parser.peek()}'")
        module = parser.module()
        modules[module.name] = module
    return modules


def read_cell_outputs(paths):
    """Output pins of every model, by cell name without its threshold suffix."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for found in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declared in re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?"
                                       r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)", found.group(2)):
                names.update(item.strip() for item in declared.split(","))
            outputs[VT_SUFFIX.sub("", found.group(1))] = names
    return outputs

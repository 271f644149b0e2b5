"""Structural Verilog netlists, flattened below a top module."""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.X)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class NetlistError(Exception):
    pass


def tokenize(text):
    text = COMMENT.sub(" ", text)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip() and not skipped.strip().startswith("`"):
            raise NetlistError(f"unexpected text {skipped.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_parenthesis(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_parenthesis()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.take()
            if value == "endmodule":
                return module
            if value in DECLARATIONS:
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, value)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            value = self.take()
            if value == ";":
                return
            if value != ",":
                raise NetlistError(f"bad declaration of {name} in {module.name}")

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_parenthesis()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                value = self.take()
                if value == "}":
                    return bits
                if value != ",":
                    raise NetlistError(f"bad concatenation in {module.name}")
        if value.startswith("'") or "'" in value:
            width, _, digits = value.partition("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            width = int(width) if width else 32
            if base == "b":
                text = digits.zfill(width)[-width:]
            else:
                text = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b").zfill(width)[-width:]
            return [f"1'b{bit}" for bit in text]
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read())).modules())
    return modules


class Design:
    """A flat view: cells by hierarchical name, nets joined across levels."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.modules = modules
        self.parent = {}
        self.cells = {}
        self.top = modules[top]
        self.expand(self.top, "", {})
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def expand(self, module, prefix, bindings):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return bindings.get(bit, prefix + bit)

        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths in {module.name}")
            for a, b in zip(left, right):
                self.join(net(a), net(b))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                child_bindings = {}
                for pin, bits in pins.items():
                    formal = child.bits(pin)
                    if len(formal) != len(bits):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits for {len(formal)}")
                    for f, b in zip(formal, bits):
                        child_bindings[f] = net(b)
                self.expand(child, path + "/", child_bindings)
            else:
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connections[pin] = net(bits[0])
                    else:
                        # a macro's bus pin, most significant bit first
                        for offset, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - offset}]"] = net(bit)
                self.cells[path] = (cell, connections)

    def net_loads(self, net):
        return self.loads.get(self.find(net), [])

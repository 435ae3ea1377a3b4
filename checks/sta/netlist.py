"""Structural Verilog as OpenROAD writes it: modules, ports, cell instances and assigns."""

import re
from pathlib import Path

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+)|(\d+)|(\S))")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise NetlistError(f"cannot read the text at {text[position:position + 40]!r}")
        position = match.end()
        escaped, word, constant, number, symbol = match.groups()
        if escaped:
            yield escaped[1:]
        elif word:
            yield word
        elif constant:
            yield constant
        elif number:
            yield number
        elif symbol:
            yield symbol


class Reader:
    def __init__(self, text):
        self.stream = tokens(text)
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, "")
        return self.ahead

    def take(self, expected=None):
        token = self.peek()
        self.ahead = None
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r}")
        return token

    def net(self):
        """A net reference: a name with an optional bit or part select, a constant or a concatenation."""
        token = self.take()
        if token == "{":
            parts = [self.net()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.net())
            self.take("}")
            return ("concat", parts)
        if "'" in token:
            return ("constant", token)
        if self.peek() == "[":
            self.take("[")
            high = self.take()
            if self.peek() == ":":
                self.take(":")
                low = self.take()
                self.take("]")
                return ("part", token, int(high), int(low))
            self.take("]")
            return f"{token}[{high}]"
        return token


def read_modules(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{path} is missing")
    reader = Reader(path.read_text())
    modules = {}
    while reader.peek():
        reader.take("module")
        module = Module(reader.take())
        reader.take("(")
        while reader.peek() != ")":
            reader.take()
        reader.take(")")
        reader.take(";")
        while reader.peek() != "endmodule":
            keyword = reader.take()
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if reader.peek() == "[":
                    reader.take("[")
                    high = int(reader.take())
                    reader.take(":")
                    low = int(reader.take())
                    reader.take("]")
                    width = (high, low)
                names = [reader.take()]
                while reader.peek() == ",":
                    reader.take(",")
                    names.append(reader.take())
                reader.take(";")
                for name in names:
                    module.widths[name] = width
                if keyword != "wire":
                    for name in names:
                        module.ports[name] = (keyword, width)
            elif keyword == "assign":
                target = reader.net()
                reader.take("=")
                source = reader.net()
                reader.take(";")
                module.assigns.append((target, source))
            else:
                instance = Instance(keyword, reader.take())
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    instance.pins[pin] = reader.net() if reader.peek() != ")" else None
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(instance)
        reader.take("endmodule")
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def bits(module, reference):
    """The single-bit net names of a connection, most significant first; None for a constant bit."""
    if reference is None:
        return []
    if isinstance(reference, str):
        width = module.widths.get(reference)
        if width is None:
            return [reference]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{reference}[{index}]" for index in range(high, low + step, step)]
    kind = reference[0]
    if kind == "concat":
        return [bit for part in reference[1] for bit in bits(module, part)]
    if kind == "part":
        _, name, high, low = reference
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    size = reference[1].split("'")[0]
    return [None] * int(size)

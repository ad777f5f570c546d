"""Read a structural Verilog netlist, as the layout flow and synthesis write it, and refuse whatever it does not read.

The scripts that judge netlists (scan_chains.py, spare_faults.py, eco_nets.py) read them here, so that none of
them can judge part of a netlist: a statement, a connection or any text that this reader does not take stops the
read with NetlistError, which names the file, the line and the statement.

It takes modules with a list of port names, declarations of inputs, outputs, inouts and wires with an optional
[msb:lsb] range, assign statements of references, constants and concatenations, and instances with named
connections only. Comments are dropped. Names are kept as written: an escaped name keeps its backslash, without
the space that ends it; plain() takes the backslash off.
"""
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=])
  | (?P<other>\S)
""", re.S | re.X)
DECLARATIONS = ("input", "output", "inout", "wire")
KEYWORDS = {"module", "endmodule", "assign"} | set(DECLARATIONS)


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Ref:
    """A reference to a net: NAME, NAME[INDEX] or NAME[MSB:LSB]."""
    def __init__(self, name, msb=None, lsb=None):
        self.name, self.msb, self.lsb = name, msb, lsb

    def text(self):
        if self.msb is None:
            return self.name
        return f"{self.name}[{self.msb}]" if self.lsb is None else f"{self.name}[{self.msb}:{self.lsb}]"


class Constant:
    """A sized or plain number; bits() gives its bits as 1'b0, 1'b1, 1'bx or 1'bz, most significant first."""
    def __init__(self, text):
        self.text_as_written = text
        compact = re.sub(r"[\s_]", "", text)
        if "'" not in compact:
            width, base, digits = 32, "d", compact
        else:
            size, rest = compact.split("'")
            rest = rest.lstrip("sS")
            width, base, digits = int(size), rest[0].lower(), rest[1:]
        if base == "d":
            if not digits.isdigit():
                raise ValueError(text)
            bits = format(int(digits), "b")
        else:
            per_digit = {"b": 1, "o": 3, "h": 4}[base]
            bits = ""
            for digit in digits.lower():
                if digit in "xz?":
                    bits += ("z" if digit == "?" else digit) * per_digit
                else:
                    bits += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{per_digit}b")
        bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
        self.bits = [f"1'b{bit}" for bit in bits]

    def text(self):
        return self.text_as_written


class Concat:
    def __init__(self, parts):
        self.parts = parts

    def text(self):
        return "{" + ", ".join(part.text() for part in self.parts) + "}"


class Instance:
    def __init__(self, master, name, connections, line):
        self.master, self.name, self.connections, self.line = master, name, connections, line


class Module:
    def __init__(self, name, path, line):
        self.name, self.path, self.line = name, path, line
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.wires = []
        self.instances = []
        self.assigns = []

    def bits(self, expression, unescape=False):
        """The bit names of a connection or assign operand, most significant first; None connects nothing.
        A declared bus without a range gives all its bits. With unescape, names lose their backslash."""
        if expression is None:
            return []
        if isinstance(expression, Constant):
            return list(expression.bits)
        if isinstance(expression, Concat):
            return [bit for part in expression.parts for bit in self.bits(part, unescape)]
        name = plain(expression.name) if unescape else expression.name
        if expression.msb is None:
            if expression.name in self.widths:
                msb, lsb = self.widths[expression.name]
            else:
                return [name]
        else:
            msb, lsb = expression.msb, expression.msb if expression.lsb is None else expression.lsb
            if expression.lsb is not None and expression.name not in self.widths:
                raise NetlistError(f"{self.path}: {expression.text()} selects bits of {expression.name}, "
                                   f"which module {self.name} does not declare as a bus")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class _Parser:
    def __init__(self, path, text):
        self.path = path
        # Comments go, their line breaks stay, so that every token keeps its line.
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.text = text
        self.tokens = []
        self.offsets = []
        line = 1
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group(kind)
            if kind != "space":
                self.tokens.append((kind, value, line))
                self.offsets.append(match.start())
            line += value.count("\n")
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", self.tokens[-1][2] if self.tokens else 1)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def statement_text(self, start):
        """The statement that starts at token START, up to its semicolon, for a message."""
        end = start
        while end < len(self.tokens) and self.tokens[end][1] not in (";", "endmodule"):
            end += 1
        if end == len(self.tokens):
            end -= 1
        text = " ".join(self.text[self.offsets[start]:self.offsets[end] + len(self.tokens[end][1])].split())
        return text if len(text) <= 100 else text[:97] + "..."

    def refuse(self, start, why):
        line = self.tokens[start][2] if start < len(self.tokens) else self.peek()[2]
        raise NetlistError(f"{self.path}:{line}: cannot read the statement '{self.statement_text(start)}' ({why})")

    def expect(self, start, value, why):
        kind, found, _ = self.take()
        if found != value or kind != "mark":
            self.refuse(start, f"{why}, '{found}' found" if found else f"{why}, the file ends")

    def identifier(self, start, what):
        kind, value, _ = self.take()
        if kind == "escaped" or (kind == "name" and value not in KEYWORDS):
            return value
        self.refuse(start, f"{what} expected, '{value}' found")

    def integer(self, start):
        kind, value, _ = self.take()
        if kind != "number" or not value.isdigit():
            self.refuse(start, f"a bit index expected, '{value}' found")
        return int(value)

    def expression(self, start):
        kind, value, _ = self.peek()
        if value == "{" and kind == "mark":
            self.take()
            parts = [self.expression(start)]
            while self.peek()[1] == ",":
                self.take()
                parts.append(self.expression(start))
            self.expect(start, "}", "'}' expected after a concatenation's parts")
            return Concat(parts)
        if kind == "number":
            self.take()
            try:
                return Constant(value)
            except (ValueError, KeyError):
                self.refuse(start, f"the number {value} is not read")
        name = self.identifier(start, "a net")
        if self.peek()[1] != "[":
            return Ref(name)
        self.take()
        msb = self.integer(start)
        lsb = None
        if self.peek()[1] == ":":
            self.take()
            lsb = self.integer(start)
        self.expect(start, "]", "']' expected after a bit index")
        return Ref(name, msb, lsb)

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            start = self.position
            kind, value, line = self.take()
            if value != "module" or kind != "name":
                self.refuse(start, f"'module' expected, '{value}' found")
            module = Module(self.identifier(start, "a module name"), self.path, line)
            if self.peek()[1] == "(":
                self.take()
                if self.peek()[1] != ")":
                    module.ports.append(self.identifier(start, "a port name"))
                    while self.peek()[1] == ",":
                        self.take()
                        module.ports.append(self.identifier(start, "a port name"))
                self.expect(start, ")", "')' expected after the port names")
            self.expect(start, ";", "';' expected after the module header")
            while True:
                start = self.position
                kind, value, line = self.peek()
                if kind == "end":
                    raise NetlistError(f"{self.path}:{module.line}: module {module.name} has no endmodule")
                if kind == "name" and value == "endmodule":
                    self.take()
                    break
                if kind == "name" and value in DECLARATIONS:
                    self.declaration(start, module)
                elif kind == "name" and value == "assign":
                    self.take()
                    left = self.expression(start)
                    self.expect(start, "=", "'=' expected")
                    right = self.expression(start)
                    self.expect(start, ";", "';' expected after one net, constant or concatenation")
                    if not isinstance(left, Ref):
                        self.refuse(start, "the left side is not a net")
                    module.assigns.append((left, right, line))
                else:
                    self.instance(start, module)
            found.append(module)
        return found

    def declaration(self, start, module):
        kind = self.take()[1]
        width = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.integer(start)
            self.expect(start, ":", "':' expected in a range [msb:lsb]")
            lsb = self.integer(start)
            self.expect(start, "]", "']' expected after a range")
            width = (msb, lsb)
        names = [self.identifier(start, "a name")]
        while self.peek()[1] == ",":
            self.take()
            names.append(self.identifier(start, "a name"))
        self.expect(start, ";", "';' or ',' expected after a declared name")
        for name in names:
            if width:
                module.widths[name] = width
            if kind == "wire":
                module.wires.append(name)
            else:
                module.directions[name] = kind

    def instance(self, start, module):
        line = self.peek()[2]
        master = self.identifier(start, "a cell or module name")
        name = self.identifier(start, "an instance name")
        self.expect(start, "(", "'(' expected before an instance's connections")
        connections = {}
        if self.peek()[1] != ")":
            while True:
                self.expect(start, ".", "a connection by name, .PIN(NET), expected")
                pin = self.identifier(start, "a pin name")
                self.expect(start, "(", "'(' expected after a pin name")
                expression = None if self.peek()[1] == ")" else self.expression(start)
                self.expect(start, ")", "')' expected after a pin's net, constant or concatenation")
                if pin in connections:
                    self.refuse(start, f"pin {pin} is connected twice")
                connections[pin] = expression
                if self.peek()[1] != ",":
                    break
                self.take()
        self.expect(start, ")", "')' expected after the connections")
        self.expect(start, ";", "';' expected after an instance")
        module.instances.append(Instance(master, name, connections, line))


def read(paths):
    """Every module of the files, by name. A module defined twice is refused."""
    modules = {}
    for path in [paths] if isinstance(paths, str) else paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"{path}: {error.strerror}")
        for module in _Parser(path, text).modules():
            if module.name in modules:
                raise NetlistError(f"{path}:{module.line}: module {module.name} is defined again "
                                   f"({modules[module.name].path}:{modules[module.name].line})")
            modules[module.name] = module
    return modules


def read_module(path, top):
    """The module TOP of a netlist file; the file's other modules are read too, so that nothing in it is left unread."""
    modules = read(path)
    if top not in modules:
        raise NetlistError(f"{path} holds no module {top}")
    return modules[top]

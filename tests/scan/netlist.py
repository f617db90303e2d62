"""Reader of flat structural Verilog netlists, as the placer and router write them."""

import re
from collections import defaultdict

TOKEN = re.compile(
    r"""\s+
      | //[^\n]*
      | /\*.*?\*/
      | (?P<escaped>\\\S+)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<symbol>[()\[\]{};,.:=\#])
      | (?P<other>\S)""",
    re.S | re.X,
)

DIRECTIONS = ("input", "output", "inout")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "other":
            raise ValueError(f"unexpected character {value!r} at offset {match.start()}")
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


class Stream:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise ValueError("unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value


def port_directions(text):
    """Pin directions of every module in a Verilog model file: {module: {pin: direction}}."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    declaration = re.compile(r"\b(input|output|inout)\b(.*?)(?=\b(?:input|output|inout)\b|[;)])", re.S)
    result = {}
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", text, re.S | re.M):
        pins = {}
        for direction, names in declaration.findall(match.group(2)):
            names = re.sub(r"\[[^\]]*\]", " ", names)
            for name in re.findall(r"[A-Za-z_]\w*", names):
                if name not in ("reg", "wire", "logic", "signed"):
                    pins[name] = direction
        result[match.group(1)] = pins
    return result


def parse_range(stream):
    stream.take("[")
    msb = int(stream.take())
    stream.take(":")
    lsb = int(stream.take())
    stream.take("]")
    return msb, lsb


def range_bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Netlist:
    """One flat module: ports, instances and the nets on their pins, one net per bit."""

    def __init__(self, path):
        self.ports = {}         # bit name -> direction
        self.instances = {}     # name -> master
        self.pins = {}          # name -> {pin: [bit net, ...]}
        self.widths = {}        # bus name -> (msb, lsb)
        self.alias = {}
        self.name = None
        self.parse(Stream(open(path).read()))

    def parse(self, stream):
        while stream.peek() != "module":
            stream.take()
        stream.take("module")
        self.name = stream.take()
        stream.take("(")
        while stream.take() != ")":
            pass
        stream.take(";")
        while stream.peek() != "endmodule":
            word = stream.take()
            if word in DIRECTIONS or word in ("wire", "tri", "supply0", "supply1"):
                self.parse_declaration(stream, word)
            elif word == "assign":
                self.parse_assign(stream)
            else:
                self.parse_instance(stream, word)

    def parse_declaration(self, stream, word):
        bounds = parse_range(stream) if stream.peek() == "[" else None
        while True:
            name = stream.take()
            if bounds:
                self.widths[name] = bounds
            if word in DIRECTIONS:
                bits = [f"{name}[{bit}]" for bit in range_bits(*bounds)] if bounds else [name]
                for bit in bits:
                    self.ports[bit] = word
            if stream.take() == ";":
                return

    def parse_expression(self, stream):
        """Bit nets of a connection, most significant first; constants are '1'b0' or '1'b1'."""
        if stream.peek() == "{":
            stream.take()
            bits = []
            while True:
                bits.extend(self.parse_expression(stream))
                if stream.take() == "}":
                    return bits
        word = stream.take()
        if "'" in word or word.isdigit():
            return self.constant_bits(word)
        if stream.peek() == "[":
            stream.take()
            msb = int(stream.take())
            if stream.peek() == ":":
                stream.take()
                lsb = int(stream.take())
                stream.take("]")
                return [f"{word}[{bit}]" for bit in range_bits(msb, lsb)]
            stream.take("]")
            return [f"{word}[{msb}]"]
        if word in self.widths:
            return [f"{word}[{bit}]" for bit in range_bits(*self.widths[word])]
        return [word]

    @staticmethod
    def constant_bits(word):
        if "'" not in word:
            return [f"1'b{bit}" for bit in format(int(word), "032b")]
        size, value = word.split("'")
        base = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        width = int(size) if size else 32
        if base == "b":
            text = digits
        elif base == "h":
            text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
        elif base == "o":
            text = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
        else:
            text = format(int(digits), "b")
        text = text.rjust(width, "0")[-width:]
        return [f"1'b{bit.lower()}" for bit in text]

    def parse_assign(self, stream):
        left = self.parse_expression(stream)
        stream.take("=")
        right = self.parse_expression(stream)
        stream.take(";")
        if len(left) != len(right):
            raise ValueError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.alias[target] = source

    def parse_instance(self, stream, master):
        if stream.peek() == "#":
            raise ValueError(f"parameters on an instance of {master} are not expected in a netlist")
        name = stream.take()
        stream.take("(")
        pins = {}
        while stream.peek() != ")":
            stream.take(".")
            pin = stream.take()
            stream.take("(")
            pins[pin] = [] if stream.peek() == ")" else self.parse_expression(stream)
            stream.take(")")
            if stream.peek() == ",":
                stream.take()
        stream.take(")")
        stream.take(";")
        if name in self.instances:
            raise ValueError(f"instance {name} appears twice")
        self.instances[name] = master
        self.pins[name] = pins

    def resolve(self, net):
        seen = set()
        while net in self.alias:
            if net in seen:
                raise ValueError(f"assign loop through {net}")
            seen.add(net)
            net = self.alias[net]
        return net

    def connectivity(self, directions):
        """Drivers and loads of every net as (instance, pin), with None for a port of the module."""
        drivers = defaultdict(list)
        loads = defaultdict(list)
        for port, direction in self.ports.items():
            net = self.resolve(port)
            if direction == "input":
                drivers[net].append((None, port))
            elif direction == "output":
                loads[net].append((None, port))
        for name, master in self.instances.items():
            if master not in directions:
                raise ValueError(f"no model gives the pins of {master} ({name})")
            for pin, bits in self.pins[name].items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"{master} has no pin {pin} ({name})")
                for bit in bits:
                    net = self.resolve(bit)
                    if direction == "output":
                        drivers[net].append((name, pin))
                    else:
                        loads[net].append((name, pin))
        return drivers, loads

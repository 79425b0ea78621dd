import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        found = []
        for name in self.port_order:
            if direction is None or self.directions.get(name) == direction:
                found.extend(self.bits(name))
        return found


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read netlist near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        found.append(match.group(kind))
    return found


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "s":
        base = value[1].lower()
        digits = value[2:].replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * per_digit if digit in "xXzZ?" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Reader:
    def __init__(self, words):
        self.words = words
        self.index = 0

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            raise ValueError(f"expected {expected!r}, found {word!r} (token {self.index})")
        self.index += 1
        return word

    def range(self):
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        else:
            lsb = msb
        self.take("]")
        return msb, lsb

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        word = self.take()
        if re.match(r"\d", word):
            return constant_bits(word)
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(word)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(tokens(handle.read()))
        while reader.peek() is not None:
            reader.take("module")
            module = Module(reader.take())
            if reader.peek() == "(":
                reader.take("(")
                while reader.peek() != ")":
                    word = reader.take()
                    if word != ",":
                        module.port_order.append(word)
                reader.take(")")
            reader.take(";")
            while reader.peek() != "endmodule":
                word = reader.take()
                if word in ("input", "output", "inout", "wire", "reg", "tri"):
                    width = reader.range() if reader.peek() == "[" else None
                    while True:
                        name = reader.take()
                        if word != "wire" and word != "reg" and word != "tri":
                            module.directions[name] = word
                        if width is not None:
                            module.ranges[name] = width
                        if reader.peek() == ",":
                            reader.take(",")
                            continue
                        reader.take(";")
                        break
                elif word == "assign":
                    target = reader.expression(module)
                    reader.take("=")
                    source = reader.expression(module)
                    reader.take(";")
                    module.assigns.extend(zip(target, source[-len(target):]))
                else:
                    if reader.peek() == "#":
                        raise ValueError(f"parameterized instance of {word} is not expected in a netlist")
                    instance = Instance(word, reader.take())
                    reader.take("(")
                    while reader.peek() != ")":
                        if reader.peek() == ",":
                            reader.take(",")
                            continue
                        reader.take(".")
                        pin = reader.take()
                        reader.take("(")
                        bits = [] if reader.peek() == ")" else reader.expression(module)
                        reader.take(")")
                        instance.pins[pin] = bits
                    reader.take(")")
                    reader.take(";")
                    module.instances.append(instance)
            reader.take("endmodule")
            modules[module.name] = module
    return modules


def pin_bits(instance, modules):
    """(pin bit name, net, is output) for every connected bit of an instance."""
    child = modules.get(instance.cell)
    for pin, nets in instance.pins.items():
        if child is not None:
            names = child.bits(pin)
            output = child.directions.get(pin) == "output"
        else:
            names = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
            output = pin in OUTPUT_PINS
        for name, net in zip(names, nets[-len(names):]):
            yield name, net, output


def reference(module, net):
    if net.startswith("\\"):
        return net + " "
    return net


def write(path, module, modules, keep, dropped_pins, header):
    """Writes a module with only the kept instances, each without the pins
    that dropped_pins(instance) names."""
    used = set()
    body = []
    for instance in module.instances:
        if id(instance) not in keep:
            continue
        drop = dropped_pins(instance)
        connections = []
        for pin, nets in instance.pins.items():
            if pin in drop or not nets:
                continue
            if len(nets) == 1:
                text = reference(module, nets[0])
            else:
                text = "{" + ", ".join(reference(module, net) for net in nets) + "}"
            used.update(nets)
            connections.append(f".{pin}({text})")
        body.append(f" {instance.cell} {reference(module, instance.name)}({', '.join(connections)});")
    for target, source in module.assigns:
        if target in keep or source in keep:
            used.update((target, source))
            body.append(f" assign {reference(module, target)} = {reference(module, source)};")
    ports = set(module.port_bits())
    lines = [header, f"module {module.name} ({', '.join(module.port_order)});"]
    for name in module.port_order:
        width = module.ranges.get(name)
        lines.append(f" {module.directions[name]} " + (f"[{width[0]}:{width[1]}] " if width else "") + f"{name};")
    for net in sorted(used):
        if net not in ports and not re.match(r"\d*'", net):
            lines.append(f" wire {reference(module, net)};")
    lines.extend(body)
    lines.append("endmodule")
    with open(path, "a") as handle:
        handle.write("\n".join(lines) + "\n")

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    # net to the (instance, pin) pairs on it
    def connections(self):
        table = {}
        for instance in self.instances:
            for pin, bit in instance.pins.items():
                table.setdefault(self.net(bit), []).append((instance, pin))
        return table


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def unescape(token):
    return token[1:] if token.startswith("\\") else token


# modules of a flat netlist as OpenROAD writes it. pin_widths gives the bit
# names of the bus pins of a cell, most significant first
def read(path, pin_widths=None):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    pin_widths = pin_widths or {}
    modules = {}
    position = 0

    def expect(text):
        nonlocal position
        if tokens[position] != text:
            raise NetlistError(f"{path}: expected '{text}', found '{tokens[position]}' at token {position}")
        position += 1

    def take_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        high = int(tokens[position + 1])
        low = int(tokens[position + 3])
        expect("[")
        position += 1
        expect(":")
        position += 1
        expect("]")
        return high, low

    def take_bits(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.extend(take_bits(module))
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = bin(int(value[1:].replace("_", ""), base))[2:].zfill(int(width))[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        name = unescape(token)
        position += 1
        if tokens[position] == "[" and not token.startswith("\\"):
            index = tokens[position + 1]
            if tokens[position + 2] != "]":
                raise NetlistError(f"{path}: part select of {name} at token {position}")
            position += 3
            return [f"{name}[{index}]"]
        return module.bits(name)

    while position < len(tokens):
        expect("module")
        module = Module(unescape(tokens[position]))
        while tokens[position] != ";":
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = take_range()
                while tokens[position] != ";":
                    name = unescape(tokens[position])
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        for bit in module.bits(name):
                            module.ports[bit] = keyword
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                position += 1

            elif keyword == "assign":
                position += 1
                left = take_bits(module)
                expect("=")
                right = take_bits(module)
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.aliases[target] = source

            else:
                cell = keyword
                name = unescape(tokens[position + 1])
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    bits = [] if tokens[position] == ")" else take_bits(module)
                    expect(")")

                    # a bus pin of a cell whose ports are not given is taken as [n-1:0]
                    names = pin_widths.get(cell, {}).get(pin)
                    if names is None:
                        names = [f"{pin}[{index}]" for index in reversed(range(len(bits)))] if len(bits) > 1 else [pin]
                    if len(bits) > 1 or len(names) > 1:
                        if len(bits) != len(names):
                            raise NetlistError(f"{path}: {name}.{pin} has {len(bits)} bits, {cell} has {len(names)}")
                        pins.update(zip(names, bits))
                    elif bits:
                        pins[pin] = bits[0]
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append(Instance(cell, name, pins))
        position += 1
        modules[module.name] = module
    return modules


# bit names of every bus port, as pin_widths for instances of the module
def port_bits(module):
    widths = {}
    for name in module.ranges:
        if any(bit in module.ports for bit in module.bits(name)):
            widths[name] = module.bits(name)
    return widths

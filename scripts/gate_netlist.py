# Structural netlist reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.drivers = {}
        self.loads = {}


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def expect(stream, wanted):
    token = next(stream)
    if token != wanted:
        raise NetlistError(f"expected '{wanted}', found '{token}'")


# Read one bit-level net expression: a name, a bit select or a constant
def net_terms(stream, first):
    if first == "{":
        terms = []
        token = next(stream)
        while token != "}":
            if token != ",":
                part, token = net_terms(stream, token)
                terms.extend(part)
            else:
                token = next(stream)
        return terms, next(stream)
    if "'" in first:
        return [first], next(stream)
    token = next(stream)
    if token == "[":
        index = next(stream)
        close = next(stream)
        if close == ":":
            raise NetlistError(f"part select on {first} is not read")
        return [f"{first}[{index}]"], next(stream)
    return [first], token


def read_declaration(stream, module, kind):
    token = next(stream)
    msb = lsb = None
    if token == "[":
        msb = int(next(stream))
        expect(stream, ":")
        lsb = int(next(stream))
        expect(stream, "]")
        token = next(stream)
    while True:
        if kind in ("input", "output", "inout"):
            width = 1 if msb is None else abs(msb - lsb) + 1
            module.ports[token] = (kind, msb, lsb, width)
        token = next(stream)
        if token == ";":
            return
        if token != ",":
            raise NetlistError(f"unexpected '{token}' in a declaration of {module.name}")
        token = next(stream)


def read_instance(stream, module, cell):
    name = next(stream)
    expect(stream, "(")
    pins = {}
    token = next(stream)
    while token != ")":
        if token == ",":
            token = next(stream)
            continue
        if token != ".":
            raise NetlistError(f"instance {name} of {cell} is not connected by name")
        pin = next(stream)
        expect(stream, "(")
        token = next(stream)
        if token == ")":
            pins[pin] = []
        else:
            terms, token = net_terms(stream, token)
            if token != ")":
                raise NetlistError(f"unexpected '{token}' on pin {pin} of {name}")
            pins[pin] = terms
        token = next(stream)
    expect(stream, ";")
    module.instances.append((cell, name, pins))


def read_module(stream, name):
    module = Module(name)
    token = next(stream)
    if token == "(":
        while token != ")":
            token = next(stream)
        expect(stream, ";")
    elif token != ";":
        raise NetlistError(f"unexpected '{token}' after module {name}")
    while True:
        token = next(stream)
        if token == "endmodule":
            return module
        if token in ("input", "output", "inout", "wire"):
            read_declaration(stream, module, token)
        elif token == "assign":
            raise NetlistError(f"assign statement in {name} is not read")
        else:
            read_instance(stream, module, token)


# Read every module of a netlist file
def read_netlist(path):
    modules = {}
    with open(path) as source:
        stream = tokens(source.read())
    for token in stream:
        if token != "module":
            raise NetlistError(f"{path}: unexpected '{token}' outside a module")
        name = next(stream)
        modules[name] = read_module(stream, name)
    return modules


def port_bits(module, port):
    kind, msb, lsb, width = module.ports[port]
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def flavour(cell):
    match = FLAVOUR.search(cell)
    return match.group(1) if match else None


# Index each net's driving pin and loads, given each cell's output pins
def index_nets(module, outputs_of):
    module.drivers = {}
    module.loads = {}
    for cell, name, pins in module.instances:
        outputs = outputs_of(cell)
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                key = (name, pin, position, cell)
                if pin in outputs:
                    if net in module.drivers:
                        raise NetlistError(f"net {net} of {module.name} has two drivers")
                    module.drivers[net] = key
                else:
                    module.loads.setdefault(net, []).append(key)

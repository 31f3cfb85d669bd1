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
        self.wires = {}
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
        else:
            module.wires[token] = (msb, lsb)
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


# Map each bit of a submodule's port to the net on an instance pin
def pin_nets(module, port, nets):
    bits = port_bits(module, port)
    if len(nets) != len(bits):
        raise NetlistError(f"pin {port} of {module.name} has {len(bits)} bits, connected to {len(nets)} nets")
    return dict(zip(bits, nets))


# Fan-in of one module's output bits, given what each submodule needs
# Returns the kept instances, the module's own input bits reached and the
# output bits asked of each submodule.
def module_fan_in(module, wanted, modules, outputs_of, inputs_needed, cut):
    kept = set()
    reached = set()
    asked = {}
    seen = set()
    pending = list(wanted)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            reached.add(net)
            continue
        name, pin, position, cell = driver
        cell_pins = module.by_name[name][1]
        if cell in modules:
            submodule = modules[cell]
            asked.setdefault(cell, set()).add(port_bits(submodule, pin)[position])
            if name not in kept:
                kept.add(name)
                for port, nets in cell_pins.items():
                    if submodule.ports[port][0] == "input":
                        connected = pin_nets(submodule, port, nets)
                        pending.extend(net for bit, net in connected.items() if bit in inputs_needed.get(cell, ()))
            continue
        if name in kept:
            continue
        kept.add(name)
        outputs = outputs_of(cell)
        for cell_pin, nets in cell_pins.items():
            if cell_pin not in outputs and not cut(cell, cell_pin):
                pending.extend(nets)
    return kept, reached, asked


# Cut a level down to the cells that drive the given output bits of its top
# Submodules are cut to the union of what their instances need, so the walk
# repeats until no module needs more. Every module must be indexed first.
def fan_in_cone(modules, top, wanted, outputs_of, cut):
    needs = {top: set(wanted)}
    inputs_needed = {}
    while True:
        cones = {}
        grown = False
        for name in list(needs):
            module = modules[name]
            kept, reached, asked = module_fan_in(module, needs[name], modules, outputs_of, inputs_needed, cut)
            cones[name] = kept
            inputs = {net for net in reached if re.sub(r"\[\d+\]$", "", net) in module.ports}
            if not inputs <= inputs_needed.get(name, set()):
                inputs_needed.setdefault(name, set()).update(inputs)
                grown = True
            for cell, bits in asked.items():
                if not bits <= needs.get(cell, set()):
                    needs.setdefault(cell, set()).update(bits)
                    grown = True
        if not grown:
            break

    cut_modules = {}
    for name, kept in cones.items():
        module = modules[name]
        cone = Module(name)
        cone.ports = dict(module.ports)
        cone.wires = module.wires
        for cell, instance, pins in module.instances:
            if instance not in kept:
                continue
            if cell in modules:
                pins = {pin: nets for pin, nets in pins.items()
                        if any(bit in needs.get(cell, ()) or bit in inputs_needed.get(cell, ())
                               for bit in port_bits(modules[cell], pin))}
            else:
                pins = {pin: ["1'b0"] * len(nets) if cut(cell, pin) else nets for pin, nets in pins.items()}
            cone.instances.append((cell, instance, pins))
        cut_modules[name] = cone
    return cut_modules


SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def declaration_range(msb, lsb):
    return "" if msb is None else f"[{msb}:{lsb}] "


# Write modules as a structural netlist
def write_netlist(path, modules):
    with open(path, "w") as target:
        for module in modules:
            declared = dict(module.wires)
            declared.update({port: (msb, lsb) for port, (_, msb, lsb, _) in module.ports.items()})
            wires = {}

            # name one net, declaring the wire it needs
            def reference(net):
                if "'" in net:
                    return net
                if net in declared:
                    if net not in module.ports:
                        wires[net] = declared[net]
                    return verilog_name(net)
                match = re.match(r"^(.*)\[(\d+)\]$", net)
                if match and match.group(1) in declared and declared[match.group(1)][0] is not None:
                    base = match.group(1)
                    if base not in module.ports:
                        wires[base] = declared[base]
                    return f"{verilog_name(base)}[{match.group(2)}]"
                wires[net] = (None, None)
                return verilog_name(net)

            body = []
            for cell, instance, pins in module.instances:
                connections = []
                for pin, nets in pins.items():
                    terms = [reference(net) for net in nets]
                    text = terms[0] if len(terms) == 1 else "{" + ", ".join(terms) + "}" if terms else ""
                    connections.append(f".{pin}({text})")
                body.append(f" {cell} {verilog_name(instance)} ({', '.join(connections)});\n")

            target.write(f"module {verilog_name(module.name)} ({', '.join(verilog_name(port) for port in module.ports)});\n")
            for port, (kind, msb, lsb, _) in module.ports.items():
                target.write(f" {kind} {declaration_range(msb, lsb)}{verilog_name(port)};\n")
            for wire, (msb, lsb) in wires.items():
                target.write(f" wire {declaration_range(msb, lsb)}{verilog_name(wire)};\n")
            target.writelines(body)
            target.write("endmodule\n\n")

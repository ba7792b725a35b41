"""Flat gate-level netlists as written by the layout's write_verilog, with pin directions from LEF."""

import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|\[\d+:\d+\]|[(){},;.=]")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        return [f"{name}[{i}]" for i in range(width)]


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                    directions[master] = {}
                elif fields[0] == "PIN" and master:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = fields[1].lower()
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return directions


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def tokens(path):
    with open(path) as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    position = 0
    for match in TOKEN.finditer(source):
        if source[position:match.start()].strip():
            raise NetlistError(f"{path}: cannot read '{source[position:match.start()].strip()[:40]}'")
        position = match.end()
        yield match.group(0)
    if source[position:].strip():
        raise NetlistError(f"{path}: cannot read the end of the file")


def read_netlist(path, directions):
    stream = list(tokens(path))
    modules = {}
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise NetlistError(f"{path}: the file ends inside a statement")
        token = stream[index]
        index += 1
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token}'")
        return token

    def connection():
        token = take()
        if token != "{":
            return [unescape(token)]
        bits = []
        while True:
            bits.append(unescape(take()))
            separator = take()
            if separator == "}":
                return bits
            if separator != ",":
                raise NetlistError(f"{path}: expected ',' or '}}' in a concatenation, found '{separator}'")

    while index < len(stream):
        take("module")
        module = Module(unescape(take()))
        modules[module.name] = module
        take("(")
        while take() != ")":
            pass
        take(";")

        while True:
            keyword = take()
            if keyword == "endmodule":
                break

            # Declarations
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                token = take()
                if token.startswith("["):
                    high, low = map(int, token[1:-1].split(":"))
                    if low != 0:
                        raise NetlistError(f"{path}: bus {token} does not end at 0")
                    width = high + 1
                    token = take()
                while True:
                    if keyword != "wire":
                        module.ports[unescape(token)] = (keyword, width)
                    if take() == ";":
                        break
                    token = take()
                continue

            # Aliases
            if keyword == "assign":
                target = unescape(take())
                take("=")
                source = unescape(take())
                take(";")
                alias = Instance("assign", f"assign {target}")
                alias.pins = {"A": [source], "Y": [target]}
                module.instances[alias.name] = alias
                continue

            # Cells, macros and partitions
            instance = Instance(keyword, unescape(take()))
            take("(")
            token = take()
            while token != ")":
                if token != ".":
                    raise NetlistError(f"{path}: {instance.name}: expected a pin, found '{token}'")
                pin = take()
                take("(")
                nets = connection() if stream[index] != ")" else []
                take(")")
                instance.pins[pin] = nets
                token = take()
                if token == ",":
                    token = take()
            take(";")
            module.instances[instance.name] = instance

        connect(module, modules, directions, path)
    return modules


def pin_direction(master, pin, modules, directions):
    if master == "assign":
        return "output" if pin == "Y" else "input"
    if master in modules:
        return modules[master].ports[re.sub(r"\[\d+\]$", "", pin)][0]
    try:
        return directions[master][pin]
    except KeyError:
        raise NetlistError(f"no direction for pin {pin} of {master}") from None


def connect(module, modules, directions, path):
    for name, (direction, width) in module.ports.items():
        for bit in module.port_bits(name):
            if direction == "input":
                module.drivers[bit] = ("port", bit)
            else:
                module.loads.setdefault(bit, []).append(("port", bit))

    for instance in module.instances.values():
        expanded = {}
        for pin, nets in instance.pins.items():
            if len(nets) == 1:
                expanded[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    expanded[f"{pin}[{len(nets) - 1 - offset}]"] = net
        instance.pins = expanded
        for pin, net in expanded.items():
            if re.fullmatch(r"\d+'[bh].*", net):
                continue
            if pin_direction(instance.master, pin, modules, directions) == "output":
                if net in module.drivers:
                    raise NetlistError(f"{path}: net {net} has two drivers")
                module.drivers[net] = (instance.name, pin)
            else:
                module.loads.setdefault(net, []).append((instance.name, pin))

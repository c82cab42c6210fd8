import re
from pathlib import Path

# Gate-level Verilog as the layout tool writes it: port and wire declarations, and cell or
# module instances with named connections of nets, bits and concatenations.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxzXZ_]+|\d+|\S")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
SCAN_FLOPS = ("sg13g2_sdfrbp_",)
FLOPS = ("sg13g2_dfrbp_", "sg13g2_sdfrbp_")


def tokens(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []


def parse(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise SystemExit(f"FAIL: no netlist {path}")
        stream = list(tokens(path))
        at = 0

        def take():
            nonlocal at
            at += 1
            return stream[at - 1]

        def bits(module):
            token = take()
            if token == "{":
                found = []
                while True:
                    found += bits(module)
                    if take() == "}":
                        return found
            if "'" in token:
                width, value = token.split("'")
                digits = bin(int(value[1:], {"b": 2, "d": 10, "h": 16}[value[0]]))[2:].zfill(int(width))
                return [f"1'b{digit}" for digit in digits]
            if stream[at] == "[":
                take()
                index = take()
                take()
                return [f"{token}[{index}]"]
            msb, lsb = module.widths.get(token, (None, None))
            if msb is None:
                return [token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]

        module = None
        while at < len(stream):
            token = take()
            if token == "module":
                module = Module(take())
                modules[module.name] = module
                while take() != ";":
                    pass
            elif token == "endmodule":
                module = None
            elif token in ("input", "output", "wire", "inout"):
                width = (None, None)
                if stream[at] == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                    width = (msb, lsb)
                while True:
                    name = take()
                    module.widths[name] = width
                    if token != "wire":
                        module.ports.append(name)
                    if take() == ";":
                        break
            elif module is not None and token != ";":
                master, name = token, take()
                take()
                pins = {}
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    pin = take()
                    take()
                    pins[pin] = [] if stream[at] == ")" else bits(module)
                    take()
                take()
                module.instances.append((master, name, pins))
    return modules


def flatten(modules, top):
    # Returns the leaf cells as (master, path, {pin: net}), and the net on each port bit of
    # each module instance (path/port[bit]), with every net named as in the top.
    cells = []
    boundaries = {}

    def walk(module, prefix, alias):
        def net(name):
            return alias.get(name, name if name.startswith("1'b") else prefix + name)

        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                inner = {}
                for port in child.ports:
                    msb, lsb = child.widths[port]
                    if msb is None:
                        names = [port]
                    else:
                        step = -1 if msb >= lsb else 1
                        names = [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
                    for bit, outer in zip(names, pins.get(port, [])):
                        inner[bit] = net(outer)
                        boundaries[f"{prefix}{name}/{bit}"] = inner[bit]
                walk(child, f"{prefix}{name}/", inner)
            else:
                cells.append((master, prefix + name, {pin: net(bits[0]) for pin, bits in pins.items() if bits}))

    walk(modules[top], "", {})
    return cells, boundaries

# ----------------------------------------------------------------------------
# netlist.py : structural netlist reader and gate-level file lists
# ----------------------------------------------------------------------------

import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFHx\d")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    size, value = token.split("'", 1)
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    width = int(size)
    if any(c in "xXzZ" for c in digits):
        return ["constx"] * width
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"const{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def name(self):
        token = self.take()
        return token.rstrip() if token.startswith("\\") else token

    def range(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() == "[":
            high, low = self.range()
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return module.port_bits(name)

    def declaration(self, module, kind):
        width = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.name()
            if width is not None:
                module.widths[name] = width
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.skip_to(")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    kind = token
                    while self.peek() in ("wire", "reg", "logic", "signed"):
                        self.take()
                    width = self.range() if self.peek() == "[" else None
                    name = self.name()
                    module.directions[name] = kind
                    if width is not None:
                        module.widths[name] = width
                    module.ports.append(name)
                elif token != ",":
                    module.ports.append(token.rstrip())
            self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                module.assigns.extend(zip(left, right))
            elif token in ("supply0", "supply1", "tri", "parameter", "localparam"):
                self.skip_to(";")
            else:
                self.instance(module, token)


def read_netlist(path):
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        token = parser.take()
        if token == "module":
            module = parser.module()
            modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def model_ports(paths):
    """Pin directions of every module in the model files, by module name."""
    ports = {}
    header = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(\((.*?)\))?\s*;(.*?)\bendmodule", re.S)
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*([^;()]*)")
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in header.finditer(text):
            pins = {}
            for part in (match.group(3) or "", match.group(4)):
                for kind, _, names in declaration.findall(part):
                    for name in re.split(r"[,\s]+", names.strip()):
                        if re.fullmatch(r"[A-Za-z_]\w*", name):
                            pins[name] = kind
            ports[match.group(1)] = pins
    return ports


def kit_models(platform_dir):
    folder = os.path.join(platform_dir, "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(folder, "empty.v"))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing or len(files) < 6:
        raise NetlistError(f"kit cell models missing in {folder}")
    return files


def flavour_wrappers(cells, ports, path):
    """Writes L and SL cells as wrappers of their RVT models."""
    lines = []
    for cell in sorted(cells):
        match = CELL_SUFFIX.match(cell)
        if not match or match.group(2) == "R" or cell in ports:
            continue
        base = f"{match.group(1)}_ASAP7_75t_R"
        if base not in ports:
            raise NetlistError(f"no model for {cell}")
        pins = ports[base]
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin, kind in pins.items():
            lines.append(f"  {kind} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {base} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
        ports[cell] = pins
    with open(path, "w") as handle:
        handle.write("// generated: threshold flavours mapped to the RVT models\n\n")
        handle.write("\n".join(lines))


def used_cells(modules):
    return {cell for module in modules.values() for cell, _ in module.instances.values()}


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Connectivity:
    """Loads and drivers of every bit net of one module."""

    def __init__(self, module, ports):
        self.module = module
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            directions = ports.get(cell)
            if directions is None:
                raise NetlistError(f"{module.name}: no model or module for cell {cell} ({name})")
            for pin, bits in pins.items():
                kind = directions.get(pin)
                if kind is None:
                    raise NetlistError(f"{module.name}: {cell} has no pin {pin} ({name})")
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if kind == "output":
                        self.drivers.setdefault(bit, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
            self.drivers.setdefault(left, []).append(("assign", right))

    def net_of(self, instance, pin_bit):
        cell, pins = self.module.instances[instance]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit)
        if match and match.group(1) in pins and len(pins[match.group(1)]) > 1:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        bits = pins.get(pin_bit)
        return bits[0] if bits else None

    def cell(self, instance):
        return self.module.instances[instance][0]

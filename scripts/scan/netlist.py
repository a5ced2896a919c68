# ======================================================================
# netlist.py               Strict reader of flat gate-level netlists
# ======================================================================

import pathlib
import re


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)


class Token:
    __slots__ = ("kind", "text", "start", "end", "line")

    def __init__(self, kind, text, start, end, line):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end
        self.line = line


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise NetlistError(f"{path}:{line}: unparsed text '{snippet}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append(Token(kind, value, match.start(), match.end(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


# ----------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------

class Instance:
    def __init__(self, cell, name, line, start):
        self.cell = cell
        self.name = name
        self.line = line
        self.start = start
        self.end = start
        self.expressions = {}
        self.spans = {}
        self.pins = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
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

    def port_bits(self, direction):
        result = []
        for name in self.port_order:
            if self.directions.get(name) == direction:
                result.extend(self.bits(name))
        return result


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def fail(self, message):
        token = self.peek()
        line = token.line if token else "end"
        found = f" at '{token.text}'" if token else ""
        raise NetlistError(f"{self.path}:{line}: {message}{found}")

    def take(self, text=None, kind=None):
        token = self.peek()
        if token is None:
            self.fail(f"expected {text or kind}")
        if (text is not None and token.text != text) or (kind is not None and token.kind != kind):
            self.fail(f"expected {text or kind}")
        self.index += 1
        return token

    def accept(self, text):
        token = self.peek()
        if token is not None and token.text == text and token.kind == "symbol":
            self.index += 1
            return True
        return False

    def modules(self):
        result = {}
        while self.peek() is not None:
            module = self.module()
            if module.name in result:
                self.fail(f"module {module.name} defined twice")
            result[module.name] = module
        return result

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name").text, self.path)
        self.take("(")
        if not self.accept(")"):
            module.port_order.append(self.take(kind="name").text)
            while self.accept(","):
                module.port_order.append(self.take(kind="name").text)
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token is None:
                self.fail("missing endmodule")
            if token.text == "endmodule":
                self.index += 1
                break
            if token.text in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token.text == "assign":
                self.assign(module)
            elif token.kind == "name":
                self.instance(module)
            else:
                self.fail("unparsed statement")

        for name in module.port_order:
            if name not in module.directions:
                raise NetlistError(f"{self.path}: port {name} of {module.name} has no direction")
        return module

    def declaration(self, module):
        kind = self.take().text
        width = None
        if self.accept("["):
            msb = int(self.take(kind="number").text)
            self.take(":")
            lsb = int(self.take(kind="number").text)
            self.take("]")
            width = (msb, lsb)
        names = [self.take(kind="name").text]
        while self.accept(","):
            names.append(self.take(kind="name").text)
        self.take(";")
        for name in names:
            if width is not None:
                module.ranges[name] = width
            if kind != "wire":
                module.directions[name] = kind

    def assign(self, module):
        line = self.take("assign").line
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        module.assigns.append((target, source, line))

    def instance(self, module):
        cell = self.take(kind="name")
        instance = Instance(cell.text, self.take(kind="name").text, cell.line, cell.start)
        self.take("(")
        if not self.accept(")"):
            self.connection(instance)
            while self.accept(","):
                self.connection(instance)
            self.take(")")
        instance.end = self.take(";").end
        module.instances.append(instance)

    def connection(self, instance):
        self.take(".")
        pin = self.take(kind="name").text
        self.take("(")
        start = self.peek().start
        expression = [] if self.peek().text == ")" else self.expression()
        end = self.tokens[self.index - 1].end if expression else start
        self.take(")")
        if pin in instance.expressions:
            self.fail(f"pin {pin} of {instance.name} connected twice")
        instance.expressions[pin] = expression
        instance.spans[pin] = (start, end)

    # An expression is kept as a list of terms, most significant first:
    # (name, None), (name, bit), (name, (msb, lsb)) or ("'const", bit).
    def expression(self):
        if self.accept("{"):
            terms = self.expression()
            while self.accept(","):
                terms += self.expression()
            self.take("}")
            return terms
        token = self.take()
        if token.kind == "constant":
            size, value = token.text.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                self.fail("unknown bits in a constant")
            number = int(digits, base)
            return [("'const", (number >> bit) & 1) for bit in reversed(range(int(size)))]
        if token.kind != "name":
            self.fail("expected a net")
        if self.accept("["):
            msb = int(self.take(kind="number").text)
            if self.accept(":"):
                lsb = int(self.take(kind="number").text)
                self.take("]")
                return [(token.text, (msb, lsb))]
            self.take("]")
            return [(token.text, msb)]
        return [(token.text, None)]


def expand(module, terms):
    bits = []
    for name, select in terms:
        if name == "'const":
            bits.append(f"1'b{select}")
        elif select is None:
            bits.extend(module.bits(name))
        elif isinstance(select, tuple):
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        else:
            bits.append(f"{name}[{select}]")
    return bits


def read_netlist(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise NetlistError(f"{path}: no such netlist")
    modules = Parser(path.read_text(), str(path)).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.MULTILINE)


class CellModel:
    def __init__(self, name, port_order):
        self.name = name
        self.port_order = port_order
        self.directions = {}
        self.ranges = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Reads the port lists of non-ANSI model files (the kit's cells and the
# register file models).
def read_models(paths):
    models = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in MODEL_MODULE.finditer(text):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            model = CellModel(match.group(1), ports)
            for port in MODEL_PORT.finditer(match.group(3)):
                for name in port.group(4).split(","):
                    name = name.strip()
                    model.directions[name] = port.group(1)
                    if port.group(2) is not None:
                        model.ranges[name] = (int(port.group(2)), int(port.group(3)))
            for port in ports:
                if port not in model.directions:
                    raise NetlistError(f"{path}: port {port} of {model.name} has no direction")
            models[model.name] = model
    return models


def model_of_module(module):
    model = CellModel(module.name, list(module.port_order))
    model.directions = dict(module.directions)
    model.ranges = {name: module.ranges[name] for name in module.port_order if name in module.ranges}
    return model


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

# Kit cells are looked up without their threshold flavor (_R, _L, _SL).
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def base_cell(cell):
    return KIT_SUFFIX.sub("", cell)


def lookup_model(models, cell):
    if cell in models:
        return models[cell]
    kit_name = KIT_SUFFIX.sub("_ASAP7_75t_R", cell)
    if KIT_SUFFIX.search(cell) and kit_name in models:
        return models[kit_name]
    return None


class Connectivity:
    def __init__(self, module, models):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.instances = {}

        for bit in module.port_bits("input"):
            self.drivers.setdefault(bit, []).append((None, bit))

        for instance in module.instances:
            if instance.name in self.instances:
                raise NetlistError(f"{module.path}: instance {instance.name} appears twice")
            self.instances[instance.name] = instance
            model = lookup_model(models, instance.cell)
            if model is None:
                raise NetlistError(f"{module.path}:{instance.line}: no model for cell {instance.cell}")
            for pin, terms in instance.expressions.items():
                if pin not in model.directions:
                    raise NetlistError(f"{module.path}:{instance.line}: {instance.cell} has no pin {pin}")
                nets = expand(module, terms)
                pin_bits = model.bits(pin)
                if nets and len(nets) != len(pin_bits):
                    raise NetlistError(f"{module.path}:{instance.line}: {instance.name} pin {pin} "
                                       f"takes {len(pin_bits)} bits, given {len(nets)}")
                for pin_bit, net in zip(pin_bits, nets):
                    instance.pins[pin_bit] = net
                    if model.directions[pin] == "output":
                        self.drivers.setdefault(net, []).append((instance, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))

        # An assign is taken as a buffer from its source to its target.
        for target, source, line in module.assigns:
            targets = expand(module, target)
            sources = expand(module, source)
            if len(targets) != len(sources):
                raise NetlistError(f"{module.path}:{line}: assign of {len(sources)} bits to {len(targets)}")
            for target_bit, source_bit in zip(targets, sources):
                assign = Instance("assign", f"assign {target_bit}", line, 0)
                assign.pins = {"A": source_bit, "Y": target_bit}
                self.loads.setdefault(source_bit, []).append((assign, "A"))
                self.drivers.setdefault(target_bit, []).append((assign, "Y"))

        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                names = ", ".join(instance.name if instance else "port" for instance, _ in drivers[:3])
                raise NetlistError(f"{module.path}: net {net} has {len(drivers)} drivers ({names})")

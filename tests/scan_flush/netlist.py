#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Token:
    __slots__ = ("text", "kind", "start", "end")

    def __init__(self, text, kind, start, end):
        self.text = text
        self.kind = kind
        self.start = start
        self.end = end


def tokenize(text):
    text = re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(Token(escaped, "name", match.start(), match.end()))
        elif name is not None:
            tokens.append(Token(name, "name", match.start(), match.end()))
        elif constant is not None:
            tokens.append(Token(constant, "constant", match.start(), match.end()))
        elif number is not None:
            tokens.append(Token(number, "number", match.start(), match.end()))
        else:
            tokens.append(Token(symbol, "symbol", match.start(), match.end()))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = value[1].lower() if value[0] in "sS" else value[0].lower()
    digits = value[2:] if value[0] in "sS" else value[1:]
    digits = digits.replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Instance:
    __slots__ = ("kind", "name", "name_span", "connections", "spans")

    def __init__(self, kind, name, name_span):
        self.kind = kind
        self.name = name
        self.name_span = name_span
        self.connections = {}   # pin: bits, most significant first
        self.spans = {}         # pin: character span of the expression


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}        # bus name: (msb, lsb)
        self.nets = set()
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, port):
        return self.bits(port)


class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token.text != expected:
            raise SyntaxError(f"expected '{expected}' at character {token.start}, found '{token.text}'")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take().text != ";":
            pass

    def parse_range(self):
        self.take("[")
        msb = int(self.take().text)
        self.take(":")
        lsb = int(self.take().text)
        self.take("]")
        return msb, lsb

    def parse_expression(self, module):
        token = self.peek()
        if token.text == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.parse_expression(module)
                if self.take().text == "}":
                    return bits
        if token.kind == "constant":
            self.take()
            return constant_bits(token.text)
        if token.kind == "number":
            self.take()
            return constant_bits(f"32'd{token.text}")
        name = self.take().text
        if self.peek() is not None and self.peek().text == "[":
            self.take("[")
            high = int(self.take().text)
            if self.peek().text == ":":
                self.take(":")
                low = int(self.take().text)
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token.text != "module":
                continue
            module = Module(self.take().text)
            modules[module.name] = module
            if self.peek().text == "(":
                self.take("(")
                while True:
                    token = self.take()
                    if token.text == ")":
                        break
                    if token.kind == "name":
                        module.ports.append(token.text)
            self.take(";")
            self.parse_body(module)
        return modules

    def parse_body(self, module):
        while True:
            token = self.peek()
            if token is None:
                raise SyntaxError(f"module {module.name} has no endmodule")
            if token.text == "endmodule":
                self.take()
                return
            if token.text in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.take()
                span = None
                if self.peek().text == "[":
                    span = self.parse_range()
                while True:
                    name = self.take().text
                    module.nets.add(name)
                    if span is not None:
                        module.ranges[name] = span
                    if token.text in ("input", "output", "inout"):
                        module.direction[name] = token.text
                    separator = self.take().text
                    if separator == ";":
                        break
                continue
            if token.text == "assign":
                self.take()
                left = self.parse_expression(module)
                self.take("=")
                right = self.parse_expression(module)
                self.take(";")
                module.assigns.append((left, right))
                continue
            if token.kind == "name" and self.peek(1) is not None and self.peek(1).kind == "name":
                kind = self.take().text
                if self.peek().text == "#":
                    raise SyntaxError(f"parameterised instance of {kind} in {module.name}")
                name_token = self.take()
                instance = Instance(kind, name_token.text, (name_token.start, name_token.end))
                self.take("(")
                while self.peek().text != ")":
                    if self.peek().text == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take().text
                    self.take("(")
                    if self.peek().text == ")":
                        close = self.take()
                        instance.connections[pin] = None
                        instance.spans[pin] = (close.start, close.start)
                        continue
                    start = self.peek().start
                    bits = self.parse_expression(module)
                    close = self.take(")")
                    instance.connections[pin] = bits
                    instance.spans[pin] = (start, close.start)
                self.take(")")
                self.take(";")
                module.instances.append(instance)
                continue
            self.skip_statement()


def read_netlists(paths):
    modules = {}
    texts = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        found = Parser(text).parse()
        for name, module in found.items():
            if name in modules:
                raise SyntaxError(f"module {name} is defined twice ({path})")
            module.path = path
            modules[name] = module
        texts[path] = text
    return modules, texts


# CELL AND MACRO OUTPUTS
def read_cell_outputs(path):
    outputs = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        names = re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
        outputs[match.group(1)] = set(names)
    return outputs


# CELL CLASSES
def is_scan_flop(kind):
    return re.match(r"SDFH", kind) is not None


def is_buffer(kind):
    return re.match(r"(BUF|HB\d)", kind) is not None


def is_inverter(kind):
    return re.match(r"INV", kind) is not None


class Design:
    def __init__(self, netlists, cell_models):
        self.modules, self.texts = read_netlists(netlists)
        self.cell_outputs = {}
        for path in cell_models:
            self.cell_outputs.update(read_cell_outputs(path))
        self.drivers = {}
        self.parent_pins = {}
        for module in self.modules.values():
            self.index_module(module)

    def outputs_of(self, kind):
        if kind in self.modules:
            child = self.modules[kind]
            return {port for port in child.ports if child.direction.get(port) == "output"}
        if kind in self.cell_outputs:
            return self.cell_outputs[kind]
        raise KeyError(f"no model for cell {kind}")

    def index_module(self, module):
        drivers = {}

        def drive(bit, driver):
            if bit.startswith("1'b"):
                return
            if bit in drivers:
                raise ValueError(f"{module.name}: net {bit} has two drivers")
            drivers[bit] = driver

        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    drive(bit, ("input", bit))
        for instance in module.instances:
            outputs = self.outputs_of(instance.kind)
            for pin, bits in instance.connections.items():
                if bits is None or pin not in outputs:
                    continue
                if instance.kind in self.modules:
                    pin_bits = self.modules[instance.kind].bits(pin)
                    if len(pin_bits) != len(bits):
                        raise ValueError(f"{module.name}.{instance.name}.{pin}: {len(bits)} bits for {len(pin_bits)}")
                    for bit, inner in zip(bits, pin_bits):
                        drive(bit, ("child", instance, inner))
                else:
                    for bit in bits:
                        drive(bit, ("cell", instance, pin))
        for left, right in module.assigns:
            for bit, source in zip(left, right):
                drive(bit, ("assign", source))
        self.drivers[module.name] = drivers

    def connection_bit(self, instance, pin_bit):
        child = self.modules[instance.kind]
        port = pin_bit.split("[")[0]
        bits = instance.connections.get(port)
        if bits is None:
            return None
        return bits[child.bits(port).index(pin_bit)]

    def scan_flops(self, module_name, path=""):
        module = self.modules[module_name]
        found = []
        for instance in module.instances:
            if instance.kind in self.modules:
                found += self.scan_flops(instance.kind, f"{path}{instance.name}/")
            elif is_scan_flop(instance.kind):
                found.append(f"{path}{instance.name}")
        return found

    def trace(self, top, port):
        # Every net has one driver, so a chain is walked backward from its scan_out bit,
        # through SI pins, buffers, inverters and the partition ports, to its scan_in bit.
        stack = []
        module = self.modules[top]
        bit = port
        flops = []
        visited = set()
        inverters = 0
        while True:
            if bit is None or bit.startswith("1'b"):
                where = "/".join(instance.name for _, instance in stack)
                return {"error": f"tied or open ({bit}) in {module.name} {where}".rstrip(), "flops": flops}
            driver = self.drivers[module.name].get(bit)
            if driver is None:
                return {"error": f"net {bit} in {module.name} has no driver", "flops": flops}
            kind = driver[0]
            if kind == "input":
                if not stack:
                    return {"source": bit, "flops": flops, "inverters": inverters}
                parent, instance = stack.pop()
                bit = self.connection_bit(instance, bit)
                module = parent
                continue
            if kind == "assign":
                bit = driver[1]
                continue
            if kind == "child":
                _, instance, inner = driver
                stack.append((module, instance))
                module = self.modules[instance.kind]
                bit = inner
                continue
            _, instance, pin = driver
            name = "/".join([i.name for _, i in stack] + [instance.name])
            if is_scan_flop(instance.kind) and pin == "QN":
                if name in visited:
                    return {"error": f"loop through {name}", "flops": flops}
                visited.add(name)
                flops.append(name)
                bit = (instance.connections.get("SI") or [None])[0]
            elif is_buffer(instance.kind):
                bit = (instance.connections.get("A") or [None])[0]
            elif is_inverter(instance.kind):
                inverters += 1
                bit = (instance.connections.get("A") or [None])[0]
            else:
                return {"error": f"passes through {instance.kind} {name} pin {pin}", "flops": flops}


# COMMANDS
# Verilog keeps instances and nets in one name space, so an instance named like a net
# gets a new name.
def command_legalize(arguments):
    with open(arguments.input) as handle:
        text = handle.read()
    modules = Parser(text).parse()
    edits = []
    for module in modules.values():
        names = set(module.nets) | {instance.name for instance in module.instances}
        for instance in module.instances:
            if instance.name in module.nets:
                new_name = instance.name + "_cell"
                while new_name in names:
                    new_name += "_"
                names.add(new_name)
                if not re.fullmatch(r"[A-Za-z_][\w$]*", new_name):
                    new_name = "\\" + new_name + " "
                edits.append((instance.name_span, new_name))
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(len(edits))


def command_chains(arguments):
    design = Design(arguments.netlists, arguments.cells)
    top = design.modules[arguments.top]
    ports = top.bits(arguments.output_port)
    chains = []
    for index, bit in enumerate(reversed(ports)):
        chain = design.trace(arguments.top, bit)
        chain["port"] = bit
        chain["index"] = index
        chain["flops"].reverse()
        chains.append(chain)
    result = {"chains": chains, "scan_flops": design.scan_flops(arguments.top)}
    with open(arguments.output, "w") as handle:
        json.dump(result, handle)


def command_fault(arguments):
    with open(arguments.input) as handle:
        text = handle.read()
    modules = Parser(text).parse()
    instances = {}
    for module in modules.values():
        for instance in module.instances:
            instances[instance.name] = instance
    targets = [instances.get(name) for name in arguments.instances]
    if any(target is None or "SI" not in target.spans for target in targets):
        sys.exit(f"no scan flop named {arguments.instances} in {arguments.input}")
    if arguments.kind == "swap":
        first, second = targets
        first_span, second_span = first.spans["SI"], second.spans["SI"]
        first_text = text[first_span[0]:first_span[1]]
        second_text = text[second_span[0]:second_span[1]]
        edits = [(first_span, second_text), (second_span, first_text)]
    else:
        edits = [(targets[0].spans["SI"], "1'b0")]
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    legalize = commands.add_parser("legalize")
    legalize.add_argument("input")
    legalize.add_argument("output")

    chains = commands.add_parser("chains")
    chains.add_argument("--top", default="ccu_top")
    chains.add_argument("--output-port", default="scan_out")
    chains.add_argument("--cells", action="append", required=True)
    chains.add_argument("--output", required=True)
    chains.add_argument("netlists", nargs="+")

    fault = commands.add_parser("fault")
    fault.add_argument("kind", choices=("swap", "cut"))
    fault.add_argument("input")
    fault.add_argument("output")
    fault.add_argument("instances", nargs="+")

    arguments = parser.parse_args()
    {"legalize": command_legalize, "chains": command_chains, "fault": command_fault}[arguments.command](arguments)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# handoff_upf.py
# Power intent of the block read against its netlist
# ============================================================================

import argparse
import os
import re
import sys
import tkinter

PREFIX = "handoff_upf:"
problems = []


def say(text):
    print(f"{PREFIX} {text}")


def fail(what, detail):
    problems.append(what)
    say(f"FAIL {what}: {detail}")


def plural(count, word, words=None):
    return f"{count} {word}" if count == 1 else f"{count} {words or word + 's'}"


def some(items, count=3):
    items = list(items)
    shown = ", ".join(items[:count])
    return shown if len(items) <= count else f"{shown} and {len(items) - count} more"


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.unread = []

    def bits(self, pin):
        if (pin, None) in self.pins:
            return [(pin, None)]
        indices = sorted((index for (base, index) in self.pins if base == pin and index is not None), reverse=True)
        return [(pin, index) for index in indices]

    def direction(self, bit):
        return self.pins.get(bit)


def pin_key(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;')
    stack = []
    cell = None
    pins = []
    for match in token.finditer(text):
        if match.group(1):
            group, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append(group)
            if len(stack) == 2 and group == "cell":
                cell = cells.setdefault(argument, Cell(argument))
            elif len(stack) == 3 and cell and group in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                cell.sequential = True
            elif len(stack) == 3 and cell and group == "pin":
                pins = [name.strip().strip('"') for name in argument.split(",")]
            elif len(stack) == 3 and cell and group == "bus":
                cell.unread.append(f"bus {argument}")
        elif match.group(0) == "}":
            if len(stack) == 3 and stack[-1] == "pin":
                pins = []
            if len(stack) == 2:
                cell = None
            if stack:
                stack.pop()
        elif len(stack) == 3 and stack[-1] == "pin" and cell:
            attribute, value = match.group(3), match.group(4).strip().strip('"')
            for pin in pins:
                if attribute == "direction":
                    cell.pins[(pin, None)] = value
                elif attribute == "function":
                    cell.functions[pin] = value


def read_lef(path, cells):
    macro = pin = None
    direction = use = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = cells.setdefault(words[1], Cell(words[1]))
        elif words[0] == "PIN" and macro:
            pin, direction, use = words[1], None, "SIGNAL"
        elif words[0] == "DIRECTION" and pin:
            direction = words[1].lower()
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and len(words) > 1:
            if pin and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    macro.pins.setdefault(pin_key(pin), direction)
                pin = None
            elif macro and words[1] == macro.name:
                macro = None


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
# Precedence from high to low: ' and !, then ^, then & * and juxtaposition,
# then | and +.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^&*|+()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"function {text!r} not read")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda values: 1 - inner(values)
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"function {text!r} not read")
            node = inner
        elif token in ("0", "1"):
            node = lambda values, constant=int(token): constant
        elif token and re.match(r"[A-Za-z_]", token):
            node = lambda values, name=token: values[name]
        else:
            raise ValueError(f"function {text!r} not read")
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: 1 - inner(values))(node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            left, right = node, primary()
            node = (lambda left, right: lambda values: left(values) ^ right(values))(left, right)
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                take()
            left, right = node, exclusive()
            node = (lambda left, right: lambda values: left(values) & right(values))(left, right)
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("|", "+"):
            take()
            left, right = node, conjunction()
            node = (lambda left, right: lambda values: left(values) | right(values))(left, right)
        return node

    result = disjunction()
    if peek() is not None:
        raise ValueError(f"function {text!r} not read")
    return result


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declared = {}
        self.instances = {}
        self.assigns = []


def tokenize_verilog(text):
    token = re.compile(r"""(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
        |(?P<escaped>\\\S+)
        |(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
        |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
        |(?P<symbol>[()\[\]{}.,;:=\#])""", re.S | re.X)
    tokens = []
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"line {line}: {text[position:position + 30]!r} not read")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if not match or not match.group(1):
        raise ValueError(f"constant {text} not read")
    width = int(match.group(1))
    value = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [("const", (value >> bit) & 1) for bit in reversed(range(width))]


class VerilogReader:
    def __init__(self, text):
        self.tokens = tokenize_verilog(text)
        self.position = 0
        self.modules = {}

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ValueError("netlist ends early")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise ValueError(f"{expected!r} expected, {value!r} found in module {self.module_name}")
        self.position += 1
        return value

    def read(self):
        self.module_name = "-"
        while self.peek() is not None:
            self.take("module")
            self.read_module()
        return self.modules

    def read_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def read_module(self):
        module = Module(self.take())
        self.module_name = module.name
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                span = self.read_range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if word != "wire" or name not in module.declared:
                        module.declared[name] = (word, span)
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif word == "assign":
                left = self.read_expression()
                self.take("=")
                right = self.read_expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                if self.peek() == "#":
                    raise ValueError(f"parameters of {word} not read in module {module.name}")
                name = self.take()
                connections = {}
                self.take("(")
                while self.peek() != ")":
                    if self.peek() != ".":
                        raise ValueError(f"connection by position of {name} not read")
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = self.read_expression() if self.peek() != ")" else None
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[name] = (word, connections)
        self.take("endmodule")
        self.modules[module.name] = module

    def read_expression(self):
        value = self.take()
        if value == "{":
            parts = []
            while True:
                if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = self.read_expression()
                    self.take("}")
                    parts.append(("repeat", count, inner))
                else:
                    parts.append(self.read_expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return ("concat", parts)
        if "'" in value:
            return ("bits", constant_bits(value))
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return ("range", value, msb, lsb)
            self.take("]")
            return ("bit", value, msb)
        return ("name", value)


def span_bits(name, span):
    if span is None:
        return [(name, None)]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def expand(module, expression):
    kind = expression[0]
    if kind == "bits":
        return list(expression[1])
    if kind == "concat":
        return [bit for part in expression[1] for bit in expand(module, part)]
    if kind == "repeat":
        return expand(module, expression[2]) * expression[1]
    if kind == "bit":
        return [(expression[1], expression[2])]
    if kind == "range":
        return span_bits(expression[1], (expression[2], expression[3]))
    declared = module.declared.get(expression[1])
    return span_bits(expression[1], declared[1] if declared else None)


class Design:
    """The netlist flattened into one graph of leaf cells and nets."""

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.parent = {}
        self.leaves = {}
        self.unknown = {}
        self.walk(modules[top], "")
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.leaves.items():
            cell = cells[master]
            for bit, key in pins.items():
                net = self.find(key)
                direction = cell.direction(bit)
                if direction in ("output", "inout"):
                    self.drivers.setdefault(net, []).append((name, bit))
                if direction in ("input", "inout"):
                    self.loads.setdefault(net, []).append((name, bit))
        for port in modules[top].ports:
            direction, span = modules[top].declared[port]
            for bit in span_bits(port, span):
                net = self.find(("", bit))
                if direction in ("input", "inout"):
                    self.drivers.setdefault(net, []).append(("port", bit))
                if direction in ("output", "inout"):
                    self.loads.setdefault(net, []).append(("port", bit))
        for value in (0, 1):
            net = self.find(("const", value))
            self.drivers.setdefault(net, []).append(("const", value))

    def find(self, key):
        if key[0] == "const":
            key = ("const", key[1])
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    # The root of a joined net is its name nearest the top, or its constant.
    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second[0] == "const" or (first[0] != "const" and second[0].count("/") < first[0].count("/")):
            first, second = second, first
        self.parent[second] = first

    def key(self, path, bit):
        return ("const", bit[1]) if bit[0] == "const" else (path, bit)

    def walk(self, module, path):
        for left, right in module.assigns:
            left_bits, right_bits = expand(module, left), expand(module, right)
            if len(left_bits) != len(right_bits):
                raise ValueError(f"assign of {len(right_bits)} bits to {len(left_bits)} in module {module.name}")
            for first, second in zip(left_bits, right_bits):
                self.join(self.key(path, first), self.key(path, second))
        for name, (master, connections) in module.instances.items():
            if master in self.modules:
                child = self.modules[master]
                for pin, expression in connections.items():
                    if expression is None:
                        continue
                    if pin not in child.declared:
                        raise ValueError(f"{master} has no port {pin} (instance {path}{name})")
                    pin_bits = span_bits(pin, child.declared[pin][1])
                    self.connect(module, path, f"{path}{name}/", pin_bits, expression, f"{path}{name}.{pin}")
                self.walk(child, f"{path}{name}/")
            elif master in self.cells:
                cell = self.cells[master]
                pins = {}
                for pin, expression in connections.items():
                    if expression is None:
                        continue
                    pin_bits = cell.bits(pin)
                    if not pin_bits:
                        raise ValueError(f"{master} has no pin {pin} (instance {path}{name})")
                    for bit, key in self.connect(module, path, None, pin_bits, expression, f"{path}{name}.{pin}"):
                        pins[bit] = key
                self.leaves[f"{path}{name}"] = (master, pins)
            else:
                self.unknown.setdefault(master, []).append(f"{path}{name}")

    def connect(self, module, path, child_path, pin_bits, expression, where):
        bits = expand(module, expression)
        if len(bits) != len(pin_bits):
            raise ValueError(f"{where} takes {len(pin_bits)} bits and is given {len(bits)}")
        pairs = []
        for pin_bit, bit in zip(pin_bits, bits):
            key = self.key(path, bit)
            if child_path is not None:
                self.join((child_path, pin_bit), key)
            pairs.append((pin_bit, key))
        return pairs

    # Buffers and inverters are cells with one input and one output whose
    # function is that input or its inverse.
    def stage(self, master):
        cell = self.cells[master]
        inputs = [bit for bit, direction in cell.pins.items() if direction == "input"]
        outputs = [bit for bit, direction in cell.pins.items() if direction == "output"]
        if cell.sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = cell_function(cell, outputs[0][0])
        if function is None:
            return None
        values = [function({inputs[0][0]: value}) for value in (0, 1)]
        return {(0, 1): ("buffer", inputs[0], outputs[0]), (1, 0): ("inverter", inputs[0], outputs[0])}.get(tuple(values))

    def trace_back(self, net):
        """Nets from NET back to the first driver that is not a buffer or inverter."""
        chain = [(net, 0)]
        parity = 0
        while True:
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return chain, ("undriven" if not drivers else "driven twice", None)
            name, bit = drivers[0]
            if name in ("port", "const"):
                return chain, (name, bit)
            master, pins = self.leaves[name]
            stage = self.stage(master)
            if stage is None or stage[1] not in pins:
                return chain, ("cell", name)
            parity ^= stage[0] == "inverter"
            net = self.find(pins[stage[1]])
            if any(net == seen for seen, _ in chain):
                return chain, ("loop", name)
            chain.append((net, parity))

    def trace_forward(self, net, parity=0, seen=None):
        """Loads of NET past buffers and inverters, with the inversions to each."""
        seen = seen if seen is not None else set()
        seen.add(net)
        ends = []
        for name, bit in self.loads.get(net, []):
            if name == "port":
                ends.append((name, bit, parity))
                continue
            master, pins = self.leaves[name]
            cell = self.cells[master]
            if not any(direction == "output" for direction in cell.pins.values()):
                continue
            stage = self.stage(master)
            if stage is not None and stage[2] in pins and self.find(pins[stage[2]]) not in seen:
                ends += self.trace_forward(self.find(pins[stage[2]]), parity ^ (stage[0] == "inverter"), seen)
            else:
                ends.append((name, bit, parity))
        return ends

    def describe(self, net):
        path, bit = net
        if path == "const":
            return f"1'b{bit}"
        name = bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"
        return f"{path}{name}"


function_cache = {}


def cell_function(cell, pin):
    key = (cell.name, pin)
    if key not in function_cache:
        try:
            function_cache[key] = parse_function(cell.functions[pin])
        except (ValueError, KeyError):
            function_cache[key] = None
    return function_cache[key]


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# ----------------------------------------------------------------------------
# Hierarchical names
# ----------------------------------------------------------------------------
# A UPF name is split at "/". Inside a module that the netlist keeps, the
# longest run of leading parts that, joined by ".", names an instance is
# taken, since synthesis joins the scopes that it flattens with "." into
# one escaped name. A kept module is entered and the walk goes on.
def locate(design, name):
    parts = name.split("/")
    module = design.modules[design.top]
    path = ""
    index = 0
    while index < len(parts):
        for end in range(len(parts), index, -1):
            joined = ".".join(parts[index:end])
            if joined in module.instances:
                break
        else:
            return module, path, parts[index:], None
        master = module.instances[joined][0]
        if master in design.modules:
            module = design.modules[master]
            path += joined + "/"
            index = end
            continue
        return module, path, parts[end:], path + joined
    return module, path, [], None


def resolve_pin(design, name):
    """Pin bits of a leaf instance, or an error."""
    module, path, rest, leaf = locate(design, name)
    if leaf is None or len(rest) != 1:
        return None, f"{name} is no pin of a cell in the netlist"
    master = design.leaves[leaf][0] if leaf in design.leaves else None
    if master is None:
        return None, f"{name}: {leaf} has no view"
    cell = design.cells[master]
    key = pin_key(rest[0])
    bits = [key] if key[1] is not None and key in cell.pins else cell.bits(rest[0])
    if not bits:
        return None, f"{name}: {master} has no pin {rest[0]}"
    return (leaf, bits), None


class Rtl:
    def __init__(self, files):
        self.modules = {}
        for path in files:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                self.modules[match.group(1)] = match.group(2)

    def scope(self, top, parts):
        module = top
        for part in parts:
            text = self.modules.get(module)
            if text is None:
                return None, f"no RTL of module {module}"
            block = re.fullmatch(r"(\w+)\[\d+\]", part)
            if block and re.search(r"\bbegin\s*:\s*" + block.group(1) + r"\b", text):
                continue
            instance = re.search(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?" + re.escape(part) + r"\s*\(", text)
            if not instance:
                return None, f"module {module} has no instance {part} in the RTL"
            module = instance.group(1)
        return module, None

    def reaches(self, module, net, parts, pin):
        """Whether the RTL connects NET of MODULE to PIN of the cell at PARTS below it."""
        text = self.modules.get(module)
        if text is None:
            return False
        while parts and re.fullmatch(r"\w+\[\d+\]", parts[0]) and re.search(
                r"\bbegin\s*:\s*" + parts[0].split("[")[0] + r"\b", text):
            parts = parts[1:]
        if not parts:
            return False
        instance = re.search(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?" + re.escape(parts[0])
                             + r"\s*\((.*?)\)\s*;", text, re.S)
        if not instance:
            return False
        ports = [port for port, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(2))
                 if expression == net]
        if len(parts) == 1:
            return pin in ports
        return any(self.reaches(instance.group(1), port, parts[1:], pin) for port in ports)

    def declares(self, module, name):
        return re.search(r"\b(?:input|output|inout|logic|wire|reg|bit)\b(?:\s+(?:logic|wire|reg|signed|unsigned))*"
                         r"\s*(?:\[[^\]]*\]\s*)*\s" + re.escape(name) + r"\b", self.modules[module]) is not None


# A net keeps its name in the netlist when synthesis keeps it (a port, or
# the output of a register that was not inverted), and a pin of a cell
# stands for the net on it. A register that
# synthesis inverted keeps its name only on its flop, so its value cannot be
# read. Any other net of the RTL has no name in the netlist. It is found
# through the clamps of the strategy that names it, whose enable pins the
# RTL must connect to it.
def resolve_net(design, rtl, name):
    module, path, rest, leaf = locate(design, name)
    if leaf is not None:
        resolved, error = resolve_pin(design, name)
        if resolved is None or len(resolved[1]) != 1:
            return None, error or f"{name} is a bus, not one net"
        pins = design.leaves[leaf][1]
        if resolved[1][0] not in pins:
            return None, f"{name} is not connected"
        return ("net", design.find(pins[resolved[1][0]])), None
    if not rest:
        return None, f"{name} is a kept module, not a net"
    joined = ".".join(rest)
    bit = pin_key(joined)
    if bit[0] not in module.declared:
        bit = (joined, None)
    declared = module.declared.get(bit[0])
    if declared and (bit[1] is None) == (declared[1] is None):
        return ("net", design.find((path, bit))), None
    registers = [instance for instance in module.instances
                 if instance == joined or instance.startswith(joined + "$")]
    if registers:
        return None, f"{name} is kept only as the flop {path}{registers[0]}, whose polarity synthesis may have inverted"
    if rtl is None:
        return None, f"{name} is not in the netlist, and no RTL was given to look it up"
    scope_parts = name.split("/")[:-1]
    scope, error = rtl.scope(design.top, scope_parts)
    if scope is None:
        return None, f"{name} is not in the netlist, and {error}"
    if not rtl.declares(scope, name.split("/")[-1]):
        return None, f"{name} is not in the netlist, nor a net of module {scope} in the RTL"
    prefix = path + "".join(part + "." for part in rest[:-1])
    if prefix and not any(leaf_name.startswith(prefix) for leaf_name in design.leaves):
        return None, f"{name}: the netlist has no cell in {'/'.join(scope_parts)}"
    return ("rtl", scope, prefix), None


# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------
# Every command and option the reader knows. Any other stops at a FAIL.
SYNTAX = {
    "upf_version": (1, {}),
    "set_design_top": (1, {}),
    "create_power_domain": (1, {"-elements": "list", "-include_scope": "flag"}),
    "create_supply_port": (1, {"-direction": "value"}),
    "create_supply_net": (1, {"-domain": "value", "-reuse": "flag"}),
    "connect_supply_net": (1, {"-ports": "list"}),
    "set_domain_supply_net": (1, {"-primary_power_net": "value", "-primary_ground_net": "value"}),
    "set_isolation": (1, {"-domain": "value", "-elements": "list", "-applies_to": "value",
                          "-clamp_value": "value", "-isolation_signal": "value", "-isolation_sense": "value",
                          "-location": "value", "-isolation_power_net": "value",
                          "-isolation_ground_net": "value", "-instance": "list"}),
    "set_isolation_control": (1, {"-domain": "value", "-isolation_signal": "value",
                                  "-isolation_sense": "value", "-location": "value"}),
    "add_port_state": (1, {"-state": "repeat"}),
    "create_pst": (1, {"-supplies": "list"}),
    "add_pst_state": (1, {"-pst": "value", "-state": "list"}),
}

CHOICES = {
    "-applies_to": ("inputs", "outputs", "both"),
    "-clamp_value": ("0", "1"),
    "-isolation_sense": ("high", "low"),
    "-location": ("self", "parent"),
    "-direction": ("in", "out"),
}


class Intent:
    def __init__(self):
        self.commands = []
        self.version = None
        self.top = None
        self.domains = {}
        self.scope_domain = None
        self.supply_ports = {}
        self.supply_nets = {}
        self.primary = {}
        self.strategies = {}
        self.port_states = {}
        self.psts = {}


def read_intent(path, tcl):
    intent = Intent()
    state = {"line": 0}

    def command(*words):
        words = [str(word) for word in words]
        name, arguments = words[0], words[1:]
        line = state["line"]
        count, options = SYNTAX[name]
        positional = []
        given = {}
        index = 0
        while index < len(arguments):
            word = arguments[index]
            if word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", word):
                kind = options.get(word)
                if kind is None:
                    fail("option", f"line {line}: {name} has no option {word} that the reader knows")
                    index += 1
                    continue
                if kind == "flag":
                    given[word] = True
                    index += 1
                    continue
                if index + 1 >= len(arguments):
                    fail("option", f"line {line}: {name} {word} has no value")
                    break
                value = arguments[index + 1]
                if kind == "list":
                    value = list(tcl.splitlist(value))
                if word == "-instance":
                    value = [tuple(tcl.splitlist(item)) for item in value]
                if kind == "repeat":
                    given.setdefault(word, []).append(list(tcl.splitlist(value)))
                elif word in given:
                    fail("option", f"line {line}: {name} gives {word} twice")
                else:
                    given[word] = value
                if word in CHOICES and value not in CHOICES[word]:
                    fail("option", f"line {line}: {name} {word} {value} is none of {' '.join(CHOICES[word])}")
                index += 2
            else:
                positional.append(word)
                index += 1
        if len(positional) != count:
            fail("command", f"line {line}: {name} takes {count} name, given {len(positional)}")
            return ""
        intent.commands.append((line, name, positional[0], given))
        say(f"line {line}: {name} {positional[0]}")
        return ""

    text = open(path).read()
    tcl.createcommand("upf_command", command)
    tcl.eval("interp create -safe upf")
    for name in SYNTAX:
        tcl.eval(f"interp alias upf {name} {{}} upf_command {name}")

    # One complete command at a time, so that an error stops only its own
    lines = text.split("\n")
    chunk = ""
    start = 0
    for number, line in enumerate(lines, 1):
        if not chunk:
            start = number
        chunk += line + "\n"
        if not tcl.call("info", "complete", chunk):
            continue
        body = chunk.strip()
        chunk = ""
        if not body or body.startswith("#"):
            continue
        state["line"] = start
        try:
            tcl.call("interp", "eval", "upf", body)
        except tkinter.TclError as error:
            fail("command", f"line {start}: {str(error).splitlines()[0]}")
    if chunk.strip():
        fail("command", f"line {start}: the command is not complete at the end of the file")
    return intent


def build_intent(intent):
    isolation_controls = []
    for line, name, subject, given in intent.commands:
        where = f"line {line}"
        if name == "upf_version":
            if subject not in ("2.0", "2.1"):
                fail("version", f"{where}: UPF {subject} is not read, only 2.0 and 2.1")
            intent.version = subject
        elif name == "set_design_top":
            intent.top = subject
        elif name == "create_power_domain":
            if subject in intent.domains:
                fail("domain", f"{where}: {subject} is created twice")
            intent.domains[subject] = {"elements": given.get("-elements", []), "line": line}
            if given.get("-include_scope"):
                if intent.scope_domain:
                    fail("domain", f"{where}: {subject} and {intent.scope_domain} both include the top scope")
                intent.scope_domain = subject
        elif name == "create_supply_port":
            if subject in intent.supply_ports:
                fail("supply", f"{where}: port {subject} is created twice")
            intent.supply_ports[subject] = {"net": None}
        elif name == "create_supply_net":
            domain = given.get("-domain")
            if domain and domain not in intent.domains:
                fail("supply", f"{where}: net {subject} is for domain {domain}, which does not exist")
            if subject in intent.supply_nets and not given.get("-reuse"):
                fail("supply", f"{where}: net {subject} is created twice without -reuse")
            if subject not in intent.supply_nets and given.get("-reuse"):
                fail("supply", f"{where}: net {subject} is reused before it is created")
            intent.supply_nets.setdefault(subject, {"domains": set(), "ports": []})
            intent.supply_nets[subject]["domains"].add(domain)
        elif name == "connect_supply_net":
            if subject not in intent.supply_nets:
                fail("supply", f"{where}: net {subject} does not exist")
                continue
            for port in given.get("-ports", []):
                if port not in intent.supply_ports:
                    fail("supply", f"{where}: supply port {port} does not exist")
                    continue
                intent.supply_ports[port]["net"] = subject
                intent.supply_nets[subject]["ports"].append(port)
        elif name == "set_domain_supply_net":
            if subject not in intent.domains:
                fail("supply", f"{where}: domain {subject} does not exist")
                continue
            nets = (given.get("-primary_power_net"), given.get("-primary_ground_net"))
            for net in nets:
                if net is None:
                    fail("supply", f"{where}: {subject} is given no primary power or ground net")
                elif net not in intent.supply_nets:
                    fail("supply", f"{where}: net {net} does not exist")
                elif not ({subject, None} & intent.supply_nets[net]["domains"]):
                    fail("supply", f"{where}: net {net} is not available in {subject}")
            intent.primary[subject] = nets
        elif name == "set_isolation":
            if subject in intent.strategies:
                fail("isolation", f"{where}: strategy {subject} is given twice")
                continue
            given = dict(given)
            given["line"] = line
            intent.strategies[subject] = given
        elif name == "set_isolation_control":
            isolation_controls.append((line, subject, given))
        elif name == "add_port_state":
            if subject not in intent.supply_ports:
                fail("states", f"{where}: supply port {subject} does not exist")
            states = intent.port_states.setdefault(subject, {})
            for state in given.get("-state", []):
                values = state[1:]
                if len(state) < 2 or not (values == ["off"] or all(re.fullmatch(r"-?\d+(\.\d+)?", value)
                                                                   for value in values)):
                    fail("states", f"{where}: state {{{' '.join(state)}}} of {subject} is not read")
                    continue
                states[state[0]] = values
        elif name == "create_pst":
            intent.psts[subject] = {"supplies": given.get("-supplies", []), "states": {}}
            for supply in intent.psts[subject]["supplies"]:
                if supply not in intent.supply_ports and supply not in intent.supply_nets:
                    fail("states", f"{where}: supply {supply} of {subject} does not exist")
        elif name == "add_pst_state":
            table = intent.psts.get(given.get("-pst"))
            if table is None:
                fail("states", f"{where}: state {subject} names no existing table")
                continue
            states = given.get("-state", [])
            if len(states) != len(table["supplies"]):
                fail("states", f"{where}: state {subject} gives {len(states)} states for "
                               f"{len(table['supplies'])} supplies")
                continue
            for supply, state in zip(table["supplies"], states):
                port = supply if supply in intent.supply_ports else next(
                    iter(intent.supply_nets.get(supply, {}).get("ports", [])), None)
                if state not in intent.port_states.get(port, {}):
                    fail("states", f"{where}: state {subject} puts {supply} in {state}, which it does not have")
            table["states"][subject] = states

    for line, subject, given in isolation_controls:
        strategy = intent.strategies.get(subject)
        if strategy is None or strategy.get("-domain") != given.get("-domain"):
            fail("isolation", f"line {line}: control of {subject} names no strategy of domain {given.get('-domain')}")
            continue
        for option in ("-isolation_signal", "-isolation_sense", "-location"):
            if option in given:
                if strategy.get(option, given[option]) != given[option]:
                    fail("isolation", f"line {line}: {subject} is given {option} {strategy[option]} and {given[option]}")
                strategy[option] = given[option]


# ----------------------------------------------------------------------------
# Intent against the netlist
# ----------------------------------------------------------------------------
def check(intent, design, rtl):
    if intent.version is None:
        fail("version", "the file gives no upf_version")
    if intent.top != design.top:
        fail("top", f"the file is for {intent.top}, the netlist for {design.top}")
    if intent.scope_domain is None:
        fail("domain", "no domain includes the top scope")

    # Domain elements
    element_domain = {}
    for domain, entry in intent.domains.items():
        for element in entry["elements"]:
            module, path, rest, leaf = locate(design, element)
            if rest or (leaf is None and not path):
                fail("domain", f"line {entry['line']}: element {element} of {domain} is no instance of the netlist")
                continue
            if element in element_domain:
                fail("domain", f"element {element} is in {element_domain[element]} and {domain}")
            element_domain[element] = domain
            say(f"domain {domain} holds {element} ({design.leaves[leaf][0] if leaf else 'kept module'})")

    def domain_of(instance):
        best = None
        for element, domain in element_domain.items():
            if instance == element or instance.startswith(element + "/") or instance.startswith(element + "."):
                if best is None or len(element) > len(best):
                    best = element
        return element_domain[best] if best else intent.scope_domain

    # Outputs of the switched domains
    switched = {}
    for element, domain in element_domain.items():
        if domain == intent.scope_domain:
            continue
        module, path, rest, leaf = locate(design, element)
        if leaf is None:
            fail("domain", f"{element} is a kept module, whose outputs the reader does not take")
            continue
        cell = design.cells[design.leaves[leaf][0]]
        for bit, direction in cell.pins.items():
            if direction == "output":
                switched[f"{element}/{bit_name(bit)}"] = (domain, leaf, bit)

    clamped_by = {port: [] for port in switched}
    clamp_total = 0
    for strategy_name, strategy in intent.strategies.items():
        clamp_total += check_strategy(intent, design, rtl, strategy_name, strategy, switched, clamped_by, domain_of)

    # Every switched output by exactly one strategy
    unclamped = [port for port, names in clamped_by.items() if not names]
    if unclamped:
        fail("isolation", f"{plural(len(unclamped), 'output')} of a switched domain clamped by no strategy: "
                          f"{some(unclamped)}")
    for port, names in clamped_by.items():
        if len(names) > 1:
            fail("isolation", f"{port} is clamped by {len(names)} strategies: {' '.join(names)}")
    say(f"{plural(len(intent.commands), 'command')} read, {plural(len(intent.domains), 'domain')}, "
        f"{plural(len(intent.strategies), 'strategy', 'strategies')}, {plural(clamp_total, 'clamp cell')} "
        f"named for {plural(len(switched), 'switched output')}")


def check_strategy(intent, design, rtl, name, strategy, switched, clamped_by, domain_of):
    where = f"{name} (line {strategy['line']})"
    domain = strategy.get("-domain")
    if domain not in intent.domains:
        fail("isolation", f"{where}: domain {domain} does not exist")
        return 0
    applies = strategy.get("-applies_to", "both")
    clamp_value = int(strategy.get("-clamp_value", "0"))
    sense = strategy.get("-isolation_sense", "high")
    location = strategy.get("-location", "self")
    if applies != "outputs":
        fail("isolation", f"{where}: applies to {applies}, and the reader checks outputs only")

    # Elements: ports of the domain's instances
    elements = {}
    for element in strategy.get("-elements", []):
        resolved, error = resolve_pin(design, element)
        if resolved is None:
            fail("name", f"{where}: element {error}")
            continue
        leaf, bits = resolved
        for bit in bits:
            port = f"{element.rsplit('/', 1)[0]}/{bit_name(bit)}"
            if port not in switched or switched[port][0] != domain:
                fail("isolation", f"{where}: element {port} is no output of {domain}")
                continue
            elements[port] = True
            clamped_by[port].append(name)
    if not strategy.get("-elements"):
        whole = [port for port, entry in switched.items() if entry[0] == domain]
        for port in whole:
            elements[port] = True
            clamped_by[port].append(name)

    # Supplies of the clamps
    clamp_domain = intent.scope_domain if location == "parent" else domain
    primary = intent.primary.get(clamp_domain, (None, None))
    for option, net in (("-isolation_power_net", primary[0]), ("-isolation_ground_net", primary[1])):
        if option in strategy and strategy[option] != net:
            fail("supply", f"{where}: {option} {strategy[option]} is not {net}, the supply of the clamps in {clamp_domain}")

    # Isolation signal
    signal_name = strategy.get("-isolation_signal")
    signal = None
    if signal_name is None:
        fail("isolation", f"{where}: no isolation signal")
    else:
        signal, error = resolve_net(design, rtl, signal_name)
        if signal is None:
            fail("name", f"{where}: isolation signal {error}")

    # Clamp cells
    pairs = strategy.get("-instance", [])
    if pairs and intent.version == "2.0":
        fail("version", f"{where}: -instance needs upf_version 2.1")
    clamp_of = {}
    seen_cells = {}
    for pair in pairs:
        if len(pair) != 2:
            fail("isolation", f"{where}: -instance entry {{{' '.join(pair)}}} is not an instance and a port")
            continue
        instance, port = pair
        module, path, rest, leaf = locate(design, instance)
        if leaf is None or rest:
            fail("name", f"{where}: clamp {instance} is no cell of the netlist")
            continue
        resolved, error = resolve_pin(design, port)
        if resolved is None:
            fail("name", f"{where}: clamp {instance} isolates {error}")
            continue
        port = f"{port.rsplit('/', 1)[0]}/{bit_name(resolved[1][0])}" if len(resolved[1]) == 1 else port
        if port not in elements:
            fail("isolation", f"{where}: clamp {instance} isolates {port}, which is no element of the strategy")
            continue
        if port in clamp_of:
            fail("isolation", f"{where}: {port} is given two clamps, {clamp_of[port][0]} and {instance}")
            continue
        if leaf in seen_cells:
            fail("isolation", f"{where}: clamp {instance} is given for {seen_cells[leaf]} and {port}")
            continue
        seen_cells[leaf] = port
        clamp_of[port] = (instance, leaf)
    inserted = [port for port in elements if port not in clamp_of]
    if inserted:
        fail("isolation", f"{where}: names no clamp cell for {plural(len(inserted), 'output')}, which a tool "
                          f"would isolate with cells of its own: {some(inserted)}")

    # Each clamp against the netlist, its faults gathered by kind
    flaws = {}

    def flaw(reason, item):
        flaws.setdefault(reason, []).append(item)

    roots = {}
    masters = set()
    checked = 0
    for port, (instance, leaf) in clamp_of.items():
        master, pins = design.leaves[leaf]
        masters.add(master)
        cell = design.cells[master]
        if domain_of(leaf) != clamp_domain:
            flaw(f"in {domain_of(leaf)}, not in {clamp_domain} where -location {location} puts them", instance)
        outputs = [bit for bit, direction in cell.pins.items() if direction == "output"]
        inputs = [bit for bit, direction in cell.pins.items() if direction == "input"]
        function = cell_function(cell, outputs[0][0]) if len(outputs) == 1 and not cell.sequential else None
        if function is None or any(bit not in pins for bit in inputs + outputs):
            flaw("not a connected gate with one output and a function that the reader takes", f"{instance} ({master})")
            continue

        # Data: the switched output reaches this clamp alone
        _, port_leaf, port_bit = switched[port]
        port_net = design.find(design.leaves[port_leaf][1][port_bit]) if port_bit in design.leaves[port_leaf][1] else None
        ends = design.trace_forward(port_net) if port_net is not None else []
        data = [bit for name, bit, parity in ends if name == leaf and parity == 0]
        if len(data) != 1:
            flaw("not taking the output that they isolate as data", f"{instance} ({port})")
            continue
        others = [f"{name}/{bit_name(bit)}" for name, bit, parity in ends if name != leaf]
        if others:
            flaw("bypassed, as their output also reaches other cells", f"{port} to {some(others, 1)}")

        # Enable: the isolation signal through buffers and inverters
        enable_pins = [bit for bit in inputs if bit != data[0]]
        if not enable_pins:
            flaw("without an enable pin", instance)
            continue
        enables = {}
        for bit in enable_pins:
            chain, root = design.trace_back(design.find(pins[bit]))
            if signal is not None and signal[0] == "rtl":
                scope_path = "".join(part + "/" for part in signal_name.split("/")[:-1])
                if not instance.startswith(scope_path) or not rtl.reaches(
                        signal[1], signal_name.split("/")[-1], instance[len(scope_path):].split("/"), bit_name(bit)):
                    flaw(f"with an enable pin that the RTL does not connect to {signal_name}",
                         f"{instance}/{bit_name(bit)}")
                    continue
            if signal is not None and signal[0] == "net":
                parities = [parity for net, parity in chain if net == signal[1]]
                if not parities:
                    flaw(f"not reached by {signal_name}",
                         f"{instance}/{bit_name(bit)} from {describe_root(design, chain, root)}")
                    continue
                enables[bit] = parities[0]
            else:
                enables[bit] = 0
                roots.setdefault((chain[-1][0], chain[-1][1], root), []).append(f"{instance}/{bit_name(bit)}")
        if len(enables) != len(enable_pins):
            continue

        # Clamped value while isolating, and the data through otherwise
        active = 1 if sense == "high" else 0
        values = {}
        passing = {}
        for bit, parity in enables.items():
            values[bit_name(bit)] = active ^ parity
            passing[bit_name(bit)] = 1 - (active ^ parity)
        held = {function({**values, bit_name(data[0]): value}) for value in (0, 1)}
        if held != {clamp_value}:
            shown = " ".join(f"{pin}={value}" for pin, value in values.items())
            flaw(f"of {master} that would not clamp {'low' if clamp_value == 0 else 'high'} with {shown} "
                 f"while {signal_name} is {sense}", instance)
            continue
        passed = [function({**passing, bit_name(data[0]): value}) for value in (0, 1)]
        if passed != [0, 1]:
            flaw(f"of {master} that do not pass their output while not isolating", instance)
            continue
        checked += 1
    for reason, items in flaws.items():
        fail("clamp", f"{where}: {plural(len(items), 'clamp')} {reason}: {some(items)}")

    # An RTL net, found as the one net that reaches every enable pin
    detail = ""
    if signal is not None and signal[0] == "rtl" and roots:
        if len(roots) > 1:
            groups = [f"{describe_root(design, [(net, parity)], root)} to {some(pins_list, 2)}"
                      for (net, parity, root), pins_list in roots.items()]
            fail("clamp", f"{where}: no one net reaches every enable pin of the strategy, as {signal_name} "
                          f"would: {'; '.join(groups)}")
            checked = 0
        else:
            (net, parity, root), _ = next(iter(roots.items()))
            prefix = signal[2]
            if root[0] != "cell":
                fail("clamp", f"{where}: the enable pins come from {describe_root(design, [(net, parity)], root)}, "
                              f"not from a net of {signal_name.rsplit('/', 1)[0]}")
                checked = 0
            elif prefix and not any(name.startswith(prefix) for name in [root[1]] + sources(design, root[1])):
                fail("clamp", f"{where}: isolation signal {signal_name} does not reach the clamps, whose enable is "
                              f"{describe_root(design, [(net, parity)], root)} from outside "
                              f"{signal_name.rsplit('/', 1)[0]}")
                checked = 0
            detail = f", {signal_name} (RTL net of {signal[1]}) being {describe_root(design, [(net, parity)], root)}"
    elif signal is not None and signal[0] == "net":
        detail = f", {signal_name} being net {design.describe(signal[1])}"
    say(f"{name}: {checked} of {plural(len(elements), 'output')} of {domain} clamped to {clamp_value} by "
        f"{' '.join(sorted(masters)) or 'no cell'} in {clamp_domain} while {signal_name} is {sense}{detail}")
    return len(clamp_of)


def sources(design, name):
    """What drives each input of a cell, past buffers and inverters."""
    master, pins = design.leaves[name]
    found = []
    for bit, direction in design.cells[master].pins.items():
        if direction != "input" or bit not in pins:
            continue
        chain, (kind, source) = design.trace_back(design.find(pins[bit]))
        found.append(bit_name(source) if kind == "port" else f"1'b{source}" if kind == "const" else str(source))
    return found


def describe_root(design, chain, root):
    net, parity = chain[-1]
    kind, name = root
    if kind == "cell":
        source = f"{name} ({design.leaves[name][0]} of {', '.join(sources(design, name))})"
    elif kind == "port":
        source = f"port {bit_name(name)}"
    elif kind == "const":
        source = f"1'b{name}"
    else:
        source = kind
    inverted = " inverted" if parity else ""
    return f"net {design.describe(net)} of {source}{inverted}"


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a UPF file against the gate-level netlist it describes.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty, for pins and functions")
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of hardened blocks, for their pins")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL, for nets that synthesis renames")
    arguments = parser.parse_args()

    for path in [arguments.upf, arguments.netlist] + arguments.liberty + arguments.lef + arguments.rtl:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail("input", f"{path} is missing or empty")
    if problems:
        return 1

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    for path in arguments.lef:
        read_lef(path, cells)
    try:
        modules = VerilogReader(open(arguments.netlist).read()).read()
    except ValueError as error:
        fail("netlist", f"{arguments.netlist}: {error}")
        return 1
    if arguments.top not in modules:
        fail("netlist", f"{arguments.netlist} has no module {arguments.top}")
        return 1
    try:
        design = Design(modules, cells, arguments.top)
    except ValueError as error:
        fail("netlist", f"{arguments.netlist}: {error}")
        return 1
    for master, instances in design.unknown.items():
        fail("netlist", f"no view of {master} ({len(instances)} instances: {some(instances, 2)})")
    for master in sorted({master for master, _ in design.leaves.values()}):
        if design.cells[master].unread:
            fail("netlist", f"{master}: {some(design.cells[master].unread)} not read")
    say(f"netlist {arguments.netlist}: {len(design.leaves)} cells, {len(modules) - 1} kept modules")

    rtl = Rtl(arguments.rtl) if arguments.rtl else None
    tcl = tkinter.Tcl()
    intent = read_intent(arguments.upf, tcl)
    build_intent(intent)
    check(intent, design, rtl)

    if problems:
        say(f"FAIL {plural(len(problems), 'problem')} in {arguments.upf}")
        return 1
    say(f"PASS {arguments.upf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import fnmatch
import collections
import random
import re
import sys
import time

CONST0, CONST1, UNDRIVEN = 0, 1, 2
BLOCK = 256
DELAY_WEIGHT = 4
CUT_SIZE = 16
CONE_GATES = 96
REGION_GATES = 96
NEAR_GATES = 32
RECONCILE_ROUNDS = 16
SAT_NET_GATES = 3000
SAT_NET_CONFLICTS = 3000
SAT_SINK_GATES = 20000
SAT_SINK_CONFLICTS = 5000
TRIES = 4


class EcoError(Exception):
    pass


def escape_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(name):
    if "{" in name or "}" in name or name.endswith("\\"):
        raise EcoError(f"name cannot be quoted for Tcl: {name}")
    return "{" + name + "}"


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.pg_pins = set()
        self.clock_pins = set()
        self.scan_pins = set()
        self.buses = {}
        self.flags = set()
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.evaluator = {}
        self.identity = False
        self.inverter = False
        self.data_pins = []
        self.clauses = {}

    def pin_bits(self, pin):
        return self.buses.get(pin, [pin])


LIB_STATEMENT = re.compile(
    r'\s*(?:(?P<close>\})|(?P<name>[A-Za-z_][\w.]*)\s*'
    r'(?:\((?P<args>[^)]*)\)\s*(?P<end>[{;]?)|:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*)\s*;?))',
    re.S)


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    types = {}
    cell = None
    bus = None
    pos = 0
    size = len(text)
    while True:
        match = LIB_STATEMENT.match(text, pos)
        if not match:
            if text[pos:].strip():
                line = text.count("\n", 0, pos) + 1
                raise EcoError(f"{path}:{line}: cannot parse Liberty text: {text[pos:pos + 60].strip()!r}")
            break
        pos = match.end()
        if match.group("close"):
            if not stack:
                raise EcoError(f"{path}: unbalanced braces")
            group, _ = stack.pop()
            if group == "cell":
                cell = None
            elif group == "bus":
                bus = None
            if pos >= size:
                break
            continue
        name = match.group("name")
        groups = [entry[0] for entry in stack]
        if match.group("args") is not None:
            if match.group("end") != "{":
                continue
            args = unquote(match.group("args"))
            stack.append((name, args))
            if name == "cell" and groups == ["library"]:
                cell = Cell(args)
                cells[args] = cell
            elif name == "type":
                types[args] = {}
            elif cell is None:
                continue
            elif name == "bus" and groups[-1] == "cell":
                bus = args
                cell.buses[bus] = []
            elif name == "pg_pin":
                cell.pg_pins.add(args)
            elif name in ("ff", "latch", "statetable", "memory") and groups[-1] == "cell":
                cell.flags.add(name)
            continue
        value = unquote(match.group("value"))
        group, group_args = stack[-1] if stack else ("", "")
        if group == "type":
            types[group_args][name] = value
        elif cell is None:
            continue
        elif group == "cell":
            if name == "clock_gating_integrated_cell":
                cell.flags.add("gate")
            elif name == "is_macro_cell" and value == "true":
                cell.flags.add("memory")
        elif group == "bus" and groups[-2] == "cell":
            if name == "direction":
                cell.directions[bus] = value
            elif name == "bus_type":
                info = types.get(value)
                if info is None:
                    raise EcoError(f"{path}: bus type {value} of {cell.name}/{bus} is not defined")
                first, last = int(info["bit_from"]), int(info["bit_to"])
                step = 1 if last >= first else -1
                cell.buses[bus] = [f"{bus}[{index}]" for index in range(first, last + step, step)]
        elif group == "pin":
            pin = group_args
            if "test_cell" in groups:
                if name == "signal_type" and value.startswith("test_scan") and value != "test_scan_out":
                    cell.scan_pins.add(pin)
                continue
            if groups[-2] == "bus":
                if name == "direction":
                    cell.directions[bus] = value
                continue
            if groups[-2] != "cell":
                continue
            if name == "direction":
                cell.directions[pin] = value
            elif name == "function":
                cell.functions[pin] = value
            elif name == "three_state":
                cell.flags.add("three_state")
            elif name in ("clock", "clock_gate_clock_pin") and value == "true":
                cell.clock_pins.add(pin)
        elif group in ("ff", "latch") and groups[-2] == "cell":
            if name in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))


class FunctionParser:
    TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!'&*|+^()01])")

    def __init__(self, text):
        self.tokens = []
        pos = 0
        text = text.strip()
        while pos < len(text):
            match = self.TOKEN.match(text, pos)
            if not match:
                raise EcoError(f"bad function {text!r}")
            self.tokens.append(match.group(1))
            pos = match.end()
        self.pos = 0
        self.names = set()

    def peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.pos += 1
        return token

    def parse(self):
        expression = self.parse_or()
        if self.peek() is not None:
            raise EcoError(f"trailing {self.peek()!r} in function")
        return expression

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
            elif token is None or token in ("|", "+", ")", "^", "'"):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"(M ^ {self.parse_unary()})"
        expression = self.parse_primary()
        while self.peek() == "'":
            self.take()
            expression = f"(M ^ {expression})"
        return expression

    def parse_primary(self):
        token = self.take()
        if token == "(":
            expression = self.parse_or()
            if self.take() != ")":
                raise EcoError("unbalanced parentheses in function")
            return expression
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise EcoError(f"unexpected {token!r} in function")
        self.names.add(token)
        return "p_" + token


def classify(cell):
    signal = {pin: direction for pin, direction in cell.directions.items() if pin not in cell.pg_pins}
    cell.inputs = sorted(pin for pin, direction in signal.items() if direction == "input")
    cell.outputs = sorted(pin for pin, direction in signal.items() if direction == "output")
    if "memory" in cell.flags:
        cell.kind = "macro"
    elif "gate" in cell.flags:
        cell.kind = "gate"
    elif cell.flags & {"ff", "latch", "statetable"}:
        cell.kind = "flop" if "ff" in cell.flags else "latch"
    elif not cell.outputs:
        cell.kind = "none"
    elif "three_state" in cell.flags or any(direction == "inout" for direction in signal.values()):
        cell.kind = "bad"
    else:
        cell.kind = "comb"
        for pin in cell.outputs:
            if pin not in cell.functions:
                cell.kind = "bad"
                return
            try:
                parser = FunctionParser(cell.functions[pin])
                expression = parser.parse()
            except EcoError:
                cell.kind = "bad"
                return
            if not parser.names <= set(cell.inputs):
                cell.kind = "bad"
                return
            arguments = ", ".join(["M"] + ["p_" + name for name in cell.inputs])
            cell.evaluator[pin] = eval(f"lambda {arguments}: {expression}")
        if len(cell.inputs) == 1 and len(cell.outputs) == 1:
            function = cell.evaluator[cell.outputs[0]]
            cell.identity = function(3, 1) == 1 and function(3, 2) == 2
            cell.inverter = function(3, 1) == 2 and function(3, 2) == 1
    if cell.kind in ("flop", "latch", "gate", "macro"):
        bits = set()
        for pin in cell.inputs:
            if pin not in cell.clock_pins and pin not in cell.scan_pins:
                bits.add(pin)
        cell.data_pins = sorted(bits)


def load_liberty(paths):
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    for cell in cells.values():
        classify(cell)
    return cells


# VERILOG

VERILOG_TOKEN = re.compile(
    r"(?:\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)*"
    r"(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S)",
    re.S)


KEYWORDS = {"reg", "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "always", "initial",
            "generate", "function", "task", "specify", "integer", "genvar", "module"}


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class VerilogParser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        self.starts = []
        for match in VERILOG_TOKEN.finditer(self.text):
            self.tokens.append(match.group(1))
            self.starts.append(match.start(1))
        self.pos = 0

    def fail(self, message):
        index = min(self.pos, len(self.tokens) - 1)
        line = self.text.count("\n", 0, self.starts[index]) + 1 if self.tokens else 0
        context = self.text[self.starts[index]:self.starts[index] + 80].split("\n")[0] if self.tokens else ""
        raise EcoError(f"{self.path}:{line}: {message}: {context!r}")

    def peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        self.pos += 1
        return token

    def expect(self, token):
        if self.take() != token:
            self.pos -= 1
            self.fail(f"expected {token!r}")

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:], True
        if re.match(r"[A-Za-z_]", token):
            return token, False
        self.pos -= 1
        self.fail("expected an identifier")

    def number(self):
        token = self.take()
        if not token[0].isdigit() and not token.startswith("'"):
            self.pos -= 1
            self.fail("expected a number")
        return int(token)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            if self.take() != "module":
                self.pos -= 1
                self.fail("unparsed text outside a module")
            module = self.parse_module()
            modules[module.name] = module
        return modules

    def parse_range(self):
        self.expect("[")
        first = self.number()
        self.expect(":")
        last = self.number()
        self.expect("]")
        return first, last

    def parse_module(self):
        name, _ = self.identifier()
        module = Module(name)
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                self.identifier()
                if self.peek() == ",":
                    self.take()
            self.take()
        self.expect(";")
        raw_assigns = []
        raw_instances = []
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.take()
                if self.peek() == "wire":
                    self.take()
                span = self.parse_range() if self.peek() == "[" else None
                while True:
                    net, escaped = self.identifier()
                    key = escape_name(net) if escaped else net
                    if token != "wire":
                        module.directions[key] = token
                    if span is not None:
                        module.ranges[key] = span
                    if self.peek() != ",":
                        break
                    self.take()
                self.expect(";")
            elif token == "assign":
                self.take()
                while True:
                    left = self.parse_expression()
                    self.expect("=")
                    right = self.parse_expression()
                    raw_assigns.append((left, right, self.pos))
                    if self.peek() != ",":
                        break
                    self.take()
                self.expect(";")
            elif token in KEYWORDS:
                self.fail("unsupported statement")
            elif token is not None and (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
                master, _ = self.identifier()
                if self.peek() == "#":
                    self.fail("parameter overrides are not supported")
                instance, escaped = self.identifier()
                self.expect("(")
                connections = {}
                while self.peek() != ")":
                    if self.take() != ".":
                        self.pos -= 1
                        self.fail("only named port connections are supported")
                    pin, _ = self.identifier()
                    self.expect("(")
                    expression = self.parse_expression() if self.peek() != ")" else None
                    self.expect(")")
                    if expression is not None:
                        connections[pin] = expression
                    if self.peek() == ",":
                        self.take()
                self.take()
                self.expect(";")
                raw_instances.append((master, escape_name(instance) if escaped else instance, connections, self.pos))
            else:
                self.fail("unparsed statement")
        end = self.pos
        for left, right, pos in raw_assigns:
            self.pos = pos
            left_bits = self.expand(module, left)
            right_bits = self.expand(module, right)
            if len(left_bits) != len(right_bits):
                self.fail("assignment widths differ")
            module.assigns.append((left_bits, right_bits))
        for master, instance, connections, pos in raw_instances:
            self.pos = pos
            bits = {pin: self.expand(module, expression) for pin, expression in connections.items()}
            module.instances.append((master, instance, bits, pos))
        self.pos = end
        return module

    def parse_expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek()[0].isdigit() and self.tokens[self.pos + 1] == "{":
                count = self.number()
                inner = self.parse_expression()
                self.expect("}")
                return ("repeat", count, inner)
            items = [self.parse_expression()]
            while self.peek() == ",":
                self.take()
                items.append(self.parse_expression())
            self.expect("}")
            return ("concat", items)
        if token[0].isdigit() or token.startswith("'"):
            self.take()
            return ("const", token)
        name, escaped = self.identifier()
        key = escape_name(name) if escaped else name
        if self.peek() == "[":
            self.take()
            first = self.number()
            last = first
            if self.peek() == ":":
                self.take()
                last = self.number()
            self.expect("]")
            return ("ref", key, (first, last))
        return ("ref", key, None)

    def expand(self, module, expression):
        kind = expression[0]
        if kind == "concat":
            return [bit for item in expression[1] for bit in self.expand(module, item)]
        if kind == "repeat":
            return self.expand(module, expression[2]) * expression[1]
        if kind == "const":
            return const_bits(expression[1], self)
        _, key, select = expression
        span = module.ranges.get(key)
        if select is None:
            if span is None:
                return [key]
            first, last = span
        else:
            if span is None:
                self.fail(f"bit select on scalar {key}")
            first, last = select
        step = 1 if last >= first else -1
        return [f"{key}[{index}]" for index in range(first, last + step, step)]


def const_bits(token, parser):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", token)
    if not match:
        return [str((int(token) >> index) & 1) for index in range(31, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            parser.fail(f"unsupported constant {token}")
        value = int(digits)
        return [str((value >> index) & 1) for index in range(width - 1, -1, -1)]
    per_digit = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * per_digit)
        else:
            bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


# FLAT NETLIST

class Instance:
    __slots__ = ("name", "cell", "conns")

    def __init__(self, name, cell, conns):
        self.name = name
        self.cell = cell
        self.conns = conns


class Netlist:
    def __init__(self):
        self.physical = 0
        self.net_names = []
        self.instances = []
        self.inputs = {}
        self.outputs = {}


class UnionFind:
    def __init__(self):
        self.parent = []

    def make(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, item):
        parent = self.parent
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first < 3 and second < 3:
            raise EcoError("a net is tied to two different constants")
        if second < 3:
            first, second = second, first
        self.parent[second] = first


def flatten(path, cells, top):
    parser = VerilogParser(path)
    modules = parser.parse()
    if top not in modules:
        raise EcoError(f"{path}: module {top} not found")
    sets = UnionFind()
    names = []
    is_port = []
    for name in ("1'b0", "1'b1", "1'bx"):
        sets.make()
        names.append(name)
        is_port.append(False)
    raw_instances = []
    unconnected = []

    def module_bits(module, key):
        span = module.ranges.get(key)
        if span is None:
            return [key]
        first, last = span
        step = 1 if last >= first else -1
        return [f"{key}[{index}]" for index in range(first, last + step, step)]

    def expand(module, prefix, bound, depth):
        if depth > 64:
            raise EcoError(f"{path}: hierarchy too deep at {prefix}")
        local = dict(bound)

        def net(bit):
            if bit in ("0", "1"):
                return int(bit)
            if bit == "x":
                return UNDRIVEN
            item = local.get(bit)
            if item is None:
                item = sets.make()
                names.append(prefix + bit)
                is_port.append(bit.split("[")[0] in module.directions)
                local[bit] = item
            return item

        for left, right in module.assigns:
            for first, second in zip(left, right):
                sets.union(net(first), net(second))
        for master, instance, connections, pos in module.instances:
            if master in modules:
                child = modules[master]
                child_bound = {}
                for port, bits in connections.items():
                    if port not in child.directions:
                        parser.pos = pos
                        parser.fail(f"{master} has no port {port}")
                    port_bits = module_bits(child, port)
                    if len(port_bits) != len(bits):
                        parser.pos = pos
                        parser.fail(f"width of port {port} differs from its connection")
                    for port_bit, bit in zip(port_bits, bits):
                        child_bound[port_bit] = net(bit)
                expand(child, prefix + instance + "/", child_bound, depth + 1)
                continue
            cell = cells.get(master)
            if cell is None and not connections:
                unconnected.append(prefix + instance)
                continue
            if cell is None:
                parser.pos = pos
                parser.fail(f"master {master} is neither a module nor a Liberty cell")
            conns = {}
            for pin, bits in connections.items():
                pin_bits = cell.pin_bits(pin)
                if pin not in cell.directions and pin not in cell.pg_pins:
                    parser.pos = pos
                    parser.fail(f"{master} has no pin {pin}")
                if pin in cell.pg_pins:
                    continue
                if len(pin_bits) != len(bits):
                    parser.pos = pos
                    parser.fail(f"width of pin {pin} differs from its connection")
                for pin_bit, bit in zip(pin_bits, bits):
                    conns[pin_bit] = net(bit)
            raw_instances.append((prefix + instance, cell, conns))
        return local

    top_module = modules[top]
    local = expand(top_module, "", {}, 0)
    for port in top_module.directions:
        for bit in module_bits(top_module, port):
            if bit not in local:
                local[bit] = sets.make()
                names.append(bit)
                is_port.append(True)
    netlist = Netlist()
    netlist.physical = len(unconnected)

    # NET NAMES
    # Prefer a name that is not a port, so that an assigned port keeps the odb name of its driver.
    best = {}
    for item in range(len(names)):
        root = sets.find(item)
        rank = (item >= 3 and is_port[item], names[item].count("/"), len(names[item]), names[item])
        if root not in best or rank < best[root][0]:
            best[root] = (rank, names[item])
    dense = {CONST0: CONST0, CONST1: CONST1, UNDRIVEN: UNDRIVEN}
    netlist.net_names = ["1'b0", "1'b1", "1'bx"]
    for root in sorted(best):
        if root not in dense:
            dense[root] = len(netlist.net_names)
            netlist.net_names.append(best[root][1])

    def final(item):
        return dense[sets.find(item)]

    for name, cell, conns in raw_instances:
        netlist.instances.append(Instance(name, cell, {pin: final(item) for pin, item in conns.items()}))
    for port, direction in top_module.directions.items():
        for bit in module_bits(top_module, port):
            item = final(local[bit])
            if direction == "input":
                netlist.inputs[bit] = item
            elif direction == "output":
                netlist.outputs[bit] = item
            else:
                raise EcoError(f"{path}: inout port {bit} is not supported")
    return netlist


# BOUNDARY, SINKS AND ORDER


# Clock gates and the clones that the clock tree script gives them per leaf (..._leaf_N, ..._split_N)
GATE_CELL = re.compile(r"__s?dlclkp_\d+$")
GATE_CLONE = re.compile(r"^(.*/u_cell)_(?:leaf|split)_\S+$")
SPARE_PREFIX = "spare_"

class Design:
    def __init__(self, netlist, ignored_outputs, label):
        self.netlist = netlist
        self.label = label
        count = len(netlist.net_names)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        self.boundary = {}
        self.boundary_of_net = {}
        self.sinks = {}
        self.sequential = {}
        self.ignored = []
        self.ignored_outputs = []
        self.comb = []
        self.po_nets = collections.Counter()
        self.passive = collections.defaultdict(list)
        for net in (CONST0, CONST1):
            self.driver[net] = ("const", net)

        def drive(net, source):
            if self.driver[net] is not None:
                raise EcoError(f"{label}: net {netlist.net_names[net]} has more than one driver")
            self.driver[net] = source

        for name, net in netlist.inputs.items():
            drive(net, ("pi", name))
            self.boundary[("pi", name)] = net
        self.gate_clones = []
        self.spares = []
        gate_names = {instance.name for instance in netlist.instances if GATE_CELL.search(instance.cell.name)}
        for index, instance in enumerate(netlist.instances):
            cell = instance.cell
            # Spare cells of the base have their inputs tied and feed nothing but, for the clocked
            # spare flops, the next scan input, so they stay out of the comparison.
            if instance.name.startswith(SPARE_PREFIX):
                self.spares.append(index)
                self.ignored.append(index)
                for net in instance.conns.values():
                    self.passive[net].append(index)
                continue
            # A clock gate cloned by the tree script for one leaf has its original's enables and feeds only
            # clock pins, so it stays out of the comparison, as the original stands for it.
            clone = GATE_CLONE.match(instance.name)
            if clone and GATE_CELL.search(cell.name) and clone.group(1) in gate_names:
                self.gate_clones.append(index)
                self.ignored.append(index)
                for net in instance.conns.values():
                    self.passive[net].append(index)
                continue
            if cell.kind == "none":
                self.ignored.append(index)
                for net in instance.conns.values():
                    self.passive[net].append(index)
                continue
            if cell.kind == "bad":
                raise EcoError(f"{label}: {instance.name} ({cell.name}) has no parsable function")
            for pin, net in instance.conns.items():
                direction = cell.directions.get(pin.split("[")[0]) or cell.directions.get(pin)
                if direction == "input":
                    self.loads[net].append((index, pin))
                elif net > UNDRIVEN:
                    drive(net, (index, pin))
            if cell.kind == "comb":
                self.comb.append(index)
                continue
            self.sequential[instance.name] = index
            for pin in cell.outputs:
                for bit in cell.pin_bits(pin):
                    net = instance.conns.get(bit)
                    if net is not None and net > UNDRIVEN:
                        self.boundary[("q", instance.name, bit)] = net
            for pin in cell.data_pins:
                for bit in cell.pin_bits(pin):
                    self.sinks[("pin", instance.name, bit)] = instance.conns.get(bit, UNDRIVEN)
        for name, net in netlist.outputs.items():
            self.po_nets[net] += 1
            if name.split("[")[0] in ignored_outputs:
                self.ignored_outputs.append(name)
                continue
            self.sinks[("po", name)] = net
        for key, net in self.boundary.items():
            self.boundary_of_net[net] = key
        self.order = self.sort()

    def sort(self):
        instances = self.netlist.instances
        pending = {}
        users = collections.defaultdict(list)
        for index in self.comb:
            cell = instances[index].cell
            count = 0
            for pin in cell.inputs:
                net = instances[index].conns.get(pin, UNDRIVEN)
                source = self.driver[net]
                if source is not None and isinstance(source[0], int) and instances[source[0]].cell.kind == "comb":
                    users[source[0]].append(index)
                    count += 1
            pending[index] = count
        ready = [index for index, count in pending.items() if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users[index]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.comb):
            stuck = {index for index, count in pending.items() if count > 0}
            raise EcoError(f"{self.label}: combinational loop through {', '.join(self.cycle(stuck))}")
        return order

    def cycle(self, stuck):
        # Every cell left by the sort has a left-over cell among its drivers, so walking back
        # through them must come round to a cell seen before.
        instances = self.netlist.instances
        path = [min(stuck, key=lambda index: instances[index].name)]
        seen = {path[0]: 0}
        while True:
            instance = instances[path[-1]]
            nets = [instance.conns.get(pin, UNDRIVEN) for pin in instance.cell.inputs]
            drivers = [self.driver[net][0] for net in nets
                       if self.driver[net] is not None and self.driver[net][0] in stuck]
            if path[-1] in drivers:
                return [instance.name]
            following = drivers[0]
            if following in seen:
                return [instances[index].name for index in path[seen[following]:]]
            seen[following] = len(path)
            path.append(following)

    def simulate(self, patterns, mask):
        instances = self.netlist.instances
        values = [None] * len(self.netlist.net_names)
        values[CONST0] = 0
        values[CONST1] = mask
        for key, net in self.boundary.items():
            values[net] = patterns[key]
        for index in self.order:
            instance = instances[index]
            cell = instance.cell
            conns = instance.conns
            arguments = [values[conns.get(pin, UNDRIVEN)] for pin in cell.inputs]
            if None in arguments:
                continue
            for pin, function in cell.evaluator.items():
                net = conns.get(pin)
                if net is not None:
                    values[net] = function(mask, *arguments)
        return values

    def depths(self):
        instances = self.netlist.instances
        depth = [0] * len(self.netlist.net_names)
        for index in self.order:
            instance = instances[index]
            weight = DELAY_WEIGHT if "dly" in instance.cell.name else 1
            level = max([depth[instance.conns.get(pin, UNDRIVEN)] for pin in instance.cell.inputs], default=0)
            for pin in instance.cell.outputs:
                net = instance.conns.get(pin)
                if net is not None:
                    depth[net] = level + weight
        return depth

    def undriven_in_cone(self, net, values):
        instances = self.netlist.instances
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver[net]
            if source is None or net == UNDRIVEN:
                return self.netlist.net_names[net]
            if isinstance(source[0], int):
                instance = instances[source[0]]
                for pin in instance.cell.inputs:
                    item = instance.conns.get(pin, UNDRIVEN)
                    if values[item] is None:
                        stack.append(item)
        return "?"

    def driver_instance(self, net):
        source = self.driver[net]
        if source is not None and isinstance(source[0], int):
            return self.netlist.instances[source[0]]
        return None


def natural_key(key):
    return [[int(part) if part.isdigit() else part for part in re.split(r"(\d+)", str(item))] for item in key]


def describe(key):
    if key[0] in ("pin", "q"):
        return f"{key[1]}/{key[2]}"
    return f"port {key[1]}"


# PATTERNS

WORD_INDEX = re.compile(r"\\?\[\d+\\?\]")
BIASES = [("u", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 5), ("or", 5)]


def make_patterns(keys, count, seed):
    # Whole-word biases per block make long carry and borrow chains show up, which uniform
    # patterns almost never do above the low bits of an adder.
    rng = random.Random(seed)
    keys = sorted(keys)
    words = {}
    for key in keys:
        words.setdefault(key, WORD_INDEX.sub("", "/".join(key[1:])))
    word_names = sorted(set(words.values()))
    blocks = max(1, count // BLOCK)
    values = {key: 0 for key in keys}
    for block in range(blocks):
        if block < 2:
            bias = {word: ("u", 1) for word in word_names}
        else:
            bias = {word: rng.choice(BIASES) for word in word_names}
        for key in keys:
            kind, depth = bias[words[key]]
            bits = rng.getrandbits(BLOCK)
            for _ in range(depth - 1):
                if kind == "and":
                    bits &= rng.getrandbits(BLOCK)
                else:
                    bits |= rng.getrandbits(BLOCK)
            values[key] |= bits << (block * BLOCK)
    return values, (1 << (blocks * BLOCK)) - 1


# PATCH

class Patch:
    def __init__(self, base, new, prefix):
        self.base = base
        self.new = new
        self.prefix = prefix
        self.added = []
        self.new_nets = []
        self.rewires = []
        self.removed = []
        self.dead_nets = []
        self.dead_diodes = []
        self.new_registers = []
        self.changed = []
        self.unproven = []
        self.prover = None
        self.memo = {}
        self.gate_copies = {}
        self.inverters = {}
        self.tie = None
        self.counter = 0

    def next_name(self):
        self.counter += 1
        return f"{self.prefix}_{self.counter}"

    def make_net(self):
        name = f"{self.prefix}_net_{len(self.new_nets) + 1}"
        self.new_nets.append(name)
        return ("new", name)

    def add_cell(self, name, cell, origin, module):
        entry = {"name": name, "cell": cell, "conns": {}, "origin": origin, "module": module}
        self.added.append(entry)
        return entry


def tie_cell(cells):
    for name in sorted(cells):
        cell = cells[name]
        if cell.kind == "comb" and not cell.inputs and len(cell.outputs) == 2:
            results = {pin: function(1) for pin, function in cell.evaluator.items()}
            if sorted(results.values()) == [0, 1] and "conb" in name:
                return cell, {value: pin for pin, value in results.items()}
    raise EcoError("no tie cell with both constants in the Liberty files")


def inverter_cell(cells):
    candidates = sorted(name for name, cell in cells.items() if cell.kind == "comb" and cell.inverter)
    for name in candidates:
        if name.endswith("__inv_1"):
            return cells[name]
    if not candidates:
        raise EcoError("no inverter in the Liberty files")
    return cells[candidates[0]]


def module_path(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


# SAT

def prime_cubes(count, minterms):
    cubes = []
    for care in range(1 << count):
        for value in range(1 << count):
            if value & ~care:
                continue
            covered = [row for row in range(1 << count) if row & care == value]
            if all(row in minterms for row in covered):
                cubes.append((care, value))
    return [(care, value) for care, value in cubes
            if not any(other != care and other & care == other and value & other == other_value
                       for other, other_value in cubes)]


def cell_clauses(cell, pin):
    # Prime implicants of the function and of its complement, the output last
    cache = cell.clauses
    if pin not in cache:
        count = len(cell.inputs)
        function = cell.evaluator[pin]
        on = {row for row in range(1 << count) if function(1, *[(row >> bit) & 1 for bit in range(count)])}
        off = set(range(1 << count)) - on
        templates = []
        for minterms, output in ((on, True), (off, False)):
            for care, value in prime_cubes(count, minterms):
                clause = [(bit, not (value >> bit) & 1) for bit in range(count) if care >> bit & 1]
                clause.append((count, output))
                templates.append(clause)
        cache[pin] = templates
    return cache[pin]


class Solver:
    def __init__(self, count):
        self.values = [0] * (2 * count)
        self.levels = [0] * count
        self.reasons = [None] * count
        self.phases = [1] * count
        self.activity = [0.0] * count
        self.heap = list(range(count))
        self.places = list(range(count))
        self.increment = 1.0
        self.trail = []
        self.limits = []
        self.head = 0
        self.watches = [[] for _ in range(2 * count)]
        self.binaries = [[] for _ in range(2 * count)]
        self.failed = False
        self.conflicts = 0

    def add(self, clause):
        values = self.values
        literals = []
        for literal in clause:
            if values[literal] == 1 or literal ^ 1 in literals:
                return
            if values[literal] == 0 and literal not in literals:
                literals.append(literal)
        if not literals:
            self.failed = True
        elif len(literals) == 1:
            self.assign(literals[0], None)
            if self.propagate() is not None:
                self.failed = True
        else:
            self.attach(literals)

    def attach(self, clause):
        # A two-literal clause goes to the implication lists, which propagate without watches.
        if len(clause) == 2:
            self.binaries[clause[0] ^ 1].append(clause[1])
            self.binaries[clause[1] ^ 1].append(clause[0])
        else:
            self.watches[clause[0]].append(clause)
            self.watches[clause[1]].append(clause)

    def assign(self, literal, reason):
        self.values[literal] = 1
        self.values[literal ^ 1] = -1
        self.levels[literal >> 1] = len(self.limits)
        self.reasons[literal >> 1] = reason
        self.trail.append(literal)

    def propagate(self):
        values = self.values
        watches = self.watches
        trail = self.trail
        binaries = self.binaries
        while self.head < len(trail):
            true = trail[self.head]
            false = true ^ 1
            self.head += 1
            for literal in binaries[true]:
                value = values[literal]
                if value == -1:
                    return [literal, false]
                if value == 0:
                    self.assign(literal, [literal, false])
            watching = watches[false]
            kept = []
            index = 0
            size = len(watching)
            while index < size:
                clause = watching[index]
                index += 1
                if clause[0] == false:
                    clause[0], clause[1] = clause[1], false
                first = clause[0]
                if values[first] == 1:
                    kept.append(clause)
                    continue
                for position in range(2, len(clause)):
                    literal = clause[position]
                    if values[literal] != -1:
                        clause[1] = literal
                        clause[position] = false
                        watches[literal].append(clause)
                        break
                else:
                    kept.append(clause)
                    if values[first] == -1:
                        kept.extend(watching[index:])
                        watches[false] = kept
                        return clause
                    self.assign(first, clause)
            watches[false] = kept
        return None

    # DECISION ORDER
    # The heap keeps each variable's place, so a bump moves it up instead of adding an entry.
    def rise(self, place):
        heap, places, activity = self.heap, self.places, self.activity
        var = heap[place]
        while place > 0:
            parent = (place - 1) >> 1
            if activity[heap[parent]] >= activity[var]:
                break
            heap[place] = heap[parent]
            places[heap[place]] = place
            place = parent
        heap[place] = var
        places[var] = place

    def sink(self, place):
        heap, places, activity = self.heap, self.places, self.activity
        var = heap[place]
        size = len(heap)
        while True:
            child = 2 * place + 1
            if child >= size:
                break
            if child + 1 < size and activity[heap[child + 1]] > activity[heap[child]]:
                child += 1
            if activity[heap[child]] <= activity[var]:
                break
            heap[place] = heap[child]
            places[heap[place]] = place
            place = child
        heap[place] = var
        places[var] = place

    def insert(self, var):
        if self.places[var] < 0:
            self.heap.append(var)
            self.places[var] = len(self.heap) - 1
            self.rise(len(self.heap) - 1)

    def pop(self):
        var = self.heap[0]
        last = self.heap.pop()
        self.places[var] = -1
        if self.heap:
            self.heap[0] = last
            self.places[last] = 0
            self.sink(0)
        return var

    def bump(self, var):
        self.activity[var] += self.increment
        if self.activity[var] > 1e100:
            self.activity = [value * 1e-100 for value in self.activity]
            self.increment *= 1e-100
        if self.places[var] >= 0:
            self.rise(self.places[var])

    def analyze(self, conflict):
        level = len(self.limits)
        learned = [0]
        seen = set()
        pending = 0
        index = len(self.trail) - 1
        clause = conflict
        start = 0
        while True:
            for literal in clause[start:]:
                var = literal >> 1
                if var not in seen and self.levels[var] > 0:
                    seen.add(var)
                    self.bump(var)
                    if self.levels[var] == level:
                        pending += 1
                    else:
                        learned.append(literal)
            while (self.trail[index] >> 1) not in seen:
                index -= 1
            literal = self.trail[index]
            index -= 1
            pending -= 1
            if pending == 0:
                break
            clause = self.reasons[literal >> 1]
            start = 1
        learned[0] = literal ^ 1
        back = 0
        if len(learned) > 1:
            best = max(range(1, len(learned)), key=lambda position: self.levels[learned[position] >> 1])
            learned[1], learned[best] = learned[best], learned[1]
            back = self.levels[learned[1] >> 1]
        return learned, back

    def backtrack(self, level):
        if len(self.limits) <= level:
            return
        for literal in self.trail[self.limits[level]:]:
            var = literal >> 1
            self.values[literal] = 0
            self.values[literal ^ 1] = 0
            self.reasons[var] = None
            self.phases[var] = literal & 1
            self.insert(var)
        del self.trail[self.limits[level]:]
        del self.limits[level:]
        self.head = len(self.trail)

    def solve(self, budget):
        # None when the budget runs out
        if self.failed:
            return False
        self.conflicts = 0
        while True:
            conflict = self.propagate()
            if conflict is not None:
                if not self.limits:
                    return False
                self.conflicts += 1
                if self.conflicts > budget:
                    return None
                learned, level = self.analyze(conflict)
                self.backtrack(level)
                if len(learned) == 1:
                    self.assign(learned[0], None)
                else:
                    self.attach(learned)
                    self.assign(learned[0], learned)
                self.increment *= 1.05
                continue
            var = None
            while self.heap:
                candidate = self.pop()
                if self.values[2 * candidate] == 0:
                    var = candidate
                    break
            if var is None:
                return True
            self.limits.append(len(self.trail))
            self.assign(2 * var + self.phases[var], None)


class ConeTooLarge(Exception):
    pass


class Prover:
    # A new net is proven equal to a base net when both cones, cut at nets proven already, give the
    # same truth table over every value of the cut. Signatures only pick the candidates to try.
    def __init__(self, base, new, base_values, new_values, mask):
        self.base = base
        self.new = new
        self.base_values = base_values
        self.new_values = new_values
        self.mask = mask
        self.base_alias = aliases(base)
        self.new_alias = aliases(new)
        self.depth = base.depths()
        self.equal = collections.defaultdict(list)
        self.inverse = collections.defaultdict(list)
        self.tables = {}
        self.near_cache = {id(base): {}, id(new): {}}
        self.attempts = 0
        self.index = collections.defaultdict(list)
        for net in range(3, len(base.netlist.net_names)):
            if self.base_alias[net] == net and base_values[net] is not None and base.driver[net] is not None:
                self.index[base_values[net]].append(net)
        self.proxy = {}
        self.sat_calls = 0
        for key, net in new.boundary.items():
            if key in base.boundary:
                self.record(self.new_alias[net], [self.base_alias[base.boundary[key]]], [])

    def proven(self, net):
        return net in self.equal or net in self.inverse

    def record(self, net, equal, inverse):
        if equal:
            self.equal[net].extend(equal)
        if inverse:
            self.inverse[net].extend(inverse)
        for target in equal:
            self.proxy.setdefault(target, (net, False))
        for target in inverse:
            self.proxy.setdefault(target, (net, True))

    def sat_check(self, net, target, relation="equal", budget=None, limit=None):
        # Miter of the two cones, in which base nets proven already take the variables of their
        # new twins. The new cone is cut at proven nets first, and a satisfying assignment makes
        # the cut go one proven net deeper, because it may hold values the cut nets never take
        # together. Only an assignment over the whole cone shows a real difference.
        self.sat_calls += 1
        budget = budget or SAT_NET_CONFLICTS
        limit = limit or SAT_NET_GATES
        index = {}
        clauses = []
        queue = []
        frontier = []
        root = self.new_alias[net]

        def literal(side, item):
            if side == "base":
                item = self.base_alias[item]
                if item in self.proxy:
                    source, inverted = self.proxy[item]
                    return literal("new", source) ^ inverted
            else:
                item = self.new_alias[item]
            key = (side, item)
            if key not in index:
                index[key] = len(index)
                if side == "base" or item in (CONST0, CONST1):
                    queue.append(key)
                else:
                    driver = self.new.driver_instance(item)
                    if driver is not None and driver.cell.kind == "comb":
                        if item != root and self.proven(item):
                            frontier.append(item)
                        else:
                            queue.append(key)
            return 2 * index[key]

        top = literal("new", root)
        other = literal("base", target)
        if relation == "equal":
            difference = [[top, other], [top ^ 1, other ^ 1]]
        else:
            difference = [[top, other ^ 1], [top ^ 1, other]]
        gates = 0
        while True:
            while queue:
                side, item = key = queue.pop()
                own = 2 * index[key]
                if item in (CONST0, CONST1):
                    clauses.append([own ^ (item == CONST0)])
                    continue
                design = self.base if side == "base" else self.new
                source = design.driver[item]
                instance = design.netlist.instances[source[0]] if source and isinstance(source[0], int) else None
                if instance is None or instance.cell.kind != "comb":
                    return None
                gates += 1
                if gates > limit:
                    return None
                inputs = [literal(side, instance.conns.get(pin, UNDRIVEN)) for pin in instance.cell.inputs]
                inputs.append(own)
                for template in cell_clauses(instance.cell, source[1]):
                    clauses.append([inputs[position] ^ (not polarity) for position, polarity in template])
            solver = Solver(len(index))
            for clause in clauses + difference:
                solver.add(clause)
                if solver.failed:
                    break
            result = solver.solve(budget)
            if result is False:
                return relation
            if result is None:
                return None
            budget -= solver.conflicts
            if budget <= 0:
                return None
            if not frontier:
                return "different"
            queue.extend(("new", item) for item in frontier)
            frontier.clear()

    def variables(self, count):
        # every value of count inputs
        if count not in self.tables:
            mask = (1 << (1 << count)) - 1
            self.tables[count] = [(((1 << (1 << bit)) - 1) << (1 << bit)) * (mask // ((1 << (2 << bit)) - 1))
                                  for bit in range(count)]
        return self.tables[count]

    def walk(self, design, alias, root, stops, free, limit):
        # cut points of the cone, or None
        seen = set()
        cut = []
        stack = [root]
        gates = 0
        while stack:
            item = alias[stack.pop()]
            if item in seen or item in (CONST0, CONST1):
                continue
            seen.add(item)
            if (item != root or not free) and stops(item):
                cut.append(item)
                continue
            instance = design.driver_instance(item)
            if instance is None or instance.cell.kind != "comb":
                if not free or item == root:
                    return None
                cut.append(item)
                continue
            gates += 1
            if gates > limit or len(cut) > CUT_SIZE:
                return None
            stack.extend(instance.conns.get(pin, UNDRIVEN) for pin in instance.cell.inputs)
        return cut

    def evaluate(self, design, alias, net, stop, mask, budget):
        memo = {}
        count = [0]

        def value(item):
            item = alias[item]
            if item in stop:
                return stop[item]
            if item == CONST0:
                return 0
            if item == CONST1:
                return mask
            if item in memo:
                return memo[item]
            source = design.driver[item]
            if source is None or not isinstance(source[0], int):
                raise ConeTooLarge
            instance = design.netlist.instances[source[0]]
            if instance.cell.kind != "comb":
                raise ConeTooLarge
            count[0] += 1
            if count[0] > budget:
                raise ConeTooLarge
            arguments = [value(instance.conns.get(pin, UNDRIVEN)) for pin in instance.cell.inputs]
            result = instance.cell.evaluator[source[1]](mask, *arguments)
            memo[item] = result
            return result

        return value(net)

    def region(self, design, alias, root, limit=None):
        limit = limit or REGION_GATES
        seen = {root}
        queue = collections.deque([root])
        gates = 0
        while queue and gates < limit:
            instance = design.driver_instance(queue.popleft())
            if instance is None or instance.cell.kind != "comb":
                continue
            gates += 1
            for pin in instance.cell.inputs:
                item = alias[instance.conns.get(pin, UNDRIVEN)]
                if item not in seen:
                    seen.add(item)
                    queue.append(item)
        return seen

    def compare(self, net, cut, pairs, target):
        base_cut = self.walk(self.base, self.base_alias, target, pairs.__contains__, False, CONE_GATES * 4)
        if base_cut is None:
            return None
        position = {item: index for index, item in enumerate(cut)}
        for item in base_cut:
            position.setdefault(pairs[item][0], len(position))
        if len(position) > CUT_SIZE:
            return None
        tables = self.variables(len(position))
        mask = (1 << (1 << len(position))) - 1
        new_stop = {item: tables[index] for item, index in position.items()}
        base_stop = {}
        for item in base_cut:
            source, inverted = pairs[item]
            base_stop[item] = new_stop[source] ^ (mask if inverted else 0)
        try:
            expected = self.evaluate(self.new, self.new_alias, net, new_stop, mask, CONE_GATES)
            value = self.evaluate(self.base, self.base_alias, target, base_stop, mask, CONE_GATES * 4)
        except ConeTooLarge:
            return None
        if value == expected:
            return "equal"
        if value == mask ^ expected:
            return "inverse"
        return None

    def pairs_of(self, items, allowed=None):
        pairs = {}
        for item in items:
            for target in self.equal.get(item, ()):
                if allowed is None or target in allowed:
                    pairs[target] = (item, False)
            for target in self.inverse.get(item, ()):
                if allowed is None or target in allowed:
                    pairs[target] = (item, True)
        return pairs

    def reconcile(self, net, target, region, sources):
        # Both walks stop at the proven pairs that the two cones share, and the cut must be made
        # of independent nets. A stop whose cone holds another cut net is walked through, and so
        # is a base stop whose new net lies outside the new cone.
        base_region = self.region(self.base, self.base_alias, target)
        pairs = self.pairs_of(sources, base_region)
        stops = {source for source, _ in pairs.values()}
        cut = None
        for _ in range(RECONCILE_ROUNDS):
            cut = self.walk(self.new, self.new_alias, net, stops.__contains__, True, CONE_GATES)
            base_cut = self.walk(self.base, self.base_alias, target, pairs.__contains__, False, CONE_GATES * 4)
            if cut is None or base_cut is None:
                return None
            used = {pairs[item][0] for item in base_cut}
            outside = {item for item in used if item not in region}
            variables = set(cut) | used
            deeper = [item for item in cut if item in stops
                      and len(self.near(self.new, self.new_alias, item) & variables) > 1]
            base_variables = set(base_cut)
            base_deeper = {item for item in base_cut
                           if len(self.near(self.base, self.base_alias, item) & base_variables) > 1}
            if not outside and not deeper and not base_deeper:
                break
            stops.difference_update(deeper)
            pairs = {item: pair for item, pair in pairs.items()
                     if pair[0] not in outside and item not in base_deeper}
        return self.compare(net, cut, pairs, target)

    def near(self, design, alias, net):
        cache = self.near_cache[id(design)]
        if net not in cache:
            cache[net] = self.region(design, alias, net, NEAR_GATES)
        return cache[net]

    def prove(self, net, targets, sat=True, relation="equal"):
        # Nearest proven nets first, then pairs shared by both cones, then SAT. A resynthesized
        # cone often meets the base at other points than its nearest ones.
        self.attempts += 1
        net = self.new_alias[net]
        results = {}
        cut = self.walk(self.new, self.new_alias, net, self.proven, True, CONE_GATES)
        if cut is not None:
            pairs = self.pairs_of(cut)
            for target in targets:
                results[target] = self.compare(net, cut, pairs, target)
        remaining = [target for target in targets if not results.get(target)]
        if remaining:
            region = self.region(self.new, self.new_alias, net)
            sources = [item for item in region if item != net and self.proven(item)]
            for target in remaining:
                results[target] = self.reconcile(net, target, region, sources)
                if not results[target] and sat and relation not in results.values():
                    results[target] = self.sat_check(net, target, relation)
        equal = [target for target in targets if results.get(target) == "equal"]
        inverse = [target for target in targets if results.get(target) == "inverse"]
        return equal, inverse

    def rank(self, candidates, net):
        base, new = self.base, self.new
        instance = new.driver_instance(net)
        wanted = module_path(instance.name) if instance is not None else ""
        top = wanted.split("/")[0]
        inputs = set()
        if instance is not None:
            for pin in instance.cell.inputs:
                inputs.update(self.equal.get(self.new_alias[instance.conns.get(pin, UNDRIVEN)], ()))

        def key(target):
            driver = base.driver_instance(target)
            path = module_path(driver.name) if driver is not None else ""
            distance = 0 if path == wanted else 1 if path.split("/")[0] == top else 2
            shared = 0
            if driver is not None:
                shared = sum(1 for pin in driver.cell.inputs
                             if self.base_alias[driver.conns.get(pin, UNDRIVEN)] in inputs)
            return (-shared, distance, self.depth[target], base.netlist.net_names[target])

        return sorted(candidates, key=key)

    def run(self):
        new = self.new
        for index in new.order:
            instance = new.netlist.instances[index]
            if instance.cell.identity:
                continue
            for pin in instance.cell.outputs:
                net = instance.conns.get(pin)
                if net is None or net <= UNDRIVEN or net in self.equal or self.new_values[net] is None:
                    continue
                value = self.new_values[net]
                candidates = self.rank(self.index.get(value, []), net)[:TRIES]
                if candidates:
                    equal, _ = self.prove(net, candidates)
                    if equal:
                        self.record(net, equal, [])
                        continue
                complements = self.rank(self.index.get(self.mask ^ value, []), net)[:TRIES]
                if complements:
                    _, inverse = self.prove(net, complements, relation="inverse")
                    if inverse:
                        self.record(net, [], inverse)

    def same(self, new_net, base_net):
        # "equal", "different" or None
        net = self.new_alias[new_net]
        target = self.base_alias[base_net]
        if target in self.equal.get(net, ()):
            return "equal"
        if self.new_values[new_net] != self.base_values[base_net]:
            return "different"
        driver = self.new.driver_instance(net)
        if net in (CONST0, CONST1):
            try:
                value = self.evaluate(self.base, self.base_alias, target, {}, 1, CONE_GATES)
            except ConeTooLarge:
                return None
            return "equal" if value == net else "different"
        if driver is None or driver.cell.kind != "comb":
            return "different"
        equal, _ = self.prove(net, [target], sat=False)
        result = "equal" if equal else self.sat_check(net, target, "equal", SAT_SINK_CONFLICTS, SAT_SINK_GATES)
        if result == "equal":
            self.record(net, [target], [])
        return result


def aliases(design):
    alias = list(range(len(design.netlist.net_names)))
    for index in design.order:
        instance = design.netlist.instances[index]
        if instance.cell.identity:
            net = instance.conns.get(instance.cell.outputs[0])
            if net is not None and net > UNDRIVEN:
                alias[net] = alias[instance.conns.get(instance.cell.inputs[0], UNDRIVEN)]
    return alias


def build_patch(base, new, base_values, new_values, mask, cells, prefix, strict, step, sink_globs=None):
    patch = Patch(base, new, prefix)
    patch.skipped = []
    base_names = base.netlist.net_names
    base_instances = base.netlist.instances
    new_instances = new.netlist.instances

    # REGISTER MATCH
    for name in sorted(base.sequential):
        if name not in new.sequential:
            raise EcoError(f"{name} of the base is missing from the new netlist (renamed or removed register)")
        base_cell = base_instances[base.sequential[name]].cell
        new_cell = new_instances[new.sequential[name]].cell
        if base_cell.kind != new_cell.kind or base_cell.data_pins != new_cell.data_pins:
            raise EcoError(f"{name} changes from {base_cell.name} to {new_cell.name} with other data pins")
    for name in sorted(new.sequential):
        if name not in base.sequential and new_instances[new.sequential[name]].cell.kind not in ("flop", "latch"):
            cell = new_instances[new.sequential[name]].cell
            raise EcoError(f"{name} ({cell.name}) is new in the new netlist; only new registers are supported")
    for key in sorted(base.sinks):
        if key not in new.sinks:
            raise EcoError(f"sink {describe(key)} of the base has no counterpart in the new netlist")

    # EQUIVALENCES
    prover = Prover(base, new, base_values, new_values, mask)
    prover.run()
    patch.prover = prover
    step(f"{sum(1 for item in prover.equal.values() if item)} new nets proven equal to base nets and "
         f"{len(prover.inverse)} to complements, {prover.attempts} proofs tried, {prover.sat_calls} of them by SAT")

    # CHANGED SINKS
    # Bit order, so that a proven low bit helps the proof of the next one.
    for key in sorted(new.sinks, key=natural_key):
        new_net = new.sinks[key]
        if key[0] == "pin" and key[1] not in base.sequential:
            continue
        if key not in base.sinks:
            raise EcoError(f"sink {describe(key)} of the new netlist has no counterpart in the base")
        result = prover.same(new_net, base.sinks[key])
        # With --sinks, a sink outside the named registers keeps its logic, differing or not.
        if sink_globs and not any(fnmatch.fnmatchcase(describe(key), glob) for glob in sink_globs):
            if result != "equal":
                patch.skipped.append(key)
            continue
        if result == "different" or (result is None and strict):
            patch.changed.append(key)
        if result is None:
            patch.unproven.append(key)

    # REWIRE POINTS
    # A changed sink behind a buffer that feeds it alone is rewired at the buffer's input, so the
    # base keeps its output, hold and repair buffers. Only alias roots are reused, and a chain
    # holds none, so no new cell can read a net whose function the rewiring changes.
    points = []
    for key in patch.changed:
        net = base.sinks[key]
        point = ("po", key[1]) if key[0] == "po" else (base.sequential[key[1]], key[2])
        while True:
            instance = base.driver_instance(net)
            if instance is None or not instance.cell.identity or net in base.boundary_of_net:
                break
            if len(base.loads[net]) + base.po_nets[net] != 1:
                break
            point = (base.driver[net][0], instance.cell.inputs[0])
            net = instance.conns.get(instance.cell.inputs[0], UNDRIVEN)
        points.append((key, point, net))

    # NEW REGISTERS
    # With --sinks, new registers come from the change's own hand edits, so none is added here.
    for name in sorted(new.sequential):
        if name in base.sequential or sink_globs:
            continue
        instance = new_instances[new.sequential[name]]
        entry = patch.add_cell(name, instance.cell, name, module_path(name))
        patch.new_registers.append(entry)
        for pin in instance.cell.outputs:
            net = instance.conns.get(pin)
            if net is not None and net > UNDRIVEN:
                source = patch.make_net()
                entry["conns"][pin] = source
                patch.memo[prover.new_alias[net]] = source

    # CONE WALK
    def resolve(net):
        net = prover.new_alias[net]
        if net in patch.memo:
            return patch.memo[net]
        equal = prover.equal.get(net)
        inverse = prover.inverse.get(net)
        if net in (CONST0, CONST1):
            if patch.tie is None:
                cell, pins = tie_cell(cells)
                entry = patch.add_cell(patch.next_name(), cell, "tie", "")
                patch.tie = (entry, pins)
            entry, pins = patch.tie
            pin = pins[net]
            if pin not in entry["conns"]:
                entry["conns"][pin] = patch.make_net()
            source = entry["conns"][pin]
        elif equal:
            source = ("base", prover.rank(equal, net)[0])
        elif net == UNDRIVEN or new_values[net] is None:
            raise EcoError(f"net {new.netlist.net_names[net]} of the new netlist is undriven in a changed cone")
        elif inverse:
            target = prover.rank(inverse, net)[0]
            if target not in patch.inverters:
                entry = patch.add_cell(patch.next_name(), inverter_cell(cells), f"complement of {base_names[target]}",
                                       module_path(new.driver_instance(net).name) if new.driver_instance(net) else "")
                entry["conns"][entry["cell"].inputs[0]] = ("base", target)
                entry["conns"][entry["cell"].outputs[0]] = patch.make_net()
                patch.inverters[target] = entry
            source = patch.inverters[target]["conns"][patch.inverters[target]["cell"].outputs[0]]
        else:
            instance = new.driver_instance(net)
            if instance is None or instance.cell.kind != "comb":
                key = new.boundary_of_net.get(net)
                raise EcoError(f"no base net matches {describe(key) if key else new.netlist.net_names[net]}")
            driver_index = new.driver[net][0]
            entry = patch.gate_copies.get(driver_index)
            if entry is None:
                entry = patch.add_cell(patch.next_name(), instance.cell, instance.name, module_path(instance.name))
                patch.gate_copies[driver_index] = entry
                for pin in instance.cell.inputs:
                    entry["conns"][pin] = resolve(instance.conns.get(pin, UNDRIVEN))
            pin = new.driver[net][1]
            if pin not in entry["conns"]:
                entry["conns"][pin] = patch.make_net()
            source = entry["conns"][pin]
        patch.memo[net] = source
        return source

    for entry in list(patch.new_registers):
        instance = new_instances[new.sequential[entry["name"]]]
        for pin in instance.cell.data_pins:
            entry["conns"][pin] = resolve(instance.conns.get(pin, UNDRIVEN))
    for key, point, old_net in points:
        patch.rewires.append({"sink": key, "point": point, "old": old_net, "source": resolve(new.sinks[key])})

    # NAME CLASHES
    instance_names = {instance.name for instance in base_instances}
    net_names = set(base_names)
    for entry in patch.added:
        if entry["name"] in instance_names:
            raise EcoError(f"new cell {entry['name']} has the name of a base instance")
    for name in patch.new_nets:
        if name in net_names:
            raise EcoError(f"new net {name} has the name of a base net")
    return patch


# SWEEP

def sweep(patch):
    base = patch.base
    instances = base.netlist.instances
    loads = [len(base.loads[net]) + base.po_nets[net] for net in range(len(base.netlist.net_names))]
    for rewire in patch.rewires:
        loads[rewire["old"]] -= 1
        if rewire["source"][0] == "base":
            loads[rewire["source"][1]] += 1
    for entry in patch.added:
        for pin, source in entry["conns"].items():
            if source[0] == "base" and pin in entry["cell"].inputs:
                loads[source[1]] += 1
    removed = set()
    work = [rewire["old"] for rewire in patch.rewires]
    while work:
        net = work.pop()
        if loads[net] > 0:
            continue
        source = base.driver[net]
        if source is None or not isinstance(source[0], int) or source[0] in removed:
            continue
        instance = instances[source[0]]
        if instance.cell.kind != "comb":
            continue
        outputs = [instance.conns[pin] for pin in instance.cell.outputs if pin in instance.conns]
        if any(loads[item] > 0 for item in outputs):
            continue
        removed.add(source[0])
        for pin in instance.cell.inputs:
            item = instance.conns.get(pin)
            if item is not None and item > UNDRIVEN:
                loads[item] -= 1
                work.append(item)
    patch.removed = sorted(removed, key=lambda item: instances[item].name)

    # DEAD NETS
    # A net whose driver goes keeps only antenna diodes, so they and the net go too.
    for index in patch.removed:
        instance = instances[index]
        for pin in instance.cell.outputs:
            net = instance.conns.get(pin)
            if net is None or loads[net] > 0:
                continue
            patch.dead_nets.append(net)
            patch.dead_diodes.extend(base.passive[net])
    patch.dead_diodes = sorted(set(patch.dead_diodes), key=lambda item: instances[item].name)


# SELF-CHECK

def apply_patch(patch):
    base = patch.base.netlist
    netlist = Netlist()
    netlist.net_names = list(base.net_names)
    netlist.inputs = dict(base.inputs)
    netlist.outputs = dict(base.outputs)
    new_ids = {}
    for name in patch.new_nets:
        new_ids[name] = len(netlist.net_names)
        netlist.net_names.append(name)

    def net_of(source):
        return source[1] if source[0] == "base" else new_ids[source[1]]

    gone = set(patch.removed) | set(patch.dead_diodes)
    conns = {index: dict(instance.conns) for index, instance in enumerate(base.instances) if index not in gone}
    for rewire in patch.rewires:
        point = rewire["point"]
        if point[0] == "po":
            netlist.outputs[point[1]] = net_of(rewire["source"])
        else:
            conns[point[0]][point[1]] = net_of(rewire["source"])
    for index, instance in enumerate(base.instances):
        if index not in gone:
            netlist.instances.append(Instance(instance.name, instance.cell, conns[index]))
    for entry in patch.added:
        netlist.instances.append(Instance(entry["name"], entry["cell"],
                                          {pin: net_of(source) for pin, source in entry["conns"].items()}))
    return netlist


def compare_sinks(patched, new, patched_values, new_values, limit=10, skipped=()):
    mismatches = []
    for key in sorted(new.sinks):
        if key in skipped or (skipped and key not in patched.sinks):
            continue
        if key not in patched.sinks:
            mismatches.append(f"{describe(key)} is missing from the patched base")
            continue
        first = patched_values[patched.sinks[key]]
        second = new_values[new.sinks[key]]
        if first is None:
            mismatches.append(f"{describe(key)} depends on undriven net "
                              f"{patched.undriven_in_cone(patched.sinks[key], patched_values)}")
        elif first != second:
            mismatches.append(f"{describe(key)} differs")
        if len(mismatches) >= limit:
            break
    return mismatches


def check_driven(design, values):
    for key in sorted(design.sinks):
        net = design.sinks[key]
        if values[net] is None:
            raise EcoError(f"{design.label}: sink {describe(key)} depends on undriven net "
                           f"{design.undriven_in_cone(net, values)}")


# OUTPUT

TCL_PROCS = """set block [ord::get_db_block]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } { error "ECO: instance $name not found" }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } { error "ECO: net $name not found" }
  return $net
}

proc eco_add {master name} {
  set lib_master [[ord::get_db] findMaster $master]
  if { $lib_master eq "NULL" } { error "ECO: master $master not found" }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  if { $inst eq "NULL" } { error "ECO: instance $name exists already" }
  return $inst
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { error "ECO: [$inst getName] has no pin $pin" }
  if { [$iterm getNet] ne "NULL" } { $iterm disconnect }
  $iterm connect $net
}

proc eco_connect_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" } { error "ECO: port $port not found" }
  $bterm disconnect
  $bterm connect $net
}
"""


def write_tcl(path, patch, args):
    base = patch.base
    names = base.netlist.net_names
    instances = base.netlist.instances
    lines = [f"# ECO {args.prefix}: {len(patch.added)} cells added, {len(patch.rewires)} sinks rewired, "
             f"{len(patch.removed)} cells removed"]
    if not patch.added and not patch.rewires:
        lines.append("# The base already matches the new netlist.")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return
    lines.append("# New cells are left unplaced and without supplies, and new registers without a clock and")
    lines.append("# scan, all for the stage script.")
    lines.append(TCL_PROCS)

    def net_word(source):
        if source[0] == "base":
            return f"[eco_net {tcl_word(names[source[1]])}]"
        return f"$eco_nets({source[1]})"

    if patch.new_nets:
        lines.append("# NEW NETS")
        for name in patch.new_nets:
            lines.append(f"set eco_nets({name}) [odb::dbNet_create $block {tcl_word(name)}]")
            lines.append(f"if {{ $eco_nets({name}) eq \"NULL\" }} {{ error \"ECO: net {name} exists already\" }}")
        lines.append("")
    if patch.added:
        lines.append("# NEW CELLS")
        for entry in patch.added:
            lines.append(f"set eco_cell [eco_add {entry['cell'].name} {tcl_word(entry['name'])}]")
            for pin in sorted(entry["conns"]):
                lines.append(f"eco_connect $eco_cell {pin} {net_word(entry['conns'][pin])}")
        lines.append("")
    if patch.rewires:
        lines.append("# REWIRED SINKS")
        for rewire in patch.rewires:
            point = rewire["point"]
            if point[0] == "po":
                lines.append(f"eco_connect_port {tcl_word(point[1])} {net_word(rewire['source'])}")
            else:
                lines.append(f"eco_connect [eco_inst {tcl_word(instances[point[0]].name)}] {point[1]} "
                             f"{net_word(rewire['source'])}")
        lines.append("")
    if patch.removed:
        lines.append("# SWEEP")
        lines.append("# Base cells that drive nothing after the rewiring, then the diodes and nets they leave")
        for index in patch.removed + patch.dead_diodes:
            lines.append(f"odb::dbInst_destroy [eco_inst {tcl_word(instances[index].name)}]")
        for net in patch.dead_nets:
            lines.append(f"odb::dbNet_destroy [eco_net {tcl_word(names[net])}]")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def clock_hint(new, name):
    instance = new.netlist.instances[new.sequential[name]]
    clocks = [instance.conns.get(pin) for pin in instance.cell.clock_pins]
    peers = []
    for other, index in sorted(new.sequential.items()):
        if other == name:
            continue
        other_instance = new.netlist.instances[index]
        if [other_instance.conns.get(pin) for pin in other_instance.cell.clock_pins] == clocks:
            peers.append(other)
    return ", ".join(sorted(instance.cell.clock_pins)), peers


def summary_lines(patch):
    counts = collections.Counter(entry["cell"].name for entry in patch.added)
    lines = [f"cells added: {len(patch.added)}"]
    for master in sorted(counts):
        lines.append(f"  {master}: {counts[master]}")
    lines.append("cells added by module of the new netlist:")
    modules = collections.Counter(entry["module"] for entry in patch.added)
    for module in sorted(modules):
        lines.append(f"  {module or 'top'}: {modules[module]}")
    lines.append(f"cells removed: {len(patch.removed)} (and {len(patch.dead_diodes)} antenna diodes)")
    lines.append(f"sinks rewired: {len(patch.rewires)}")
    lines.append(f"new registers: {len(patch.new_registers)}")
    return lines


def twin_registers(new, new_values, name):
    # Registers of the new netlist whose data pins simulate equal to those of register name
    instance = new.netlist.instances[new.sequential[name]]
    signature = [new_values[instance.conns.get(pin, UNDRIVEN)] for pin in instance.cell.data_pins]
    twins = []
    for other, index in sorted(new.sequential.items()):
        other_instance = new.netlist.instances[index]
        if other != name and other_instance.cell.data_pins == instance.cell.data_pins and \
                [new_values[other_instance.conns.get(pin, UNDRIVEN)] for pin in instance.cell.data_pins] == signature:
            twins.append(other)
    return twins


def write_report(path, patch, args, stats, check, new_values):
    base = patch.base
    new = patch.new
    names = base.netlist.net_names
    instances = base.netlist.instances
    lines = [f"ECO NETLIST PATCH {args.prefix}", "", f"base: {args.base}", f"new:  {args.new}"]
    lines += [f"liberty: {path_name}" for path_name in args.liberty]
    lines += ["", "INPUTS"]
    lines += stats
    lines += ["", "SUMMARY"] + summary_lines(patch)
    lines += ["", f"CHANGED SINKS ({len(patch.changed)})"]
    lines += [f"  {describe(key)}{' (unproven)' if key in patch.unproven else ''}" for key in patch.changed]
    treatment = "rewired with the changed sinks" if args.strict else "left as they are"
    lines += ["", f"UNPROVEN SINKS ({len(patch.unproven)})",
              f"These simulate equal, but the SAT budget ran out before equality or a difference was proven. "
              f"They are {treatment}, and only the sign-off proof covers them."]
    lines += [f"  {describe(key)}" for key in patch.unproven]
    if patch.skipped:
        lines += ["", f"SINKS OUTSIDE --sinks THAT KEEP THEIR LOGIC ({len(patch.skipped)})",
                  "These differ or are unproven here, most often through registers that the two syntheses merged "
                  "differently, and only the sign-off proof covers them."]
        lines += [f"  {describe(key)}" for key in patch.skipped]
    lines += ["", f"NEW REGISTERS ({len(patch.new_registers)})",
              "Clock pins are left unconnected. Each register is listed with registers on the same clock net "
              "in the new netlist, and with any register whose data inputs simulate equal to its own, "
              "which it most likely duplicates."]
    for entry in patch.new_registers:
        pins, peers = clock_hint(new, entry["name"])
        shown = ", ".join(peers[:3]) + (f" and {len(peers) - 3} more" if len(peers) > 3 else "")
        lines.append(f"  {entry['name']} ({entry['cell'].name}), clock pin {pins}, clocked like {shown or 'no other register'}")
        twins = twin_registers(new, new_values, entry["name"])
        if twins:
            lines.append(f"    data inputs simulate equal to those of {', '.join(twins)}")
    lines += ["", f"CELLS ADDED ({len(patch.added)})"]

    def source_name(source):
        return names[source[1]] if source[0] == "base" else source[1]

    for entry in patch.added:
        conns = ", ".join(f"{pin}={source_name(source)}" for pin, source in sorted(entry["conns"].items()))
        lines.append(f"  {entry['name']} {entry['cell'].name} ({entry['origin']}): {conns}")
    lines += ["", f"SINKS REWIRED ({len(patch.rewires)})"]
    for rewire in patch.rewires:
        point = rewire["point"]
        where = f"port {point[1]}" if point[0] == "po" else f"{instances[point[0]].name}/{point[1]}"
        note = "" if describe(rewire["sink"]) == where else f" for {describe(rewire['sink'])}"
        lines.append(f"  {where}{note}: {names[rewire['old']]} -> {source_name(rewire['source'])}")
    lines += ["", f"CELLS REMOVED ({len(patch.removed)})"]
    lines += [f"  {instances[index].name} ({instances[index].cell.name})" for index in patch.removed]
    if patch.dead_diodes:
        lines += ["", f"DIODES AND NETS REMOVED ({len(patch.dead_diodes)} diodes, {len(patch.dead_nets)} nets)"]
        lines += [f"  {instances[index].name}" for index in patch.dead_diodes]
        lines += [f"  net {names[net]}" for net in patch.dead_nets]
    lines += ["", "SELF-CHECK", check, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(
        description="Gate-level ECO patch from a routed base netlist to a resynthesized netlist, as OpenROAD Tcl.")
    parser.add_argument("--base", required=True, help="flat netlist written by write_verilog from the base database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="jig_top")
    parser.add_argument("--ignore-output", action="append", default=None,
                        help="output port that is not compared (default scan_out, driven by the scan chain in the base)")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sinks", action="append", default=None,
                        help="patch only the sinks whose names match this glob (repeatable); other sinks keep their logic "
                             "and are listed, and new registers must already be in the base")
    parser.add_argument("--strict", action="store_true",
                        help="rewire sinks that simulate equal but are not proven equal within the SAT budget")
    args = parser.parse_args()
    ignored = set(args.ignore_output or ["scan_out"])
    if not re.match(r"[A-Za-z_]\w*$", args.prefix):
        raise EcoError(f"prefix {args.prefix!r} is not a plain identifier")
    sys.setrecursionlimit(100000)
    start = time.time()

    def step(text):
        print(f"[{time.time() - start:6.1f} s] {text}", flush=True)

    cells = load_liberty(args.liberty)
    step(f"Liberty: {len(cells)} cells")
    base = Design(flatten(args.base, cells, args.top), ignored, "base")
    step(f"base: {len(base.netlist.instances)} cells, {len(base.sequential)} registers and macros, {len(base.sinks)} sinks, "
         f"{len(base.gate_clones)} clock gate clones and {len(base.spares)} spare cells left out")
    new = Design(flatten(args.new, cells, args.top), ignored, "new")
    step(f"new: {len(new.netlist.instances)} cells, {len(new.sequential)} registers and macros, {len(new.sinks)} sinks")
    for name, design in (("base", base), ("new", new)):
        if design.ignored_outputs:
            step(f"{name}: {len(design.ignored_outputs)} outputs not compared ({', '.join(sorted(ignored))})")
    for key in new.boundary:
        if key[0] == "pi" and key not in base.boundary:
            raise EcoError(f"input {key[1]} of the new netlist is not an input of the base")

    # SIGNATURES
    keys = set(base.boundary) | set(new.boundary)
    patterns, mask = make_patterns(keys, args.patterns, args.seed)
    base_values = base.simulate(patterns, mask)
    new_values = new.simulate(patterns, mask)
    check_driven(base, base_values)
    check_driven(new, new_values)
    step(f"simulated {mask.bit_length()} patterns")

    patch = build_patch(base, new, base_values, new_values, mask, cells, args.prefix, args.strict, step, args.sinks)
    sweep(patch)
    step(f"{len(patch.changed)} changed sinks, {len(patch.new_registers)} new registers, "
         f"{len(patch.unproven)} sinks neither proven equal nor different "
         f"({'rewired' if args.strict else 'left as they are'})")

    # SELF-CHECK
    patched = Design(apply_patch(patch), ignored, "patched base")
    fresh, fresh_mask = make_patterns(set(patched.boundary) | set(new.boundary), args.patterns, args.seed + 7919)
    patched_values = patched.simulate(fresh, fresh_mask)
    fresh_new_values = new.simulate(fresh, fresh_mask)
    mismatches = compare_sinks(patched, new, patched_values, fresh_new_values, skipped=set(patch.skipped))
    if mismatches:
        raise EcoError("self-check failed, the patched base differs from the new netlist at:\n  " + "\n  ".join(mismatches))
    if patch.skipped:
        step(f"{len(patch.skipped)} sinks outside --sinks differ or are unproven and keep their logic")
    check = (f"The patched base matches the new netlist at all {len(new.sinks) - len(patch.skipped)} sinks "
             f"that it patches or that were equal, on "
             f"{fresh_mask.bit_length()} fresh patterns (seed {args.seed + 7919}).")
    step("self-check passed")

    stats = [
        f"base: {len(base.netlist.instances)} cells ({len(base.ignored)} without function, "
        f"{base.netlist.physical} more without Liberty view or connection), "
        f"{len(base.comb)} combinational, {len(base.sequential)} registers, clock gates and macros",
        f"new:  {len(new.netlist.instances)} cells, {len(new.comb)} combinational, "
        f"{len(new.sequential)} registers, clock gates and macros",
        f"sinks: {len(new.sinks)}; outputs not compared: {', '.join(sorted(ignored))}",
        f"patterns: {mask.bit_length()} (seed {args.seed}), in blocks of {BLOCK} with whole-word biases after the first two",
        f"proofs: {sum(1 for item in patch.prover.equal.values() if item)} new nets proven equal to base nets and "
        f"{len(patch.prover.inverse)} to complements, {patch.prover.attempts} proofs tried, "
        f"{patch.prover.sat_calls} of them by SAT",
    ]
    write_tcl(args.tcl, patch, args)
    write_report(args.report, patch, args, stats, check, new_values)
    for line in summary_lines(patch):
        print(line)
    print(f"wrote {args.tcl} and {args.report}")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)

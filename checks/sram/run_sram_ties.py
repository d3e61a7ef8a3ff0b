#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(Path(__file__).resolve().parent))
from sram_ports import clocked_pin_count, expected_macros, macro_key  # noqa: E402

SRAM_CELL = re.compile(r"sky130_sram_\w+")
BUFFER_CELL = re.compile(r"sky130_fd_sc_\w+__(?:buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+")
INVERTER_CELL = re.compile(r"sky130_fd_sc_\w+__(?:inv|clkinv|clkinvlp|bufinv)_\d+")
GATE_CELL = re.compile(r"sky130_fd_sc_\w+__s?dlclkp_\d+")
TIE_CELL = re.compile(r"sky130_fd_sc_\w+__conb_\d+")
TIE_HIGH_CELL = re.compile(r"(?i).*(tiehi|tieh)\w*")
TIE_LOW_CELL = re.compile(r"(?i).*(tielo|tiel)\w*")
KEYWORDS_SKIPPED = {"parameter", "localparam", "defparam", "genvar", "timeunit", "timeprecision"}


class NetlistError(Exception):
    pass


def fail(text):
    print(f"SRAM FAIL: {text}")
    sys.exit(1)


# CELL PINS FROM LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = macros.setdefault(words[1], {})
            elif macro is not None and words[0] == "PIN" and len(words) > 1:
                pin = macro.setdefault(words[1], {"direction": "INPUT", "use": "SIGNAL"})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].rstrip(";")
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro:
                pin = None
    return macros


# TOKENS
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>(?:\d+\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: unexpected text '{text[position:position + 30]}'")
        kind = match.lastgroup
        if kind != "skip":
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, match.start(), match.end()))
        position = match.end()
    tokens.append(("end", "", len(text), len(text)))
    return tokens


def number_bits(text):
    match = re.fullmatch(r"(?:(\d+)\s*)?'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ?_]+)", text)
    if not match:
        return [("const", bit) for bit in format(int(text), "032b")]
    size, base, digits = match.groups()
    digits = digits.replace("_", "").lower().replace("?", "z")
    width = {"b": 1, "o": 3, "h": 4}.get(base.lower())
    if width is None:
        if re.search(r"[xz]", digits):
            bits = [digits[0]] * 32
        else:
            bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            bits += [digit] * width if digit in "xz" else list(format(int(digit, 16), f"0{width}b"))
    size = int(size) if size else max(32, len(bits))
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = ([fill] * size + bits)[-size:]
    return [("const", bit) for bit in bits]


# MODULES
class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        return self.tokens[self.index + offset]

    def take(self, value=None):
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            self.error(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def error(self, text):
        token = self.tokens[min(self.index, len(self.tokens) - 1)]
        line = self.source.count("\n", 0, token[2]) + 1
        raise NetlistError(f"{self.path}:{line}: {text}")

    def skip_to(self, value):
        while self.peek()[1] != value:
            if self.peek()[0] == "end":
                self.error(f"no '{value}' before the end of the file")
            self.index += 1
        self.index += 1

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            if token[0] == "end":
                self.error("unbalanced parentheses")
            depth += token[1] == "("
            depth -= token[1] == ")"
            if depth == 0:
                return

    def modules(self, source):
        self.source = source
        found = {}
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] in ("module", "macromodule"):
                module = self.module()
                found[module["name"]] = module
            else:
                self.error(f"'{token[1]}' outside a module")
        return found

    def range(self):
        self.take("[")
        high = self.take()
        self.take(":")
        low = self.take()
        self.take("]")
        if high[0] != "number" or low[0] != "number":
            self.error("range bounds that are not plain numbers")
        return int(high[1]), int(low[1])

    def declaration(self, module, kind):
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if name[0] != "name":
                self.error(f"'{name[1]}' where a {kind} name belongs")
            module["nets"][name[1]] = bounds
            if kind in ("input", "output", "inout"):
                module["directions"][name[1]] = kind
                if name[1] not in module["ports"]:
                    module["ports"].append(name[1])
            elif kind in ("supply0", "supply1"):
                module["assigns"].append(([("whole", name[1])], [("const", kind[-1])]))
            if self.peek()[1] == "=":
                self.take()
                module["assigns"].append(([("whole", name[1])], self.expression()))
            separator = self.take()
            if separator[1] in (";", ")"):
                return separator[1]
            if separator[1] != ",":
                self.error(f"'{separator[1]}' in a declaration")
            if self.peek()[1] in ("input", "output", "inout"):
                return ","

    def module(self):
        name = self.take()
        module = {"name": name[1], "ports": [], "directions": {}, "nets": {}, "assigns": [], "instances": []}
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                token = self.peek()
                if token[1] in ("input", "output", "inout"):
                    self.take()
                    if self.declaration(module, token[1]) == ")":
                        self.index -= 1
                elif token[0] == "name":
                    self.take()
                    module["ports"].append(token[1])
                    if self.peek()[1] == ",":
                        self.take()
                else:
                    self.error(f"'{token[1]}' in the port list of {module['name']}")
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            word = token[1]
            if token[0] == "end":
                self.error(f"module {module['name']} has no endmodule")
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "logic", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                while True:
                    left = self.expression()
                    self.take("=")
                    module["assigns"].append((left, self.expression()))
                    if self.take()[1] == ";":
                        break
            elif word in KEYWORDS_SKIPPED:
                self.skip_to(";")
            elif word == "specify":
                self.skip_to("endspecify")
            elif token[0] == "name":
                self.instance(module, word)
            else:
                self.error(f"'{word}' is no structural statement")

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        while True:
            name = self.take()
            if name[0] != "name":
                self.error(f"'{name[1]}' where an instance of {master} is named")
            if self.peek()[1] == "[":
                self.error(f"instance array {name[1]} of {master}")
            self.take("(")
            connections = {}
            order = []
            while self.peek()[1] != ")":
                if self.peek()[1] == ".":
                    self.take()
                    pin = self.take()
                    self.take("(")
                    start = self.peek()[2]
                    expression = [] if self.peek()[1] == ")" else self.expression()
                    end = self.tokens[self.index - 1][3] if expression else start
                    self.take(")")
                    connections[pin[1]] = (expression, start, end)
                else:
                    order.append(self.expression())
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
            module["instances"].append({"master": master, "name": name[1], "pins": connections,
                                        "ordered": order})
            separator = self.take()
            if separator[1] == ";":
                return
            if separator[1] != ",":
                self.error(f"'{separator[1]}' after instance {name[1]}")

    # Terms are kept unresolved, [("net", name, index) | ("whole", name) | ("const", bit)], MSB first
    def expression(self):
        token = self.take()
        if token[1] == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.concatenation()
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.concatenation()
            self.take("}")
            return bits
        if token[0] == "number":
            return number_bits(token[1])
        if token[0] != "name":
            self.error(f"'{token[1]}' in a connection")
        if self.peek()[1] != "[":
            return [("whole", token[1])]
        self.take("[")
        high = self.take()
        if high[0] != "number":
            self.error(f"index '{high[1]}' of {token[1]}")
        if self.peek()[1] == ":":
            self.take()
            low = self.take()
            self.take("]")
            step = 1 if int(high[1]) >= int(low[1]) else -1
            return [("net", token[1], index) for index in range(int(high[1]), int(low[1]) - step, -step)]
        self.take("]")
        return [("net", token[1], int(high[1]))]

    def concatenation(self):
        bits = self.expression()
        while self.peek()[1] == ",":
            self.take()
            bits += self.expression()
        return bits


# FLAT CONNECTIVITY
class Design:
    def __init__(self, modules, lef, top):
        self.modules = modules
        self.lef = lef
        self.parent = []
        self.ids = {}
        self.constants = {bit: self.node(("const", bit)) for bit in "01xz"}
        self.leaves = []
        self.top = top
        self.elaborate(modules[top], "", None, 0)

    def node(self, key):
        found = self.ids.get(key)
        if found is None:
            found = self.ids[key] = len(self.parent)
            self.parent.append(found)
        return found

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def bits(self, module, scope, terms):
        nodes = []
        for term in terms:
            if term[0] == "const":
                nodes.append(self.constants[term[1]])
                continue
            name = term[1]
            bounds = module["nets"].get(name)
            if term[0] == "whole":
                if bounds is None:
                    nodes.append(self.node((scope, name, None)))
                else:
                    high, low = bounds
                    step = 1 if high >= low else -1
                    nodes += [self.node((scope, name, index)) for index in range(high, low - step, -step)]
                continue
            index = term[2]
            if bounds is None:
                raise NetlistError(f"{module['name']}: bit {index} of scalar {name}")
            if not min(bounds) <= index <= max(bounds):
                raise NetlistError(f"{module['name']}: bit {index} of {name}{list(bounds)} out of range")
            nodes.append(self.node((scope, name, index)))
        return nodes

    def port_bits(self, module, scope, port):
        if port not in module["nets"]:
            raise NetlistError(f"{module['name']}: port {port} is not declared")
        return self.bits(module, scope, [("whole", port)])

    def aligned(self, outer, inner, where):
        if len(outer) > len(inner):
            extra = outer[:len(outer) - len(inner)]
            outer = outer[len(outer) - len(inner):]
            if any(node not in self.constants.values() for node in extra):
                raise NetlistError(f"{where}: {len(extra) + len(outer)} bits connected to {len(inner)}")
        elif len(outer) < len(inner):
            raise NetlistError(f"{where}: {len(outer)} bits connected to {len(inner)}")
        return zip(outer, inner)

    def elaborate(self, module, prefix, outer, depth):
        if depth > 32:
            raise NetlistError(f"hierarchy deeper than 32 at {prefix}")
        scope = prefix.rstrip("/")
        if outer is not None:
            for port, nodes in outer.items():
                for parent_node, child_node in self.aligned(nodes, self.port_bits(module, scope, port),
                                                            f"{scope}.{port}"):
                    self.union(parent_node, child_node)
        for left, right in module["assigns"]:
            where = f"{module['name']}: assign"
            for target, source in self.aligned(self.bits(module, scope, right), self.bits(module, scope, left), where):
                self.union(target, source)
        for instance in module["instances"]:
            full = prefix + instance["name"]
            child = self.modules.get(instance["master"])
            if child is not None:
                pins = dict(instance["pins"])
                for position, terms in enumerate(instance["ordered"]):
                    if position >= len(child["ports"]):
                        raise NetlistError(f"{full}: more ordered connections than ports of {child['name']}")
                    pins[child["ports"][position]] = (terms, None, None)
                outer = {port: self.bits(module, scope, terms) for port, (terms, _, _) in pins.items() if terms}
                self.elaborate(child, full + "/", outer, depth + 1)
                continue
            cell = self.lef.get(instance["master"])
            if cell is None:
                raise NetlistError(f"{full}: no LEF macro or netlist module {instance['master']}")
            if instance["ordered"]:
                raise NetlistError(f"{full}: ordered connections on cell {instance['master']}")
            pins = {}
            for pin, (terms, start, end) in instance["pins"].items():
                if not terms:
                    continue
                nodes = self.bits(module, scope, terms)
                if pin in cell:
                    names = [pin]
                else:
                    width = sum(1 for name in cell if name.startswith(pin + "["))
                    if width == 0:
                        raise NetlistError(f"{full}: {instance['master']} has no pin {pin}")
                    names = [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
                for node, name in self.aligned(nodes, names, f"{full}.{pin}"):
                    pins[name] = node
            self.leaves.append({"name": full, "master": instance["master"], "pins": pins, "module": module["name"],
                                "spans": {pin: entry[1:] for pin, entry in instance["pins"].items()}})

    def index_drivers(self):
        self.drivers = {}
        for leaf in self.leaves:
            cell = self.lef[leaf["master"]]
            for pin, node in leaf["pins"].items():
                if cell[pin]["direction"] in ("OUTPUT", "INOUT") and cell[pin]["use"] not in ("POWER", "GROUND"):
                    self.drivers.setdefault(self.find(node), []).append((leaf, pin))
        top = self.modules[self.top]
        for port in top["ports"]:
            if top["directions"].get(port) in ("input", "inout"):
                for node in self.port_bits(top, "", port):
                    self.drivers.setdefault(self.find(node), []).append((None, port))

    def constant(self, node):
        root = self.find(node)
        for bit, constant in self.constants.items():
            if self.find(constant) == root:
                return bit
        return None


# PIN JUDGEMENTS
def driver_text(driver):
    leaf, pin = driver
    return f"port {pin}" if leaf is None else f"{leaf['name']}/{pin} ({leaf['master']})"


def tie_state(design, node, clock_ports):
    if node is None:
        return False, "not connected"
    constant = design.constant(node)
    drivers = design.drivers.get(design.find(node), [])
    if constant == "1" and not drivers:
        return True, "tied high, constant 1'b1"
    if constant is not None:
        text = {"0": "tied low, constant 1'b0", "1": "constant 1'b1 shorted to a driver"}.get(constant, f"constant 1'b{constant}")
        return False, text + (f", driven by {driver_text(drivers[0])}" if drivers else "")
    if not drivers:
        return False, "floating, no driver"
    highs = [driver for driver in drivers
             if driver[0] is not None and ((TIE_CELL.fullmatch(driver[0]["master"]) and driver[1] == "HI")
                                           or TIE_HIGH_CELL.fullmatch(driver[0]["master"]))]
    if len(highs) == len(drivers):
        return True, f"tied high by {driver_text(drivers[0])}"
    other = next(driver for driver in drivers if driver not in highs)
    if other[0] is not None and ((TIE_CELL.fullmatch(other[0]["master"]) and other[1] == "LO")
                                 or TIE_LOW_CELL.fullmatch(other[0]["master"])):
        return False, f"tied low by {driver_text(other)}"
    on_clock, _ = clock_state(design, node, clock_ports)
    if on_clock:
        return False, f"on a clock, driven by {driver_text(other)}"
    return False, f"driven by {driver_text(other)}" + (" and a tie-high" if highs else "")


def clock_state(design, node, clock_ports):
    if node is None:
        return False, "not connected"
    inversions = 0
    stages = []
    for _ in range(64):
        constant = design.constant(node)
        if constant is not None:
            return False, f"constant 1'b{constant}" + (f" behind {stages[-1][0]}" if stages else "")
        drivers = design.drivers.get(design.find(node), [])
        if not drivers:
            return False, "floating, no driver" + (f" behind {stages[-1][0]}" if stages else "")
        if len(drivers) > 1:
            return False, f"{len(drivers)} drivers: {', '.join(driver_text(driver) for driver in drivers[:3])}"
        leaf, pin = drivers[0]
        if leaf is None:
            if pin not in clock_ports:
                return False, f"reaches input port {pin}, which is no clock"
            if inversions % 2:
                return False, f"clock {pin} inverted by an odd count of inverters"
            gates = sum(1 for _, master in stages if GATE_CELL.fullmatch(master))
            return True, f"clock {pin} through {len(stages)} cells" + (f", {gates} of them clock gates" if gates else "")
        master = leaf["master"]
        stages.append((leaf["name"], master))
        if GATE_CELL.fullmatch(master):
            node = leaf["pins"].get("CLK")
        elif BUFFER_CELL.fullmatch(master) or INVERTER_CELL.fullmatch(master):
            inversions += bool(INVERTER_CELL.fullmatch(master))
            cell = design.lef[master]
            inputs = [name for name, entry in cell.items() if entry["direction"] == "INPUT" and entry["use"] not in ("POWER", "GROUND")]
            if len(inputs) != 1:
                return False, f"{master} has inputs {inputs}, expected one"
            node = leaf["pins"].get(inputs[0])
        else:
            return False, f"driven by {driver_text((leaf, pin))}, which is no clock buffer"
        if node is None:
            return False, f"clock input of {leaf['name']} not connected"
    return False, "more than 64 cells back to a port"


# ONE NETLIST
def check(path, args, lef):
    text = path.read_text(encoding="latin-1")
    modules = Parser(tokenize(text, path), path).modules(text)
    instantiated = {instance["master"] for module in modules.values() for instance in module["instances"]}
    if args.top:
        if args.top not in modules:
            raise NetlistError(f"{path} has no module {args.top}")
        top = args.top
    else:
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise NetlistError(f"{path}: top module not clear ({', '.join(tops) or 'none'}), name it with --top")
        top = tops[0]
    design = Design(modules, lef, top)
    design.index_drivers()
    print(f"SRAM netlist {path}: top {top}, {len(modules)} modules, {len(design.leaves)} cells, NTONES = {args.ntones}")

    expected = expected_macros(args.ntones)
    found = {}
    failures = []
    for leaf in design.leaves:
        if SRAM_CELL.fullmatch(leaf["master"]):
            key = macro_key(leaf["name"])
            if key not in expected:
                failures.append(f"SRAM {leaf['name']} is not expected at NTONES = {args.ntones}")
            elif key in found:
                failures.append(f"SRAM {leaf['name']} and {found[key]['name']} both match {key}")
            else:
                found[key] = leaf
    for key in expected:
        if key not in found:
            failures.append(f"no SRAM instance for channel {key[0]} {key[1]}")

    clocked = 0
    tied = 0
    for key, port1_used in expected.items():
        leaf = found.get(key)
        if leaf is None:
            continue
        print(f"SRAM {leaf['name']} ({leaf['master']}, port 1 {'used' if port1_used else 'unused'})")
        checks = [("clk0", "clock")]
        checks += [("clk1", "clock")] if port1_used else [("clk1", "high"), ("csb1", "high")]
        for pin, wanted in checks:
            if pin not in leaf["spans"]:
                failures.append(f"{leaf['name']}/{pin} has no connection in the netlist")
                print(f"  {pin:5} MISSED, no connection")
                continue
            node = leaf["pins"].get(pin)
            if pin.startswith("clk"):
                on_clock, clock_said = clock_state(design, node, args.clock_ports)
                clocked += on_clock
            if wanted == "clock":
                verdict, said = on_clock, clock_said
            else:
                verdict, said = tie_state(design, node, args.clock_ports)
                tied += verdict and pin.startswith("clk")
            print(f"  {pin:5} {'ok' if verdict else 'MISSED'}  {said}")
            if not verdict:
                failures.append(f"{leaf['name']}/{pin} {said}, expected {'a clock' if wanted == 'clock' else 'tied high'}")
    wanted = clocked_pin_count(args.ntones)
    print(f"SRAM clock pins: {clocked} on a clock (expected {wanted}), {tied} tied high "
          f"(expected {sum(not used for used in expected.values())})")
    if clocked != wanted:
        failures.append(f"{clocked} SRAM clock pins on a clock, expected {wanted} at NTONES = {args.ntones}")
    return failures, found, expected, text


# DELIBERATELY WRONG INPUT
# The first unused port gets its clock tied low; with every port in use, the first clk0 is tied high.
def broken_copy(path, found, expected, text, out):
    key = next((key for key, used in expected.items() if not used and key in found), None)
    pin, value = ("clk1", "1'b0") if key else ("clk0", "1'b1")
    key = key or next(iter(found), None)
    if key is None or pin not in found[key]["spans"]:
        fail(f"nothing to break in {path}")
    leaf = found[key]
    start, end = leaf["spans"][pin]
    if start is None or start == end:
        fail(f"{leaf['name']}/{pin} has no connection text to replace in {path}")
    copy = out / f"{path.stem}_broken.v"
    copy.write_text(text[:start] + value + text[end:], encoding="latin-1")
    print(f"SRAM broke {leaf['name']}/{pin}: '{text[start:end]}' replaced by {value} "
          f"in module {leaf['module']}, written to {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Ties of the unused SRAM ports and clocks of the used ones, on a netlist")
    parser.add_argument("netlist", nargs="?", default="build/flow/results/1_2_yosys.v")
    parser.add_argument("--ntones", type=int, default=int(os.environ.get("NTONES", "1")))
    parser.add_argument("--top", help="top module; default the one module no other instantiates")
    parser.add_argument("--clock-port", dest="clock_ports", action="append", help="clock input port (default clk)")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="further LEF with cell pin directions")
    parser.add_argument("--break-copy", action="store_true", help="check a copy with one SRAM clock pin tied wrong")
    parser.add_argument("--out", type=Path, default=Path("build/checks/sram"))
    args = parser.parse_args()

    os.chdir(ROOT)
    args.clock_ports = args.clock_ports or ["clk"]
    if args.ntones not in (1, 2, 3):
        fail(f"NTONES = {args.ntones}, expected 1 to 3")
    path = Path(args.netlist)
    if not path.is_file():
        fail(f"missing netlist {path}")
    lefs = [Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]
    lefs += [Path(f"build/views/lef/{name}.lef") for name in ("sky130_sram_1kbyte_1rw1r_32x256_8",
                                                              "sky130_sram_1kbyte_1rw1r_8x1024_8")]
    lefs += args.lef
    for lef in lefs:
        if not lef.is_file():
            fail(f"missing LEF {lef}")
    start = time.monotonic()
    lef = read_lef(lefs)

    try:
        failures, found, expected, text = check(path, args, lef)
        if args.break_copy:
            args.out.mkdir(parents=True, exist_ok=True)
            if failures:
                fail(f"{path} fails before it is broken, so the broken copy proves nothing: {failures[0]}")
            path = broken_copy(path, found, expected, text, args.out)
            failures, *_ = check(path, args, lef)
    except NetlistError as error:
        fail(f"can't read the netlist: {error}")
    except (OSError, UnicodeError) as error:
        fail(f"can't read {path}: {error}")
    seconds = time.monotonic() - start
    if failures:
        for failure in failures:
            print(f"SRAM MISSED {failure}")
        fail(f"{len(failures)} SRAM pins or instances wrong in {path} ({seconds:.0f} s)")
    print(f"SRAM RESULT PASS {path} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()

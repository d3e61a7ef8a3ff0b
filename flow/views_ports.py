#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")

# name, direction, port pattern, check, required
GROUPS = (
    ("clock_tree", "input", r"clk", "insertion", False),
    ("delay_line", "output", r"dl_.*", "output", True),
    ("sequencer", "input", r"seq_.*", "input", True),
    ("cfg_clk_o", "output", r"cfg_clk_o", "output", True),
    ("axi_inputs", "input", r"axi_.*", "input", True),
    ("axi_outputs", "output", r"axi_.*", "output", True),
    ("scan_inputs", "input", r"scan_in.*|scan_en", "input", False),
    ("scan_outputs", "output", r"scan_out.*", "output", False),
)
# The AXI4-Lite ports are timed against cfg_clk_o, which the block generates from cfg_clk on its mux
# output. write_timing_model writes arcs only for clocks defined on ports, so these groups have none,
# and their budgets stand in the integration notes. A group here must still have its ports.
UNMODELLED = {"axi_inputs", "axi_outputs"}
NOTES = []
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
CHECKS = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
}
TREE_PATHS = ("min_clock_tree_path", "max_clock_tree_path")
COLUMNS = ("corner", "group", "check", "related", "edge", "ports", "min", "max", "load")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# LIBERTY READER
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def tokens(text):
    position = 0
    line = 1
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"unreadable text at line {line}")
        token = match.group()
        position = match.end()
        if not (token[0].isspace() or token.startswith(("/*", "\\"))):
            result.append((token, line))
        line += token.count("\n")
    return result


def parse_liberty(text):
    stream = tokens(text)
    index = 0

    def peek():
        return stream[index][0] if index < len(stream) else None

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("file ends inside a group")
        token, line = stream[index]
        if expected and token != expected:
            raise LibertyError(f"'{expected}' expected at line {line}, found '{token}'")
        index += 1
        return token

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments():
        take("(")
        result = []
        while peek() != ")":
            token = take()
            if token != ",":
                result.append(value(token))
        take(")")
        return result

    def body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                group.attributes[name] = value(take())
                if peek() == ";":
                    take()
            elif peek() == "(":
                args = arguments()
                if peek() == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    group.attributes[name] = args
                    if peek() == ";":
                        take()
            else:
                raise LibertyError(f"attribute or group expected after '{name}' at line {stream[index - 1][1]}")

    top = Group("file", [])
    while index < len(stream):
        name = take()
        args = arguments()
        take("{")
        group = Group(name, args)
        body(group)
        take("}")
        top.groups.append(group)
    return top


def numbers(strings):
    try:
        return [float(item) for text in strings for item in text.split(",") if item.strip()]
    except ValueError as error:
        raise LibertyError(f"bad number in table: {error}") from None


# MODEL
class Model:
    def __init__(self, path):
        text = path.read_text()
        libraries = parse_liberty(text).find("library")
        if len(libraries) != 1:
            raise LibertyError("no single library group")
        self.library = libraries[0]
        cells = [cell for cell in self.library.find("cell") if cell.args == ["jig_top"]]
        if not cells:
            raise LibertyError("no cell jig_top")
        self.templates = {template.args[0]: template for template in self.library.find("lu_table_template")
                          if template.args}
        self.pins = {}
        self.collect(cells[0])
        note = re.search(r"Standard cells (\S+), parasitics (\S+?)\.?\s*$", text, re.M)
        self.source = f"{note.group(1)}, {note.group(2)}" if note else "no source note"

    def collect(self, group):
        for child in group.groups:
            if child.kind == "pin":
                self.pins[child.args[0]] = child
            if child.kind in ("pin", "bus", "bundle"):
                self.collect(child)

    def ports(self, direction, pattern):
        return sorted(name for name, pin in self.pins.items()
                      if pin.attributes.get("direction") == direction and re.fullmatch(pattern, name.split("[")[0]))

    def delay(self, table, load):
        values = numbers(table.attributes.get("values", []))
        if len(values) == 1:
            return values[0]
        axis = table.attributes.get("index_1")
        template = self.templates.get(table.args[0] if table.args else "")
        if template is None or template.attributes.get("variable_1") != "total_output_net_capacitance":
            raise LibertyError(f"table {table.kind} on template {table.args} is not indexed by output load only")
        index = numbers(axis if axis else template.attributes.get("index_1", []))
        if len(index) != len(values) or len(index) < 2:
            raise LibertyError(f"table {table.kind} has {len(values)} values on {len(index)} loads")
        slot = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
        low, high = index[slot - 1], index[slot]
        return values[slot - 1] + (values[slot] - values[slot - 1]) * (load - low) / (high - low)


def sdc_loads(path):
    loads = {}
    pattern = re.compile(r"set_load\s+(?:-pin_load\s+)?([-+.\deE]+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]")
    for match in pattern.finditer(path.read_text()):
        for port in (match.group(2) or match.group(3)).split():
            loads[port] = float(match.group(1))
    return loads


# FIGURES OF ONE CORNER
def corner_rows(corner, model, loads):
    rows = []
    failures = []
    for group, direction, pattern, kind, required in GROUPS:
        ports = model.ports(direction, pattern)
        if not ports:
            if required:
                failures.append(f"{corner} {group}: no {direction} ports {pattern} in the model")
            rows.append((corner, group, "none", "-", "-", 0, None, None, "-"))
            continue
        figures = {}
        covered = {}
        used_loads = set()
        unloaded = set()

        def add(key, port, value, tag=None):
            values, members = figures.setdefault(key, ([], set()))
            values.append((tag, value))
            members.add(port)
            covered.setdefault(port, set()).add(key[0])

        for port in ports:
            for arc in model.pins[port].find("timing"):
                related = arc.attributes.get("related_pin", port)
                timing_type = arc.attributes.get("timing_type", "")
                tables = {table.kind: table for table in arc.groups}
                if kind == "insertion" and timing_type in TREE_PATHS:
                    for name, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                        if name in tables:
                            add(("insertion", related, edge), port, model.delay(tables[name], 0.0), timing_type)
                elif kind == "output" and timing_type in EDGES:
                    if port not in loads:
                        unloaded.add(port)
                        continue
                    edge = EDGES[timing_type]
                    # A clock forwarded on the pin is related to itself, and only the transition that follows
                    # the edge is a delay. The other one measures the same pulse from the wrong edge.
                    names = [f"cell_{edge}"] if related == port else ["cell_rise", "cell_fall"]
                    for name in names:
                        if name in tables:
                            add(("clock_to_output", related, edge), port, model.delay(tables[name], loads[port]))
                            used_loads.add(loads[port])
                elif kind == "input" and timing_type in CHECKS:
                    check, edge = CHECKS[timing_type]
                    for name in ("rise_constraint", "fall_constraint"):
                        if name in tables:
                            for value in numbers(tables[name].attributes.get("values", [])):
                                add((check, related, edge), port, value)

        if unloaded:
            failures.append(f"{corner} {group}: no set_load in jig_func.sdc for {len(unloaded)} ports with arcs")
        needed = {"insertion": {"insertion"}, "output": {"clock_to_output"}, "input": {"setup", "hold"}}[kind]
        bare = [port for port in ports if not needed <= covered.get(port, set())]
        if group in UNMODELLED and bare:
            NOTES.append(f"{corner} {group}: {len(bare)} of {len(ports)} ports without arcs, as expected "
                         f"(cfg_clk_o is generated inside the block and not modelled)")
        elif required and bare:
            listed = ", ".join(bare[:4]) + (", ..." if len(bare) > 4 else "")
            failures.append(f"{corner} {group}: {len(bare)} of {len(ports)} ports without "
                            f"{' and '.join(sorted(needed))} arcs ({listed})")
        if not figures:
            rows.append((corner, group, "none", "-", "-", len(ports), None, None, "-"))
            continue
        if len(used_loads) == 1:
            load = f"{min(used_loads):.4f}"
        elif used_loads:
            load = f"{min(used_loads):.4f}..{max(used_loads):.4f}"
        else:
            load = "-"
        for key, (values, members) in sorted(figures.items()):
            if key[0] == "insertion":
                # low end from the min tree path, high end from the max one
                lows = [value for tag, value in values if tag == "min_clock_tree_path"]
                highs = [value for tag, value in values if tag == "max_clock_tree_path"]
                low = min(lows) if lows else None
                high = max(highs) if highs else None
            else:
                low = min(value for _, value in values)
                high = max(value for _, value in values)
            rows.append((corner, group, *key, len(members), low, high, load))
    return rows, failures


# REPORT
def number(value):
    return "none" if value is None else f"{value:.3f}"


def read_reference(path):
    reference = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != len(COLUMNS) + 1 or fields[0] != "PORTS" or fields[1] == "corner":
            continue
        corner, group, check, related, edge = fields[1:6]
        low, high = (None if text == "none" else float(text) for text in fields[7:9])
        reference[(corner, group, check, related, edge)] = (low, high)
    if not reference:
        raise ValueError(f"no port rows in {path}")
    return reference


def change(new, old):
    if new is None or old is None:
        return "-"
    return f"{round(new, 3) - old + 0.0:+.3f}".replace("-0.000", "+0.000")


def main():
    parser = argparse.ArgumentParser(description="Port timing of the hand-off timing models")
    parser.add_argument("views", help="views folder with jig_top_<corner>.lib and jig_func.sdc")
    parser.add_argument("--reference", help="an earlier report of this script, printed beside the figures")
    args = parser.parse_args()

    views = Path(args.views)
    reference = None
    if args.reference:
        try:
            reference = read_reference(Path(args.reference))
        except (OSError, ValueError) as error:
            print(f"PORTS FAIL: reference {args.reference}: {error}")
            return 1

    print(f"PORTS views {views}")
    failures = []
    rows = []
    try:
        loads = sdc_loads(views / "jig_func.sdc")
    except OSError as error:
        failures.append(f"jig_func.sdc: {error.strerror}")
        loads = {}
    for corner in CORNERS:
        path = views / f"jig_top_{corner}.lib"
        try:
            model = Model(path)
        except OSError as error:
            failures.append(f"{corner}: {path.name}: {error.strerror}")
            continue
        except LibertyError as error:
            failures.append(f"{corner}: {path.name} cannot be read: {error}")
            continue
        print(f"PORTS model {corner} {path.name} ({model.source})")
        try:
            corner_figures, corner_failures = corner_rows(corner, model, loads)
        except LibertyError as error:
            failures.append(f"{corner}: {path.name} cannot be read: {error}")
            continue
        rows += corner_figures
        failures += corner_failures

    print("PORTS ns from the related pin's edge, outputs at their set_load (pF); the models hold late arcs only, "
          "so min and max span the ports and edges of a group")
    line = "PORTS {:<7} {:<13} {:<16} {:<10} {:<5} {:>5} " + "{:>8} " * (6 if reference else 2) + " {}"
    if reference is None:
        print(line.format(*COLUMNS))
        for row in rows:
            print(line.format(*row[:6], number(row[6]), number(row[7]), row[8]))
    else:
        print(f"PORTS reference {args.reference}")
        print(line.format(*COLUMNS[:6], "ref_min", "ref_max", "min", "max", "chg_min", "chg_max", "load"))
        figures = {tuple(row[:5]): row for row in rows}
        keys = list(figures) + [key for key in reference if key not in figures]
        for key in keys:
            old = reference.get(key, (None, None))
            row = figures.get(key, (*key, 0, None, None, "-"))
            print(line.format(*row[:6], number(old[0]), number(old[1]), number(row[6]), number(row[7]),
                              change(row[6], old[0]), change(row[7], old[1]), row[8]))

    for note in NOTES:
        print(f"PORTS NOTE {note}")
    for failure in failures:
        print(f"PORTS FAIL: {failure}")
    print(f"PORTS RESULT {'FAIL' if failures else 'PASS'} ({views})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

import collections
import os
import re
import sys

import odb

mode, database, output = sys.argv[1:4]
if mode not in ("units", "clock", "spares"):
    sys.exit(f"unknown mode {mode}, expected units, clock or spares")

CLOCK_PORT = "clk"
CFG_ROOT = "u_clkgen/u_clock_mux/u_cell"
CLOCK_MASTER = re.compile(
    r"__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|bufinv|inv|dlygate4sd\d|dlymetal6s\ds|mux2i?|sdlclkp|dlclkp)_\d+$")
SKIPPED_MASTER = re.compile(r"__(fill|decap)_")
GREY_MASTER = re.compile(r"__(tapvpwrvgnd|diode)")

# UNITS BY SCOPE
# The first pattern that matches the hierarchical part of the name wins.
UNITS = [
    (r"^u_regs$", "regs"),
    (r"^u_axil$", "axil"),
    (r"^u_(clkgen|seq_in|word_reset|cfg_reset|cfg_reset_word)(/|$)", "clocks"),
    (r"^u_channel\d/.*_gate$", "clocks"),
    (r"^u_channel\d/g_tone\\\[\d+\\\]\.u_tone(/|$)", "tone"),
    (r"^u_channel\d/u_noise(/|$)", "noise"),
    (r"^u_channel\d/u_biquad(/|$)", "biquad"),
    (r"^u_channel\d/u_sdm(/|$)", "sdm"),
    (r"^u_channel\d/u_linearizer(/|$)", "linearizer"),
    (r"^u_channel\d(/u_sine_[ab])?$", "channel"),
]

# TOP-LEVEL CELLS BY NAME
TOP_CELLS = [
    (r"^hold\d+$", "hold"),
    (r"^((input|output)\d+$|port_buffer_)", "port"),
    (r"^(place|wire|rebuffer|load_slew|clone|split|fanout|divider_loads)\d*$", "repair"),
    (r"^(clkbuf|clkload|delaybuf)", "clock_tree"),
    (r"^spare_", "spare"),
]


def split_name(name):
    # A backslash escapes a slash that is part of a flat name (clkbuf_0_u_channel0\/clk_channel).
    parts = re.split(r"(?<!\\)/", name)
    return "/".join(parts[:-1]), parts[-1]


def centre(box):
    return (box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu


def microns(box):
    return " ".join(f"{value / dbu:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# CLOCK TRAVERSAL
# Breadth first from the clk port through buffers, inverters, muxes and clock gates. A cell's level
# is the number of clock cells between the port and the cell. Both inputs of the divider's mux carry
# clk, so it keeps the shallower level and a line to each driver.
port = block.findBTerm(CLOCK_PORT)
if port is None or port.getNet() is None:
    sys.exit(f"no {CLOCK_PORT} port with a net in {database}")

levels = {}
family = {}
parents = collections.defaultdict(list)
registers = {}
sram_pins = []
output_ports = []
other_sinks = collections.Counter()
queue = collections.deque([(port.getNet(), None, -1, "clk")])
seen_nets = set()
while queue:
    net, source, source_level, source_family = queue.popleft()
    if net.getId() in seen_nets:
        continue
    seen_nets.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            output_ports.append((bterm, source, source_level, source_family))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            sram_pins.append((name, iterm.getMTerm().getName(), iterm, source, source_level, source_family))
        elif CLOCK_MASTER.search(master.getName()):
            parents[name].append(source)
            if name in levels:
                continue
            levels[name] = source_level + 1
            family[name] = "cfg" if name == CFG_ROOT else source_family
            for output_term in inst.getITerms():
                if output_term.isOutputSignal() and output_term.getNet() is not None:
                    queue.append((output_term.getNet(), inst, levels[name], family[name]))
        elif master.isSequential():
            registers[name] = (inst, source_family)
        elif not GREY_MASTER.search(master.getName()):
            other_sinks[master.getName()] += 1

clock_cells = {name: block.findInst(name) for name in levels}
print(f"CLOCK cells {len(clock_cells)}, registers {len(registers)}, SRAM clock pins {len(sram_pins)}")
if other_sinks:
    print("CLOCK other sinks " + ", ".join(f"{master} {count}" for master, count in other_sinks.items()))
if mode == "clock" and CFG_ROOT not in levels:
    sys.exit(f"{CFG_ROOT}, the root of the cfg_clk tree, is not reached from {CLOCK_PORT}")

# The data is written under a temporary name, so that a failed run leaves no file that make would
# take as up to date.
with open(output + ".new", "w") as out:
    die = block.getDieArea()
    out.write(f"die {microns(die)}\n")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            out.write(f"macro {inst.getName()} {inst.getMaster().getName()} {microns(inst.getBBox())}\n")

    # PLACEMENT BY UNIT
    if mode == "units":
        counts = collections.Counter()
        for inst in block.getInsts():
            master = inst.getMaster()
            name = inst.getName()
            if master.isBlock() or not inst.isPlaced() or SKIPPED_MASTER.search(master.getName()):
                continue
            scope, leaf = split_name(name)
            if GREY_MASTER.search(master.getName()):
                unit = "tap"
            elif name in clock_cells:
                unit = "clock_tree"
            elif scope:
                unit = next((label for pattern, label in UNITS if re.search(pattern, scope)), "other")
            else:
                unit = next((label for pattern, label in TOP_CELLS if re.search(pattern, leaf)), "other")
            counts[unit] += 1
            out.write(f"cell {unit} {microns(inst.getBBox())}\n")
        print("UNITS " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))

    # SPARE CELLS
    # A spare is used once an input leaves its tie or its output drives a net; a clocked spare flop
    # once its data input leaves the tie.
    elif mode == "spares":
        counts = collections.Counter()

        def tied_low(iterm):
            net = iterm.getNet()
            if net is None:
                return False
            for driver in net.getITerms():
                if driver.isOutputSignal():
                    return "__conb_" in driver.getInst().getMaster().getName() and driver.getMTerm().getName() == "LO"
            return False

        for inst in block.getInsts():
            master = inst.getMaster()
            name = inst.getName()
            if master.isBlock() or not inst.isPlaced() or SKIPPED_MASTER.search(master.getName()):
                continue
            if not name.startswith("spare_"):
                kind = "tap" if GREY_MASTER.search(master.getName()) else "logic"
            elif "__conb_" in master.getName():
                kind = "spare_tie"
            elif name.startswith("spare_ck_"):
                kind = "spare_clocked" if tied_low(inst.findITerm("D")) else "spare_used"
            else:
                signals = [iterm for iterm in inst.getITerms()
                           if iterm.getNet() is None or iterm.getNet().getSigType() not in ("POWER", "GROUND")]
                free = all(tied_low(iterm) if iterm.isInputSignal() else iterm.getNet() is None for iterm in signals)
                kind = "spare_free" if free else "spare_used"
            counts[kind] += 1
            out.write(f"cell {kind} {microns(inst.getBBox())}\n")
        print("SPARES " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))

    # CLOCK TREE BY LEVEL
    else:
        x, y = centre(port.getBBox())
        out.write(f"port {CLOCK_PORT} {x:.3f} {y:.3f}\n")
        for bterm, source, level, clock in output_ports:
            x, y = centre(bterm.getBBox())
            out.write(f"port {bterm.getName()} {x:.3f} {y:.3f}\n")
            sx, sy = centre(source.getBBox()) if source else centre(port.getBBox())
            out.write(f"edge {clock} {level + 1} {sx:.3f} {sy:.3f} {x:.3f} {y:.3f}\n")
        for name, inst in clock_cells.items():
            master = inst.getMaster().getName().split("__")[-1]
            x, y = centre(inst.getBBox())
            loads = 0
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    net = iterm.getNet()
                    loads += sum(1 for sink in net.getITerms() if sink.isInputSignal()) + len(net.getBTerms())
            out.write(f"cell {name} {master} {family[name]} {levels[name]} {loads} {x:.3f} {y:.3f}\n")
            for parent in parents[name]:
                px, py = centre(parent.getBBox()) if parent else centre(port.getBBox())
                out.write(f"edge {family[name]} {levels[name]} {px:.3f} {py:.3f} {x:.3f} {y:.3f}\n")
        for name, (inst, clock) in registers.items():
            x, y = centre(inst.getBBox())
            out.write(f"register {clock} {x:.3f} {y:.3f}\n")
        for name, pin, iterm, source, level, clock in sram_pins:
            found, px, py = iterm.getAvgXY()
            if not found:
                px, py = centre(iterm.getBBox())
            else:
                px, py = px / dbu, py / dbu
            sx, sy = centre(source.getBBox()) if source else centre(port.getBBox())
            out.write(f"sram_pin {name} {pin} {px:.3f} {py:.3f}\n")
            out.write(f"edge {clock} {level + 1} {sx:.3f} {sy:.3f} {px:.3f} {py:.3f}\n")
        by_level = collections.Counter((family[name], levels[name]) for name in levels)
        print("CLOCK levels " + ", ".join(f"{clock} {level}: {count}"
                                          for (clock, level), count in sorted(by_level.items())))
os.replace(output + ".new", output)

"""Spare pool of a database: cells and area by cell and group kind, and free spares by nearby unit."""
import collections
import re
import sys

import odb

database = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

KINDS = [(r"^spare_ck_", "clocked"), (r"^spare_g\d", "general"), (r"^spare_f\d", "fill-in"),
         (r"^spare_d\d", "dense"), (r"^spare_i\d", "island"), (r"^spare_bq\d", "loop")]
UNITS = [(r"^u_channel\d/u_biquad/", "biquad"), (r"^u_channel\d/u_sdm/", "modulator"),
         (r"^u_channel\d/u_noise/", "noise"), (r"^u_channel\d/g_tone", "tone"),
         (r"^u_channel\d/u_linearizer/", "linearizer"), (r"^u_channel\d/", "channel and E5 sum"),
         (r"^u_regs/", "configuration registers"), (r"^u_axil/", "AXI4-Lite slave")]
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)")


def tied_low(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    for driver in net.getITerms():
        if driver.isOutputSignal():
            return "__conb_" in driver.getInst().getMaster().getName() and driver.getMTerm().getName() == "LO"
    return False


def is_free(inst):
    if inst.getName().startswith("spare_ck_"):
        return tied_low(inst.findITerm("D"))
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isInputSignal() and not tied_low(iterm):
            return False
        if iterm.isOutputSignal() and net is not None:
            return False
    return True


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


placed = 0
logic = []
spares = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced() or re.search(r"__(fill|decap)_", master.getName()):
        continue
    name = inst.getName()
    if not PHYSICAL.search(master.getName()):
        placed += 1
    if name.startswith("spare_"):
        spares.append(inst)
    elif not PHYSICAL.search(master.getName()):
        unit = next((label for pattern, label in UNITS if re.search(pattern, name)), "other")
        logic.append((centre(inst), unit))

# Units on a 50 um grid, for the nearest-unit lookup
cells_by_bin = collections.defaultdict(list)
for (x, y), unit in logic:
    cells_by_bin[(int(x // 50), int(y // 50))].append((x, y, unit))


def nearest_unit(x, y):
    column, row = int(x // 50), int(y // 50)
    for reach in range(0, 8):
        found = [cell for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                 for cell in cells_by_bin.get((column + dx, row + dy), [])]
        if found:
            return min(found, key=lambda cell: (cell[0] - x) ** 2 + (cell[1] - y) ** 2)[2]
    return "none within 400 um"


by_cell = collections.defaultdict(lambda: [0, 0.0, 0])
by_kind = collections.defaultdict(lambda: [set(), 0, 0.0])
free_by_unit = collections.defaultdict(collections.Counter)
for inst in spares:
    master = inst.getMaster()
    cell = master.getName().removeprefix("sky130_fd_sc_hd__")
    area = master.getWidth() * master.getHeight() / dbu / dbu
    kind = next(label for pattern, label in KINDS if re.search(pattern, inst.getName()))
    group = re.match(r"^(spare_(?:ck_ch\d|[gd]\d+_\d+|f\d+|i\d_\d|bq\d_(?:low|high)))", inst.getName()).group(1)
    by_kind[kind][0].add(group)
    by_kind[kind][1] += 1
    by_kind[kind][2] += area
    entry = by_cell[cell]
    entry[0] += 1
    entry[1] += area
    if cell != "conb_1" and is_free(inst):
        entry[2] += 1
        free_by_unit[nearest_unit(*centre(inst))][cell] += 1

core = block.getCoreArea()
core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu / dbu
total_cells = sum(entry[0] for entry in by_cell.values())
total_area = sum(entry[1] for entry in by_cell.values())
print(f"POOL database {database}")
print(f"POOL {total_cells} spare cells with ties, {total_area:.0f} um2: {100 * total_cells / placed:.1f}% of "
      f"{placed} placed cells without taps and diodes, {100 * total_area / core_area:.2f}% of the core")
print("POOL by group kind: groups, cells, area um2")
for kind in ("general", "fill-in", "dense", "island", "loop", "clocked"):
    groups, cells, area = by_kind[kind]
    print(f"POOL   {kind:<10} {len(groups):4d} {cells:6d} {area:9.0f}")
print("POOL by cell: cells, area um2, free")
for cell, (count, area, free) in sorted(by_cell.items()):
    print(f"POOL   {cell:<16} {count:5d} {area:9.0f} {free:5d}")
print("POOL free spares by nearest unit")
for unit, counter in sorted(free_by_unit.items()):
    print(f"POOL   {unit:<26} {sum(counter.values()):5d}  " + " ".join(f"{cell} {count}" for cell, count in sorted(counter.items())))

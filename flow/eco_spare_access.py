"""Spare cells with a signal pin under another net's met1, from a routed DEF and the cell LEF.

The held wiring of a metal-only change stays where it is, so a spare whose pin lies under another
net's met1 may have no free contact to that pin; the router then leaves shorts there.
"""
import collections
import re
import sys

lef_path, def_path, out_path = sys.argv[1:4]

# CELL PINS
pins = collections.defaultdict(list)
sizes = {}
macro = pin = None
signal = False
layer = None
with open(lef_path) as lef:
    for line in lef:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = fields[1]
        elif fields[0] == "SIZE" and macro:
            sizes[macro] = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN" and macro:
            pin, signal = fields[1], True
        elif fields[0] == "USE" and pin:
            signal = fields[1].rstrip(";") == "SIGNAL"
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT" and pin and signal and layer == "li1":
            pins[(macro, pin)].append(tuple(float(value) for value in fields[1:5]))
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None

# SPARES AND WIRES
spares = {}
segments = collections.defaultdict(list)
GRID = 10000
section = None
net = None
layer = None
width = {"met1": 140}
pad = 170
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def add(rect):
    x0, y0, x1, y1 = rect
    for column in range(int(x0 // GRID), int(x1 // GRID) + 1):
        for row in range(int(y0 // GRID), int(y1 // GRID) + 1):
            segments[(column, row)].append((x0, y0, x1, y1, net))


with open(def_path) as design:
    statement = ""
    for line in design:
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*-\s+(spare_\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                spares[name] = (master, int(x), int(y), orient)
        elif section == "nets":
            if line.lstrip().startswith("- "):
                net = line.split()[1]
                layer = None
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words or net is None or net.startswith("spare_"):
                continue
            if "ROUTED" in words or "NEW" in words:
                keyword = "ROUTED" if "ROUTED" in words else "NEW"
                layer = words[words.index(keyword) + 1]
                last = None
            if layer is None:
                continue
            for match in point.finditer(line):
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if layer == "met1" and last is not None and (x, y) != tuple(last):
                    half = width["met1"] // 2
                    add((min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half))
                last = (x, y)
            if layer in ("met1", "li1", "met2") and last is not None and re.search(r"\)\s+(L1M1|M1M2)\S*", line):
                add((last[0] - pad, last[1] - pad, last[0] + pad, last[1] + pad))

if not spares:
    sys.exit(f"no spare cells in {def_path}")

# PIN BLOCKING
# A pin rectangle is free where a contact fits along its long side clear of other nets' met1, kept
# 0.14 um apart. A pin is blocked when none of its rectangles has such a place.
SPACING = 140
CONTACT = 340


def free_gap(box):
    vertical = box[3] - box[1] >= box[2] - box[0]
    low, high = (box[1], box[3]) if vertical else (box[0], box[2])
    covered = []
    for column in range(int(box[0] // GRID), int(box[2] // GRID) + 1):
        for row in range(int(box[1] // GRID), int(box[3] // GRID) + 1):
            for sx0, sy0, sx1, sy1, other in segments.get((column, row), []):
                sx0, sy0, sx1, sy1 = sx0 - SPACING, sy0 - SPACING, sx1 + SPACING, sy1 + SPACING
                if sx0 < box[2] and sx1 > box[0] and sy0 < box[3] and sy1 > box[1]:
                    covered.append((sy0, sy1) if vertical else (sx0, sx1))
    gap = 0
    cursor = low
    for start, end in sorted(covered):
        gap = max(gap, min(start, high) - cursor)
        cursor = max(cursor, end)
    return max(gap, high - cursor)


blocked = []
for name, (master, x, y, orient) in sorted(spares.items()):
    if "__conb_" in master or master not in sizes:
        continue
    width_um, height_um = sizes[master]
    for (cell, pin), rects in pins.items():
        if cell != master:
            continue
        best = 0
        for rx0, ry0, rx1, ry1 in rects:
            ya, yb = (ry0, ry1) if orient in ("N", "FN") else (height_um - ry1, height_um - ry0)
            xa, xb = (rx0, rx1) if orient in ("N", "FS") else (width_um - rx1, width_um - rx0)
            best = max(best, free_gap((x + xa * 1000, y + ya * 1000, x + xb * 1000, y + yb * 1000)))
        if best < CONTACT:
            blocked.append((name, pin))
            break

with open(out_path, "w") as out:
    for name, pin in blocked:
        out.write(f"{name} {pin}\n")
print(f"ACCESS {len(blocked)} of {sum(1 for value in spares.values() if '__conb_' not in value[0])} spare cells "
      f"have a signal pin under another net's met1")

import collections
import math
import re
import sys

lef_path, def_path, out_path = sys.argv[1:4]
tech_lef_path = re.sub(r"_merged\.lef$", ".tlef", lef_path)

# RULES (nm)
MCON_HALF = 85
SPACING = {"met1": 140, "met2": 140}
WIDTH = {"met1": 140, "met2": 140, "met3": 300, "li1": 170}
STEP = 20  # raster of contact spots; a pin with one exact spot only counts as blocked
EXIT_REACH = 1000
EXIT_STEP = 50
GRID = 5000


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# TECH VIAS
vias = {}
with open(tech_lef_path) as lef:
    name = layer = None
    for line in lef:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "VIA" and len(fields) > 1:
            name, layer = fields[1], None
            vias[name] = {}
        elif fields[0] == "LAYER" and name:
            layer = fields[1]
        elif fields[0] == "RECT" and name and layer:
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in fields[1:5])
            vias[name].setdefault(layer, []).append(box(x0, y0, x1, y1))
        elif fields[0] == "END" and name and len(fields) > 1 and fields[1] == name:
            name = None

# CELL PINS AND OBSTRUCTIONS
sizes = {}
signal_pins = collections.defaultdict(dict)
cell_met1 = collections.defaultdict(list)
with open(lef_path) as lef:
    macro = pin = layer = None
    use = ""
    obstruction = False
    for line in lef:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro, pin, obstruction = fields[1], None, False
        elif fields[0] == "SIZE" and macro:
            sizes[macro] = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
        elif fields[0] == "PIN" and macro:
            pin, use = fields[1], "SIGNAL"
        elif fields[0] == "USE" and pin:
            use = fields[1].rstrip(";")
        elif fields[0] == "OBS":
            obstruction = True
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT" and macro:
            rect = box(*(round(float(value) * 1000) for value in fields[1:5]))
            if pin and use == "SIGNAL" and layer == "li1":
                signal_pins[macro].setdefault(pin, []).append(rect)
            elif (obstruction or (pin and use in ("POWER", "GROUND"))) and layer == "met1":
                cell_met1[macro].append(rect)
        elif fields[0] == "END" and len(fields) > 1:
            if fields[1] == pin:
                pin = None
            elif fields[1] == macro:
                macro, obstruction = None, False
        elif fields[0] == "END" and obstruction:
            obstruction = False


def place(rect, master, x, y, orient):
    width, height = sizes[master]
    x0, y0, x1, y1 = rect
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


# DEF
components = {}
generated = {}
tie_of = {}
tied = set()
connected = set()
shapes = {"met1": collections.defaultdict(list), "met2": collections.defaultdict(list)}
near_spares = set()


def cells_of(rect):
    for column in range(int(rect[0] // GRID), int(rect[2] // GRID) + 1):
        for row in range(int(rect[1] // GRID), int(rect[3] // GRID) + 1):
            yield (column, row)


def add(layer, rect, net):
    if layer not in shapes:
        return
    for cell in cells_of(rect):
        if cell in near_spares:
            shapes[layer][cell].append((rect, net))


def via_shapes(name):
    if name in vias:
        return vias[name]
    return generated.get(name)


def read_wiring(net, tokens, special):
    index = 0
    layer = None
    last = None
    width = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            index += 2
            width = WIDTH.get(layer, 0)
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index]) or width
                index += 1
            last = None
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            half = width // 2
            extension = 0 if special else half
            if len(values) > 2 and values[2] != "*":
                extension = int(values[2])
            if last is not None and layer in shapes:
                if x == last[0]:
                    rect = box(x - half, min(y, last[1]) - extension, x + half, max(y, last[1]) + extension)
                else:
                    rect = box(min(x, last[0]) - extension, y - half, max(x, last[0]) + extension, y + half)
                add(layer, rect, net)
            last = (x, y)
            index = end + 1
            continue
        if token == "RECT" and last is not None:
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            add(layer, box(last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1), net)
            index += 7
            continue
        if token in ("+", "SHAPE", "MASK", "VIRTUAL", "STYLE") or re.fullmatch(r"-?\d+", token):
            index += 1
            continue
        geometry = via_shapes(token)
        if geometry is not None and last is not None:
            for via_layer, rects in geometry.items():
                for x0, y0, x1, y1 in rects:
                    add(via_layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1), net)
            routing = [name for name in geometry if name in ("li1", "met1", "met2", "met3", "met4", "met5")]
            if layer in routing and len(routing) == 2:
                layer = routing[1] if routing[0] == layer else routing[0]
                width = WIDTH.get(layer, width)
        index += 1


with open(def_path) as design:
    section = None
    statement = []
    for line in design:
        if section is None:
            if line.startswith("VIAS"):
                section = "vias"
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("NETS"):
                section = "nets"
            continue
        if line.startswith("END "):
            if section == "components":
                for name, (master, x, y, orient) in components.items():
                    if name.startswith("spare_") and master in sizes:
                        width, height = sizes[master]
                        near_spares.update(cells_of((x - 3000, y - 3000, x + width + 3000, y + height + 3000)))
                for name, (master, x, y, orient) in components.items():
                    for rect in cell_met1.get(master, []):
                        add("met1", place(rect, master, x, y, orient), None)
            section = None
            statement = []
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "vias":
            match = re.match(r"\s*-\s+(\S+)", text)
            rule = dict(re.findall(r"\+\s+(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|LAYERS)\s+([^+;]+)", text))
            if not match or "LAYERS" not in rule:
                continue
            bottom, cut, top = rule["LAYERS"].split()
            cut_x, cut_y = (int(value) for value in rule["CUTSIZE"].split())
            space_x, space_y = (int(value) for value in rule["CUTSPACING"].split())
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"].split())
            rows, columns = (int(value) for value in rule.get("ROWCOL", "1 1").split())
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            generated[match.group(1)] = {
                bottom: [box(-array_x // 2 - bottom_x, -array_y // 2 - bottom_y, array_x // 2 + bottom_x, array_y // 2 + bottom_y)],
                top: [box(-array_x // 2 - top_x, -array_y // 2 - top_y, array_x // 2 + top_x, array_y // 2 + top_y)],
            }
        elif section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
        else:
            tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            net = tokens[1]
            first_plus = tokens.index("+") if "+" in tokens else len(tokens)
            for index in range(2, first_plus - 2):
                if tokens[index] == "(" and tokens[index + 1].startswith("spare_"):
                    connected.add((tokens[index + 1], tokens[index + 2]))
                    if re.fullmatch(r"spare_.*_lo", net):
                        tie_of[tokens[index + 1]] = net
                        tied.add((tokens[index + 1], tokens[index + 2]))
            for keyword in ("ROUTED", "FIXED", "COVER"):
                if keyword in tokens:
                    read_wiring(net, tokens[tokens.index(keyword):], section == "specialnets")
                    break

spares = {name: value for name, value in components.items() if name.startswith("spare_")}
if not spares:
    sys.exit(f"no spare cells in {def_path}")
missing = sorted(set(value[0] for value in spares.values()) - set(sizes))
if missing:
    sys.exit(f"no LEF macro for {', '.join(missing)}")


# CONTACT SPOTS
def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def nearby(layer, rect, own_tie, margin):
    found = {}
    grown = (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)
    for cell in cells_of(grown):
        for shape, net in shapes[layer].get(cell, []):
            if net != own_tie and distance(shape, grown) == 0:
                found[shape] = net
    return list(found)


def clear(rect, obstacles, spacing):
    return all(distance(rect, shape) >= spacing for shape in obstacles)


def via1_fits(x, y, met1, met2, seen):
    if (x, y) in seen:
        return seen[(x, y)]
    seen[(x, y)] = False
    for name in ("M1M2_PR", "M1M2_PR_R", "M1M2_PR_M", "M1M2_PR_MR"):
        bottom = vias[name]["met1"][0]
        top = vias[name]["met2"][0]
        if (clear((x + bottom[0], y + bottom[1], x + bottom[2], y + bottom[3]), met1, SPACING["met1"])
                and clear((x + top[0], y + top[1], x + top[2], y + top[3]), met2, SPACING["met2"])):
            seen[(x, y)] = True
            break
    return seen[(x, y)]


def exits(x, y, met1, met2, seen):
    if via1_fits(x, y, met1, met2, seen):
        return True
    half = WIDTH["met1"] // 2
    for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1)):
        for reach in range(EXIT_STEP, EXIT_REACH + 1, EXIT_STEP):
            end_x, end_y = x + dx * reach, y + dy * reach
            if not clear(box(x - half, y - half, end_x + half, end_y + half), met1, SPACING["met1"]):
                break
            if via1_fits(end_x, end_y, met1, met2, seen):
                return True
    return False


def contact_fits(rect, own_tie):
    met1 = nearby("met1", rect, own_tie, EXIT_REACH + 600)
    met2 = nearby("met2", rect, own_tie, EXIT_REACH + 600)
    landings = [vias[name]["met1"][0] for name in ("L1M1_PR", "L1M1_PR_R")]
    xs = range(rect[0] + MCON_HALF, rect[2] - MCON_HALF + 1, STEP)
    ys = range(rect[1] + MCON_HALF, rect[3] - MCON_HALF + 1, STEP)
    seen = {}
    for x in xs:
        for y in ys:
            for landing in landings:
                if (clear((x + landing[0], y + landing[1], x + landing[2], y + landing[3]), met1, SPACING["met1"])
                        and exits(x, y, met1, met2, seen)):
                    return True
    return False


blocked = {}
for name, (master, x, y, orient) in sorted(spares.items()):
    if "__conb_" in master:
        continue
    # The group's tie net is routed again once the change touches the group, so its wire over
    # a pin does not count.
    own_tie = tie_of.get(name)
    for pin, rects in sorted(signal_pins.get(master, {}).items()):
        # a pin on another net (a clocked spare's scan pins) keeps its wiring
        if (name, pin) in connected and (name, pin) not in tied:
            continue
        if not any(contact_fits(place(rect, master, x, y, orient), own_tie) for rect in rects):
            blocked.setdefault(name, []).append(pin)

with open(out_path, "w") as out:
    for name, pins in blocked.items():
        out.write(f"{name} {' '.join(pins)}\n")
cells = sum(1 for value in spares.values() if "__conb_" not in value[0])
print(f"ACCESS {len(blocked)} of {cells} spare cells have a signal pin without room for a contact")

import collections

import pya

# Colour families run from dark at the root to light at the leaves.
FAMILIES = {
    "clk": [(8, 48, 107), (33, 113, 181), (0, 165, 210), (0, 150, 120), (80, 175, 60), (170, 190, 20)],
    "cfg": [(103, 0, 13), (203, 24, 29), (241, 105, 19), (250, 160, 60)],
}
FAMILY_NAMES = {"clk": "clk tree", "cfg": "cfg_clk tree"}
REGISTER_COLOURS = {"clk": pya.QColor(110, 130, 165, 140), "cfg": pya.QColor(205, 105, 80, 150)}
WIDTH = int(globals().get("width", 1200))
MARGIN = 12
PORT_MARGIN = 80
ROW_HEIGHT = 24
HEADING_WIDTH = 190
FONT = "DejaVu Sans"

# DATA
die = None
macros = []
ports = []
cells = []
edges = []
registers = []
sram_pins = []
with open(data) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros.append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
        elif fields[0] == "port":
            ports.append((fields[1], float(fields[2]), float(fields[3])))
        elif fields[0] == "cell":
            name, master, clock = fields[1:4]
            cells.append((name, master, clock, int(fields[4]), int(fields[5]), float(fields[6]), float(fields[7])))
        elif fields[0] == "edge":
            edges.append((fields[1], int(fields[2]), *[float(value) for value in fields[3:7]]))
        elif fields[0] == "register":
            registers.append((fields[1], float(fields[2]), float(fields[3])))
        elif fields[0] == "sram_pin":
            sram_pins.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
if die is None or not cells:
    raise RuntimeError(f"no die or no clock cells in {data}")

levels = {clock: sorted({cell[3] for cell in cells if cell[2] == clock}) for clock in FAMILIES}


def level_colour(clock, level, alpha=255):
    # Interpolate along the family's anchors over the levels present in this database.
    anchors = FAMILIES[clock]
    present = levels[clock] or [level]
    span = max(present) - min(present)
    position = 0.0 if span == 0 else (level - min(present)) / span * (len(anchors) - 1)
    position = min(max(position, 0.0), len(anchors) - 1)
    index = min(int(position), len(anchors) - 2)
    fraction = position - index
    red, green, blue = [round(low + (high - low) * fraction) for low, high in zip(anchors[index], anchors[index + 1])]
    return pya.QColor(red, green, blue, alpha)


def cell_kind(master, loads):
    if "dlclkp" in master:
        return "gate"
    if master.startswith("mux2"):
        return "mux"
    if loads == 0:
        return "load"
    return "buffer"


def cell_size(clock, level):
    depth = level - min(levels[clock])
    return max(2.5, 6.0 - 0.5 * depth)


# LEGEND LAYOUT
# A group for each family with the cells at each level and its registers, then the symbols. Entries
# wrap onto further rows, since a deep tree does not fit in one.
legend_font = pya.QFont(FONT)
legend_font.setPixelSize(13)
legend_metrics = pya.QFontMetrics(legend_font)
groups = []
for clock in FAMILIES:
    per_level = collections.Counter(cell[3] for cell in cells if cell[2] == clock)
    entries = [("buffer", level_colour(clock, level), 6.0, f"{level}: {per_level[level]}") for level in levels[clock]]
    clocked = sum(1 for register in registers if register[0] == clock)
    entries.append(("register", REGISTER_COLOURS[clock], 3.0, f"registers ({clocked:,})"))
    groups.append((f"{FAMILY_NAMES[clock]} (level: cells)", entries))
kinds = collections.Counter(cell_kind(cell[1], cell[4]) for cell in cells)
grey = pya.QColor(160, 160, 160)
black = pya.QColor(0, 0, 0)
groups.append(("", [
    ("buffer", grey, 6.0, f"buffer or inverter ({kinds['buffer']})"),
    ("gate", grey, 6.0, f"clock gate ({kinds['gate']})"),
    ("mux", grey, 6.0, f"clock mux ({kinds['mux']})"),
    ("load", grey, 6.0, f"dummy load ({kinds['load']})"),
    ("sram_pin", black, 5.0, f"SRAM clock pin ({len(sram_pins)})"),
    ("port", black, 5.0, "port"),
]))

placed = []
row = 0
for heading, entries in groups:
    start = PORT_MARGIN + (HEADING_WIDTH if heading else 0)
    placed.append(("heading", None, 0.0, heading, PORT_MARGIN, row))
    x = start
    for kind, colour, size, text in entries:
        width = 17 + legend_metrics.horizontalAdvance(text) + 16
        if x + width > WIDTH - MARGIN and x > start:
            row += 1
            x = start
        placed.append((kind, colour, size, text, x, row))
        x += width
    row += 1

# PAGE
scale = (WIDTH - PORT_MARGIN - MARGIN) / (die[2] - die[0])
die_height = (die[3] - die[1]) * scale
height = int(MARGIN + die_height + MARGIN + row * ROW_HEIGHT + MARGIN)


def to_page(x, y):
    return pya.QPointF(PORT_MARGIN + (x - die[0]) * scale, MARGIN + die_height - (y - die[1]) * scale)


def page_rect(box):
    low = to_page(box[0], box[1])
    high = to_page(box[2], box[3])
    return pya.QRectF(low.x, high.y, high.x - low.x, low.y - high.y)


def pen(colour, width):
    return pya.QPen(pya.QBrush(colour), width)


NO_PEN = pen(pya.QColor(0, 0, 0, 0), 0.0)
NO_BRUSH = pya.QBrush(pya.QColor(0, 0, 0, 0))


def marker(painter, kind, centre, size, colour):
    painter.setPen(pen(pya.QColor(30, 30, 30), 0.7))
    painter.setBrush(pya.QBrush(colour))
    if kind == "gate":
        points = [pya.QPointF(centre.x, centre.y - size), pya.QPointF(centre.x + size, centre.y),
                  pya.QPointF(centre.x, centre.y + size), pya.QPointF(centre.x - size, centre.y)]
        painter.drawPolygon(pya.QPolygonF(points))
    elif kind == "mux":
        painter.drawRect(pya.QRectF(centre.x - size, centre.y - size, 2 * size, 2 * size))
    elif kind == "load":
        painter.setPen(pen(colour, 1.5))
        painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255)))
        painter.drawEllipse(centre, size, size)
    elif kind == "sram_pin":
        points = [pya.QPointF(centre.x, centre.y - size), pya.QPointF(centre.x + size, centre.y + size * 0.8),
                  pya.QPointF(centre.x - size, centre.y + size * 0.8)]
        painter.drawPolygon(pya.QPolygonF(points))
    elif kind == "register":
        painter.setPen(NO_PEN)
        painter.drawEllipse(centre, size, size)
    elif kind == "port":
        painter.drawRect(pya.QRectF(centre.x - size, centre.y - size * 0.6, 2 * size, 1.2 * size))
    else:
        painter.drawEllipse(centre, size, size)


picture = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
picture.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(picture)
painter.setRenderHint(pya.QPainter.Antialiasing, True)

# MACROS AND DIE
font = pya.QFont(FONT)
font.setPixelSize(12)
metrics = pya.QFontMetrics(font)
painter.setFont(font)
for name, master, box in macros:
    painter.setPen(pen(pya.QColor(90, 90, 90), 1.2))
    painter.setBrush(pya.QBrush(pya.QColor(244, 244, 244)))
    painter.drawRect(page_rect(box))
    scope = name.rsplit("/u_macro", 1)[0].split("/", 1)
    middle = to_page((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    painter.setPen(pya.QColor(130, 130, 130))
    top = middle.y - len(scope) * metrics.height() / 2 + metrics.ascent()
    for index, text in enumerate(scope):
        left = middle.x - metrics.horizontalAdvance(text) / 2
        painter.drawText(pya.QPointF(left, top + index * metrics.height()), text)
painter.setPen(pen(pya.QColor(0, 0, 0), 1.5))
painter.setBrush(NO_BRUSH)
painter.drawRect(page_rect(die))

# REGISTERS
for clock, x, y in registers:
    marker(painter, "register", to_page(x, y), 1.5, REGISTER_COLOURS[clock])

# TREE
# Leaves first, so that the trunk lines stay on top.
for clock, level, x0, y0, x1, y1 in sorted(edges, key=lambda edge: -edge[1]):
    depth = level - min(levels[clock] or [level])
    painter.setPen(pen(level_colour(clock, level, 220), max(0.7, 2.6 - 0.25 * depth)))
    painter.drawLine(to_page(x0, y0), to_page(x1, y1))
# Gates and muxes go on top of the buffers around them.
on_top = ("gate", "mux")
for name, master, clock, level, loads, x, y in sorted(cells, key=lambda cell: (cell_kind(cell[1], cell[4]) in on_top, -cell[3])):
    kind = cell_kind(master, loads)
    size = 7.0 if kind in on_top else cell_size(clock, level)
    marker(painter, kind, to_page(x, y), size, level_colour(clock, level))
for name, pin, x, y in sram_pins:
    marker(painter, "sram_pin", to_page(x, y), 5.0, pya.QColor(0, 0, 0))

# PORTS
painter.setFont(legend_font)

# A west port is labelled outside the die. Labels alternate above and below, since the clock ports
# sit next to each other.
for index, (name, x, y) in enumerate(sorted(ports, key=lambda port: -port[2])):
    point = to_page(x, y)
    marker(painter, "port", point, 5.0, pya.QColor(0, 0, 0))
    label_y = point.y - 4 if index % 2 == 0 else point.y + 4 + legend_metrics.ascent()
    label_x = point.x - 8 - legend_metrics.horizontalAdvance(name) if x - die[0] < 5.0 else point.x + 8
    painter.setPen(pya.QColor(0, 0, 0))
    painter.drawText(pya.QPointF(label_x, label_y), name)

# LEGEND
top = MARGIN + die_height + MARGIN
for kind, colour, size, text, x, row in placed:
    y = top + row * ROW_HEIGHT
    if kind != "heading":
        marker(painter, kind, pya.QPointF(x + 7, y + 11), size, colour)
        x += 17
    painter.setPen(pya.QColor(0, 0, 0))
    painter.drawText(pya.QPointF(x, y + 4 + legend_metrics.ascent()), text)

painter.end()
if not picture.save(image, "PNG"):
    raise RuntimeError(f"{image} not written")

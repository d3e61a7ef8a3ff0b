import re

import pya

# Legend order. Small groups are drawn last and at least MIN_SIZE pixels wide, so that a few dozen
# cells still show at this scale.
UNITS = [
    ("regs", 0x1f77b4, "configuration registers (u_regs)"),
    ("axil", 0x17becf, "AXI4-Lite slave (u_axil)"),
    ("clocks", 0x00d9a0, "clock generator, resets, sequencer input"),
    ("tone", 0xff7f0e, "tone (u_tone)"),
    ("noise", 0x2ca02c, "noise (u_noise)"),
    ("biquad", 0xd62728, "biquad (u_biquad)"),
    ("sdm", 0x9467bd, "modulator (u_sdm)"),
    ("linearizer", 0x8c564b, "linearizer (u_linearizer)"),
    ("channel", 0xbcbd22, "channel control and sine table port"),
    ("clock_tree", 0x000000, "clock tree (buffers, gates, muxes)"),
    ("hold", 0xe7298a, "hold buffers outside the units"),
    ("repair", 0xf2c200, "repair buffers outside the units"),
    ("port", 0x393b79, "port buffers"),
    ("tap", 0xe0e0e0, "taps and antenna diodes"),
    ("other", 0x7f7f7f, "other"),
    ("spare", 0x6a3d9a, "spare cells"),
]
SMALL = {"repair", "port", "hold", "clocks", "clock_tree", "other", "spare"}

# The spare pool over the placed cells
if globals().get("legend") == "spares":
    UNITS = [
        ("logic", 0xd9d9d9, "placed cells"),
        ("tap", 0xf0f0f0, "taps and antenna diodes"),
        ("spare_tie", 0x000000, "spare group tie cells"),
        ("spare_free", 0x1f77b4, "free spare cells"),
        ("spare_clocked", 0x2ca02c, "free clocked spare flops"),
        ("spare_used", 0xd62728, "spare cells in use"),
    ]
    SMALL = {"spare_tie", "spare_free", "spare_clocked", "spare_used"}
MIN_SIZE = 2.5
WIDTH = int(globals().get("width", 1200))
MARGIN = 12
ROW_HEIGHT = 22
FONT = "DejaVu Sans"

# DATA
die = None
macros = []
cells = {unit: [] for unit, _, _ in UNITS}
with open(data) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros.append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
        elif fields[0] == "cell":
            cells.setdefault(fields[1], []).append([float(value) for value in fields[2:6]])
if die is None:
    raise RuntimeError(f"no die line in {data}")
unknown = [unit for unit in cells if unit not in {entry[0] for entry in UNITS}]
if unknown:
    raise RuntimeError(f"units without a colour in {data}: {' '.join(unknown)}")

# PAGE
scale = (WIDTH - 2 * MARGIN) / (die[2] - die[0])
die_height = (die[3] - die[1]) * scale
rows = (len(UNITS) + 1) // 3
height = int(MARGIN + die_height + MARGIN + rows * ROW_HEIGHT + MARGIN)


def to_page(x, y):
    return MARGIN + (x - die[0]) * scale, MARGIN + die_height - (y - die[1]) * scale


def page_rect(box, minimum=0.0):
    x0, y1 = to_page(box[0], box[1])
    x1, y0 = to_page(box[2], box[3])
    box_width = max(x1 - x0, minimum)
    box_height = max(y1 - y0, minimum)
    return pya.QRectF((x0 + x1 - box_width) / 2, (y0 + y1 - box_height) / 2, box_width, box_height)


def colour(value):
    return pya.QColor((value >> 16) & 0xff, (value >> 8) & 0xff, value & 0xff)


picture = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
picture.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(picture)

# CELLS
painter.setPen(pya.QColor(0, 0, 0, 0))
painter.setRenderHint(pya.QPainter.Antialiasing, False)
for unit, value, _ in sorted(UNITS, key=lambda entry: (entry[0] != "tap", entry[0] in SMALL)):
    painter.setBrush(pya.QBrush(colour(value)))
    minimum = MIN_SIZE if unit in SMALL else 0.0
    for box in cells.get(unit, []):
        painter.drawRect(page_rect(box, minimum))
painter.setRenderHint(pya.QPainter.Antialiasing, True)

# MACROS AND DIE
font = pya.QFont(FONT)
font.setPixelSize(12)
painter.setFont(font)
metrics = pya.QFontMetrics(font)
for name, master, box in macros:
    rect = page_rect(box)
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(60, 60, 60)), 1.5))
    painter.setBrush(pya.QBrush(pya.QColor(242, 242, 242)))
    painter.drawRect(rect)
    scope = name.rsplit("/u_macro", 1)[0].split("/", 1)
    organisation = re.search(r"_(\d+x\d+)_", master)
    lines = scope + [f"SRAM {organisation.group(1)}" if organisation else master]
    painter.setPen(pya.QColor(40, 40, 40))
    x, y = to_page((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    top = y - len(lines) * metrics.height() / 2 + metrics.ascent()
    for index, text in enumerate(lines):
        painter.drawText(pya.QPointF(x - metrics.horizontalAdvance(text) / 2, top + index * metrics.height()), text)
painter.setBrush(pya.QBrush(pya.QColor(0, 0, 0, 0)))
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(0, 0, 0)), 1.5))
painter.drawRect(page_rect(die))

# LEGEND
font = pya.QFont(FONT)
font.setPixelSize(13)
painter.setFont(font)
metrics = pya.QFontMetrics(font)
column_width = (WIDTH - 2 * MARGIN) / 3
legend = [entry for entry in UNITS if entry[0] != "other" or cells.get("other")]
for index, (unit, value, label) in enumerate(legend):
    x = MARGIN + (index // rows) * column_width
    y = MARGIN + die_height + MARGIN + (index % rows) * ROW_HEIGHT
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(60, 60, 60)), 0.8))
    painter.setBrush(pya.QBrush(colour(value)))
    painter.drawRect(pya.QRectF(x, y + 3, 14, 14))
    painter.setPen(pya.QColor(0, 0, 0))
    painter.drawText(pya.QPointF(x + 20, y + 3 + metrics.ascent()), f"{label}  {len(cells.get(unit, [])):,}")

painter.end()
if not picture.save(image, "PNG"):
    raise RuntimeError(f"{image} not written")

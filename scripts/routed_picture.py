# Routed layout picture by unit
#
# Run by KLayout: klayout -zz -rd dump=FILE -rd png=FILE -r scripts/routed_picture.py

import os
import re
import struct
import sys
import zlib
from collections import Counter

import pya

WIDTH = 1200

UNITS = [
    ("u_dispatch", "dispatch", 0x1f77b4),
    ("u_agen", "agen", 0x17becf),
    ("u_coalesce", "coalesce", 0x9edae5),
    ("u_probe", "probe", 0xff7f0e),
    ("u_replay", "replay", 0xd62728),
    ("u_extract", "extract", 0x2ca02c),
    ("u_xbar", "xbar", 0xbcbd22),
    ("u_merge", "merge", 0x9467bd),
    ("u_retire", "retire", 0x8c564b),
    ("u_apb", "apb", 0xe377c2),
    ("top", "vlu top level", 0x4a5a6a),
    ("clock", "clock tree", 0x202020),
    ("buffer", "repair and hold buffers", 0xc8c8c8),
]
COLOURS = {key: colour for key, _, colour in UNITS}

BUFFER_NAME = re.compile(r"(hold|place|input|output|wire|load_slew|rebuffer|split|max_cap|fanout|scan_\w+_buffer)\d*$")
CLOCK_NAME = re.compile(r"(clkbuf|clkload|delaybuf|clknet)_")
UNNAMED = re.compile(r"_\d+_$")


def fail(message):
    print(f"routed_picture: {message}", file=sys.stderr)
    sys.exit(1)


def own_label(name):
    head = name.split(".")[0]
    if head in COLOURS:
        return head
    if CLOCK_NAME.match(name):
        return "clock"
    if BUFFER_NAME.match(name):
        return "buffer"
    if UNNAMED.match(name):
        return None
    return "top"


def mix(colour, weight):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [int(255 - weight * (255 - value)) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# Read the dump
if "dump" not in globals() or "png" not in globals():
    fail("usage: klayout -zz -rd dump=FILE -rd png=FILE -r scripts/routed_picture.py")
if not os.path.isfile(dump) or not os.access(dump, os.R_OK):
    fail(f"cannot read {dump}")
die = core = None
cells = {}
macros = []
pins = []
nets = []
with open(dump) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind in ("die", "core"):
            box = pya.DBox(*[float(value) for value in fields[1:5]])
            if kind == "die":
                die = box
            else:
                core = box
        elif kind in ("flop", "logic"):
            cells[fields[1]] = pya.DBox(*[float(value) for value in fields[2:6]])
        elif kind == "macro":
            macros.append((fields[1], pya.DBox(*[float(value) for value in fields[2:6]])))
        elif kind == "pin":
            pins.append(pya.DBox(*[float(value) for value in fields[2:6]]))
        elif kind == "net":
            nets.append(fields[2:])
        elif kind != "tap":
            fail(f"unparsed line in {dump}: {line.strip()}")
if die is None or core is None or not cells or not macros:
    fail(f"{dump} lacks the die, the core, the cells or the macros")
print(f"routed_picture: read {len(cells)} cells, {len(macros)} macros, {len(pins)} pins, {len(nets)} nets")

# Label cells by the first level of their names
labels = {name: own_label(name) for name in cells}
neighbours = {name: [] for name, label in labels.items() if label is None}
for members in nets:
    for name in members:
        if name in neighbours:
            neighbours[name].extend(member for member in members if member != name)

# Give each unnamed cell the commonest unit among its labelled neighbours, a ring at a time
for _ in range(50):
    changes = {}
    for name, others in neighbours.items():
        votes = Counter(labels.get(other) for other in others)
        for neutral in (None, "clock", "buffer"):
            votes.pop(neutral, None)
        if votes:
            changes[name] = votes.most_common(1)[0][0]
    if not changes:
        break
    for name in changes:
        labels[name] = changes[name]
        del neighbours[name]
print(f"routed_picture: {len(neighbours)} cells left without a unit")
for name in neighbours:
    labels[name] = "top"

# Build the picture as a layout
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


# Merge each unit's cells and close the gaps between them, so that units read as areas.
# Clock tree and buffer cells are drawn as placed and on top, because they sit in every unit.
closing = 0.6
regions = {key: pya.Region() for key in COLOURS}
for name, box in cells.items():
    regions[labels[name]].insert(pya.Box.from_dbox(box * (1 / layout.dbu)))
counts = Counter(labels.values())
for key, region in regions.items():
    grow = int(closing / layout.dbu)
    region.merge()
    if key not in ("clock", "buffer"):
        region = region.sized(grow).sized(-grow)
    top.shapes(layer(key)).insert(region)
    print(f"routed_picture: {key:10s} {counts[key]:6d} cells")

# Name each unit in the window that holds most of its cells
generator = pya.TextGenerator.default_generator()
step = 1.0
columns = int(die.width() / step) + 1
rows = int(die.height() / step) + 1
for key, title, _ in UNITS:
    if key in ("top", "clock", "buffer") or counts[key] < 1000:
        continue
    area = [[0.0] * (columns + 1) for _ in range(rows + 1)]
    for name, box in cells.items():
        if labels[name] == key:
            column = int((box.center().x - die.left) / step) + 1
            row = int((box.center().y - die.bottom) / step) + 1
            area[row][column] += box.area()
    for row in range(1, rows + 1):
        for column in range(1, columns + 1):
            area[row][column] += area[row - 1][column] + area[row][column - 1] - area[row - 1][column - 1]
    letters = generator.text(title, layout.dbu, 3.0)
    span_x = max(int(24.0 / step), int(letters.bbox().width() * layout.dbu / step) + 3)
    span_y = int(16.0 / step)
    best = None
    for row in range(span_y, rows + 1):
        for column in range(span_x, columns + 1):
            total = area[row][column] - area[row - span_y][column] - area[row][column - span_x] + area[row - span_y][column - span_x]
            if best is None or total > best[0]:
                best = (total, column, row)
    centre = pya.DPoint(die.left + (best[1] - span_x / 2) * step, die.bottom + (best[2] - span_y / 2) * step)
    shape = letters.bbox()
    letters.move(int(centre.x / layout.dbu) - shape.center().x, int(centre.y / layout.dbu) - shape.center().y)
    top.shapes(layer("label")).insert(letters.bbox().enlarged(int(0.8 / layout.dbu), int(0.8 / layout.dbu)))
    top.shapes(layer("text")).insert(letters)

# Draw the macros with their unit and bank
for name, box in macros:
    unit = name.split(".")[0]
    bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    half = re.search(r"u_sram_(lo|hi)", name)
    text = f"{unit[2:]} {bank.group(1) if bank else '?'}" + (f" {half.group(1)}" if half else "")
    top.shapes(layer(("macro", unit))).insert(pya.Box.from_dbox(box * (1 / layout.dbu)))
    letters = generator.text(text, layout.dbu, 3.6)
    letters.transform(pya.Trans(pya.Trans.R90, 0, 0))
    shape = letters.bbox()
    centre = box.center()
    letters.move(int(centre.x / layout.dbu) - shape.center().x, int(centre.y / layout.dbu) - shape.center().y)
    top.shapes(layer("text")).insert(letters)

# Draw the pins a little enlarged, and the die and core outlines
for box in pins:
    top.shapes(layer("pin")).insert(pya.Box.from_dbox(box.enlarged(0.25, 0.25) * (1 / layout.dbu)))
top.shapes(layer("die")).insert(pya.Box.from_dbox(die * (1 / layout.dbu)))
top.shapes(layer("core")).insert(pya.Box.from_dbox(core * (1 / layout.dbu)))

# Draw the legend under the die
legend_columns = 5
row_pitch = 5.0
column_pitch = die.width() / legend_columns
swatch = 3.0
for index, (key, title, _) in enumerate(UNITS):
    x = die.left + (index % legend_columns) * column_pitch
    y = die.bottom - 5.0 - (index // legend_columns + 1) * row_pitch
    top.shapes(layer(key)).insert(pya.Box.from_dbox(pya.DBox(x, y, x + swatch, y + swatch) * (1 / layout.dbu)))
    letters = generator.text(title, layout.dbu, 3.0)
    letters.move(int((x + swatch + 1.2) / layout.dbu), int((y + 0.2) / layout.dbu))
    top.shapes(layer("text")).insert(letters)
legend_bottom = die.bottom - 5.0 - (len(UNITS) + legend_columns - 1) // legend_columns * row_pitch - 1.0

# Set the colours and draw
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()


def show(key, fill, frame, dither=0, width=1):
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[key]).layer}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)


for key, _, colour in UNITS:
    if key not in ("clock", "buffer"):
        show(key, colour, colour)
show("buffer", COLOURS["buffer"], COLOURS["buffer"])
show("clock", COLOURS["clock"], COLOURS["clock"])
for key in layers:
    if isinstance(key, tuple):
        colour = COLOURS.get(key[1], 0x808080)
        show(key, mix(colour, 0.25), 0x000000, width=2)
show("label", 0xffffff, 0x000000)
show("text", 0x000000, 0x000000)
show("pin", 0x000000, 0x000000)
show("core", 0x808080, 0x808080, dither=1)
show("die", 0x000000, 0x000000, dither=1, width=2)

margin = 2.0
target = pya.DBox(die.left - margin, legend_bottom - margin, die.right + margin, die.top + margin)
height = int(round(WIDTH * target.height() / target.width()))
view.save_image_with_options(png, WIDTH, height, 0, 1, 0, target, False)
if not os.path.isfile(png) or os.path.getsize(png) == 0:
    fail(f"no picture written to {png}")

# Name the generator in a text chunk after the header
with open(png, "rb") as handle:
    image = handle.read()
if image[12:16] != b"IHDR":
    fail(f"{png} is not a PNG file")
body = b"tEXtSoftware\0scripts/routed_picture.py from " + os.path.basename(dump).encode()
chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
header_end = 8 + 12 + struct.unpack(">I", image[8:12])[0]
with open(png, "wb") as handle:
    handle.write(image[:header_end] + chunk + image[header_end:])
print(f"routed_picture: wrote {png} ({WIDTH} x {height} pixels, {os.path.getsize(png)} bytes)")
sys.exit(0)

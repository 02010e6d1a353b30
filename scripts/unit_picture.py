import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

map_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

# UNITS, IN DATA-FLOW ORDER
units = [
    ("ingest", "ingest", "#d62728"),
    ("reader", "reader", "#ff7f0e"),
    ("channelizer", "channelizer", "#e6c229"),
    ("bank", "symbol bank", "#8c564b"),
    ("fft", "FFT", "#2ca02c"),
    ("correlator", "correlator", "#1f77b4"),
    ("loop", "loop unit", "#9467bd"),
    ("ring", "ring and registers", "#17becf"),
    ("antenna_bus", "antenna bus", "#e377c2"),
    ("clocking", "clocks and resets", "#404040"),
    ("other", "unassigned", "#c7c7c7"),
]
short_names = {
    "fakeregfile_64x64": "FIFO",
    "fakeram_256x128": "bank",
    "fakeram7_256x256": "result",
    "fakeram_256x64": "weights",
}

# MAP
die = None
macros = []
bus = []
cells = []
with open(map_file) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"unit_picture: FAIL, {map_file}:{number} is not a map line: {line.strip()}")
        kind, name = fields[0], fields[1]
        box = [float(value) for value in fields[2:]]
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append((name, box))
        elif kind == "bus":
            bus.append(box)
        elif kind == "cell":
            cells.append((name, box))
        else:
            sys.exit(f"unit_picture: FAIL, {map_file}:{number} has an unknown kind {kind}")
known = {key for key, _, _ in units}
for name, _ in cells:
    if name not in known:
        sys.exit(f"unit_picture: FAIL, unit {name} has no colour")
if die is None or not cells or not macros:
    sys.exit(f"unit_picture: FAIL, {map_file} lacks the die, the cells or the macros")

# Single cells are far below a pixel, so the picture is drawn on a 1 um grid,
# each square in the colour of the unit with most cell area in it.
grid = 1.0
area = defaultdict(lambda: defaultdict(float))
for name, (x0, y0, x1, y1) in cells:
    square = (int((x0 + x1) / 2 / grid), int((y0 + y1) / 2 / grid))
    area[square][name] += (x1 - x0) * (y1 - y0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ssbm")
um = 1000

layers = {}
for key, _, _ in units:
    layers[key] = layout.layer(db.LayerInfo(len(layers) + 1, 0, key))
regions = defaultdict(db.Region)
for (column, row), shares in area.items():
    if sum(shares.values()) < 0.15 * grid * grid:
        continue
    winner = max(shares, key=shares.get)
    regions[winner].insert(db.Box(int(column * grid * um), int(row * grid * um),
                                  int((column + 1) * grid * um), int((row + 1) * grid * um)))
for key, region in regions.items():
    top.shapes(layers[key]).insert(region.merged())

# MACROS, BUS AND OUTLINE
outline = layout.layer(db.LayerInfo(100, 0, "outline"))
top.shapes(outline).insert(db.Box(*[int(value * um) for value in die]))

macro_layer = layout.layer(db.LayerInfo(101, 0, "macros"))
label_layer = layout.layer(db.LayerInfo(102, 0, "labels"))
for master, (x0, y0, x1, y1) in macros:
    top.shapes(macro_layer).insert(db.Box(int(x0 * um), int(y0 * um), int(x1 * um), int(y1 * um)))
    if x1 - x0 < 12:
        continue
    text = db.Text(short_names.get(master, master), db.Trans(int((x0 + x1) / 2 * um), int((y0 + y1) / 2 * um)))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)

# The bus is shown as the frame around the spans of its nets, pin to pin, so that
# its channel shows without the routing.
bus_layer = layout.layer(db.LayerInfo(103, 0, "antenna bus"))
spans = db.Region()
for x0, y0, x1, y1 in bus:
    spans.insert(db.Box(int(x0 * um), int(y0 * um), int(x1 * um), int(y1 * um)))
channel = spans.bbox()
top.shapes(bus_layer).insert(channel)

# LEGEND
# Rows of four under the die, the units in data-flow order, then the macros
# and the bus channel.
entries = [(layers[key], label) for key, label, _ in units] + [(macro_layer, "SRAM macros"), (bus_layer, "antenna bus channel")]
row_height = 8.0
swatch = 5.0
columns = 4
rows = (len(entries) + columns - 1) // columns
column_width = (die[2] - die[0]) / columns
for index, (layer, label) in enumerate(entries):
    x = die[0] + (index % columns) * column_width
    y = die[1] - (index // columns + 1) * row_height - 1.0
    top.shapes(layer).insert(db.Box(int(x * um), int(y * um), int((x + swatch) * um), int((y + swatch) * um)))
    text = db.Text(label, db.Trans(int((x + swatch + 1.5) * um), int((y + swatch / 2) * um)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "3")
view.set_config("text-font", "2")
view.set_config("text-point-mode", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

def show(layer_index, fill, frame, pattern, width=1, transparent=False):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer_index).layer}/0@1"
    node.fill_color = int(fill.lstrip("#"), 16)
    node.frame_color = int(frame.lstrip("#"), 16)
    node.dither_pattern = pattern
    node.width = width
    node.transparent = transparent
    view.insert_layer(view.end_layers(), node)

# Solid fill for the units, a light fill with a frame for the macros and a
# bare frame for the bus channel, which lies over everything.
for key, _, colour in units:
    show(layers[key], colour, colour, 0)
show(macro_layer, "#e8e8e8", "#000000", 0, 2)
show(bus_layer, "#c0007a", "#c0007a", 1, 3)
show(outline, "#000000", "#000000", 1, 2)
show(label_layer, "#000000", "#000000", 0)

legend_height = rows * row_height + 3
view.zoom_box(db.DBox(die[0] - 2, die[1] - legend_height, die[2] + 2, die[3] + 2))
height = int(width * (die[3] - die[1] + legend_height + 2) / (die[2] - die[0] + 4))
view.save_image(png_file, width, height)
print(f"unit_picture: {len(cells)} cells on {len(area)} squares of {grid} um, "
      f"{len(macros)} macros, {len(bus)} bus nets, written to {png_file}")

import sys

import klayout.db as db
import klayout.lay as lay

usage_file, png_file = sys.argv[1], sys.argv[2]
window = [float(value) for value in sys.argv[3].split(",")]
layers_shown = sys.argv[4].split(",") if len(sys.argv) > 4 else ["M5", "M6", "M7"]
width = 600

# USAGE
# Each GCell takes the highest ratio of demand to capacity over the layers shown.
step = None
macros = []
ratio = {}
with open(usage_file) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[0] == "step_um":
            step = float(fields[1])
        elif fields[0] == "macro":
            macros.append((fields[1], [int(value) / 1000 for value in fields[2:6]]))
        elif fields[0] == "gcell":
            layer, column, row, used, capacity = fields[1], int(fields[2]), int(fields[3]), int(fields[4]), float(fields[5])
            if layer not in layers_shown:
                continue
            value = used / capacity if capacity > 0.5 else (2.0 if used else 0.0)
            ratio[column, row] = max(ratio.get((column, row), 0.0), value)
        else:
            sys.exit(f"groute_usage_picture: FAIL, {usage_file}:{number} is not a usage line")
if step is None or not ratio:
    sys.exit(f"groute_usage_picture: FAIL, {usage_file} has no grid or no GCell for {layers_shown}")

bins = [
    (0.25, "#f0f0f0", "under 25%"),
    (0.50, "#9ecae1", "25 to 50%"),
    (0.75, "#3182bd", "50 to 75%"),
    (1.00, "#fd8d3c", "75 to 100%"),
    (1e9, "#d7301f", "over capacity"),
]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("usage")
um = 1000
bin_layers = [layout.layer(db.LayerInfo(index + 1, 0)) for index in range(len(bins))]
regions = [db.Region() for _ in bins]
x0, y0, x1, y1 = window
for (column, row), value in ratio.items():
    left, bottom = column * step, row * step
    if left + step < x0 or left > x1 or bottom + step < y0 or bottom > y1:
        continue
    index = next(index for index, (limit, _, _) in enumerate(bins) if value < limit)
    regions[index].insert(db.Box(int(left * um), int(bottom * um), int((left + step) * um), int((bottom + step) * um)))
for layer, region in zip(bin_layers, regions):
    top.shapes(layer).insert(region.merged())

# MACROS AND LEGEND
macro_layer = layout.layer(db.LayerInfo(100, 0))
label_layer = layout.layer(db.LayerInfo(101, 0))
for master, (mx0, my0, mx1, my1) in macros:
    top.shapes(macro_layer).insert(db.Box(int(mx0 * um), int(my0 * um), int(mx1 * um), int(my1 * um)))
row_height = (y1 - y0) / 30
for index, (layer, (_, _, label)) in enumerate(zip(bin_layers, bins)):
    x = x0 + index * (x1 - x0) / len(bins)
    y = y0 - 2 * row_height
    top.shapes(layer).insert(db.Box(int(x * um), int(y * um), int((x + row_height) * um), int((y + row_height) * um)))
    text = db.Text(label, db.Trans(int((x + 1.3 * row_height) * um), int((y + row_height / 2) * um)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)
title = db.Text(f"global route demand over capacity, worst of {', '.join(layers_shown)}, "
                f"GCell {step:.2f} um, macros framed",
                db.Trans(int(x0 * um), int((y0 - 3.5 * row_height) * um)))
top.shapes(label_layer).insert(title)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", f"{row_height * 0.6:.2f}")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer, (_, colour, _) in zip(bin_layers, bins):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = node.frame_color = int(colour.lstrip("#"), 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for layer, pattern in ((macro_layer, 1), (label_layer, 0)):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = node.frame_color = 0
    node.dither_pattern = pattern
    node.width = 2
    view.insert_layer(view.end_layers(), node)
view.zoom_box(db.DBox(x0 - 1, y0 - 4.5 * row_height, x1 + 1, y1 + 1))
height = int(width * (y1 - y0 + 5.5 * row_height) / (x1 - x0 + 2))
view.save_image(png_file, width, height)
counts = [sum(1 for value in ratio.values() if low <= value < high)
          for low, high in zip([0] + [limit for limit, _, _ in bins[:-1]], [limit for limit, _, _ in bins])]
print(f"groute_usage_picture: window {window}, GCells per bin {counts} (whole die), written to {png_file}")

"""Draws the top's floorplan from scripts/lane_picture.tcl's CSV: outlines of the die, slices and SRAMs, the lane
boundaries, and the cells coloured by unit."""
import csv
import sys

import klayout.db as db
import klayout.lay as lay

csv_path, png_path = sys.argv[1], sys.argv[2]
width, height = int(sys.argv[3]), int(sys.argv[4])

COLOURS = {
    "other": 0xc8c8c8,
    "lane0": 0x1f77b4,
    "lane1": 0x2ca02c,
    "lane2": 0x9467bd,
    "lane3": 0xff7f0e,
    "centre": 0xd62728,
    "loop_port": 0x17becf,
}
OUTLINES = {"die": 0x000000, "slice": 0x404040, "sram": 0x8c564b, "lane": 0x000000}

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("phase_detector")
layers = {}
for index, name in enumerate(list(COLOURS) + list(OUTLINES)):
    layers[name] = layout.layer(index + 1, 0)

rows = list(csv.DictReader(open(csv_path)))
if not rows:
    sys.exit(f"lane_picture: no rows in {csv_path}")
slices = []
for row in rows:
    box = db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
    kind = row["kind"]
    if kind not in layers:
        sys.exit(f"lane_picture: unknown kind {kind}")
    top.shapes(layers[kind]).insert(box)
    if kind == "slice":
        slices.append(box)
    if kind == "die":
        die = box

# Lane boundaries halfway between slices, from the row's top to the die's north edge
slices.sort(key=lambda box: box.left)
for west, east in zip(slices, slices[1:]):
    x = (west.right + east.left) / 2
    top.shapes(layers["lane"]).insert(db.DPath([db.DPoint(x, west.top), db.DPoint(x, die.top)], 4.0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    colour = COLOURS.get(name, OUTLINES.get(name))
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if name in COLOURS else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, width, height)
print(f"written {png_path}")

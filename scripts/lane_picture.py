"""Draws the lanes' cells by part over the placed block.

$PYTHON_EXE scripts/lane_picture.py PLACEMENT.csv CELLS.csv PICTURE.png
(PLACEMENT.csv from dump_placement.tcl, CELLS.csv from lane_clusters.py)
"""
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

BACKGROUND = 0xdddddd
MACRO = 0x7f7f7f
COLOURS = {
    ("0", "front"): 0xd62728, ("0", "multiplier"): 0xff7f0e, ("0", "twiddle"): 0x8c564b,
    ("1", "front"): 0x1f77b4, ("1", "multiplier"): 0x17becf, ("1", "twiddle"): 0x9467bd,
}
FRONT = ("input", "products", "accumulators", "holding")
MULTIPLIER = ("multiply 1", "multiply 2", "peak")


def fail(message):
    print("PICTURE FAIL " + message)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: lane_picture.py PLACEMENT.csv CELLS.csv PICTURE.png")
placement, cells, target = sys.argv[1:]
for path in (placement, cells):
    if not os.path.isfile(path):
        fail("missing " + path)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tpc")
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[name])


# every cell in grey, the macros darker
with open(placement) as rows:
    for row in rows:
        unit, *numbers = row.strip().split(",")
        x0, y0, x1, y1 = (int(n) for n in numbers)
        if unit == "die":
            shapes("background")
            continue
        shapes("macro" if unit == "macro" else "background").insert(db.Box(x0, y0, x1, y1))

# lane cells by lane and part, as boxes of one site row around their centres
with open(cells, newline="") as handle:
    for row in csv.DictReader(handle):
        part = row["part"]
        group = "front" if part in FRONT else "multiplier" if part in MULTIPLIER else "twiddle" if part == "twiddle" else None
        if group is None:
            continue
        x, y = int(float(row["x_um"]) * 1000), int(float(row["y_um"]) * 1000)
        shapes((row["lane"], group)).insert(db.Box(x - 300, y - 135, x + 300, y + 135))

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for name, layer in layers.items():
    colour = {"background": BACKGROUND, "macro": MACRO}.get(name, COLOURS.get(name))
    props = lay.LayerPropertiesNode()
    props.source = f"{layer + 1}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(target, 640, 500)
print("wrote " + target)

# ============================================================================
# layout_picture.py: render outline boxes of a placed level as PNG
# ============================================================================

# Usage: $PYTHON_EXE scripts/layout_picture.py BOXES PNG WIDTH
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
for index, kind in enumerate(["die", "block", "macro", "cell", "flop", "pin"]):
    layers[kind] = layout.layer(index + 1, 0)

with open(boxes_path) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

view = lay.LayoutView()
view.load_layout_from_layout = None
index = view.create_layout(False)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

# ---------------------------------------------------------------- colours
colours = {"die": 0x404040, "block": 0x3070c0, "macro": 0xd08020, "cell": 0x40a040, "flop": 0xa04080, "pin": 0xe02020}
for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[kind] + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind in ("cell", "flop", "pin") else (1 if kind == "die" else 5)
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
die = top.bbox()
height = int(width * die.height() / max(die.width(), 1)) + 1
view.save_image(png_path, width, height)

# Draws the boxes written by layout_boxes.tcl into a PNG.
# Usage: klayout -zz -r scripts/layout_png.py -rd boxes=FILE -rd png=FILE
import pya

# LAYERS
# Kind, layer number, fill colour, drawing order.
kinds = [
    ("die", 1, 0xf4f4f4),
    ("partition", 2, 0xc8d8f0),
    ("cell", 3, 0x8fb08f),
    ("flop", 4, 0x3d6f9e),
    ("gate", 5, 0xd02020),
    ("macro", 6, 0xd09040),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
indices = {}
for name, number, _ in kinds:
    indices[name] = layout.layer(pya.LayerInfo(number, 0, name))

with open(globals()["boxes"]) as stream:
    for line in stream:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(indices[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("layout").cell_index(), index)
for name, number, colour in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour if name != "die" else 0x404040
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 1200, 620)
print("wrote", globals()["png"])

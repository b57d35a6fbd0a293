# Draws a GDS into a PNG with KLayout's default colours: every layer, or only
# the GDS layer numbers given (say the routing metals, layers=20,30,40).
# Usage: klayout -zz -r scripts/gds_png.py -rd gds=FILE -rd png=FILE
#          [-rd width=PIXELS] [-rd layers=N,N,...]
import pya

gds = globals()["gds"]
png = globals()["png"]
width = int(globals().get("width", "2400"))
shown = globals().get("layers", "")
shown = {int(number) for number in shown.split(",") if number}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
if shown:
    for node in view.each_layer():
        node.visible = node.source_layer in shown
view.max_hier()
view.zoom_fit()
box = view.cellview(index).cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"gds_png: {png}, {width} x {height} pixels, {box.width():.1f} x {box.height():.1f} um")

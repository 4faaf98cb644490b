# Picture of metal spacing markers on a layout window
#
#   klayout -zz -rd gds=build/top/final.gds -rd markers=build/own/spacing_top/M3.txt \
#       -rd window=195,150,225,180 -rd out=picture.png -r scripts/spacing_png.py
#
# Draws M2 to M4 and their vias in the window (x0,y0,x1,y1 in um), and each marker of the table
# (scripts/metal_spacing.py) as a red square 0.4 um wide around its box, so that it shows at the
# window's scale.

import pya

gds_file = globals()["gds"]
marker_file = globals()["markers"]
out_file = globals()["out"]
window = [float(value) for value in globals()["window"].split(",")]
width = int(globals().get("width", "1600"))

view = pya.LayoutView()
index = view.load_layout(gds_file, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.cellview(index).layout()
top = layout.top_cell()

marker_layer = layout.layer(255, 0)
count = 0
with open(marker_file) as table:
    for line in table:
        if line.startswith("#") or not line.strip():
            continue
        fields = [float(field) for field in line.split()[:5]]
        x = (fields[1] + fields[3]) / 2
        y = (fields[2] + fields[4]) / 2
        top.shapes(marker_layer).insert(pya.DBox(x - 0.2, y - 0.2, x + 0.2, y + 0.2))
        count += 1

view.clear_layers()
colours = {(20, 0): 0x3060ff, (25, 0): 0x606060, (30, 0): 0x20a020, (35, 0): 0x404040, (40, 0): 0xc08000}
for (number, datatype), colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "255/0@1"
properties.frame_color = 0xff0000
properties.fill_color = 0xff0000
properties.dither_pattern = 1
properties.width = 3
view.insert_layer(view.end_layers(), properties)

box = pya.DBox(*window)
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(out_file, width, height)
print(f"spacing_png: wrote {out_file}, {count} markers, window {window}")

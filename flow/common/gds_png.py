# Routed layout picture: the GDS drawn with every layer, seen from above

import pya

# Arguments from klayout -rd
gds_file = globals()["gds"]
out_file = globals()["out"]
width = int(globals().get("width", "1600"))

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(out_file, width, height)
print(f"gds_png: wrote {out_file}, {width} x {height}")

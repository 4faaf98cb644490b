# Placed layout picture

import pya

# Arguments from klayout -rd
def_file = globals()["def_file"]
lef_files = globals()["lefs"].split(",")
out_file = globals()["out"]
marks_file = globals().get("marks", "")
width = int(globals().get("width", "1600"))

# Read the DEF with the cell outlines from the LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
source = pya.Layout()
source.read(def_file, options)
source_top = source.top_cell()

# Draw a flat copy: cell outlines, the M5 grid and pins, and the marked flops
layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell(source_top.name)
cells = layout.layer(1, 0, "cells")
grid = layout.layer(2, 0, "grid")
for inst in source_top.each_inst():
    top.shapes(cells).insert(inst.bbox())
for index in source.layer_indexes():
    if source.get_info(index).name in ("M5", "M5.PIN"):
        top.shapes(grid).insert(source_top.shapes(index))

colors = {"window": 0x3080ff, "weight": 0x30c050, "accumulator": 0xff4040, "normalize": 0xffa000}
groups = {}
if marks_file:
    flop = pya.DBox(0, 0, 1.35, 0.27)
    with open(marks_file) as marks:
        for line in marks:
            name, group, x, y = line.rstrip("\n").split("\t")
            if group not in groups:
                groups[group] = layout.layer(10 + len(groups), 0, group)
            top.shapes(groups[group]).insert(flop.moved(float(x), float(y)))

# Render
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
styles = {"cells": (0x384050, 0x586070), "grid": (0x8088a0, 0x8088a0)}
for name, color in colors.items():
    styles[name] = (color, color)
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.fill_color, props.frame_color = styles[name]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(out_file, width, int(width * box.height() / box.width()))
print("layout_png: wrote", out_file)

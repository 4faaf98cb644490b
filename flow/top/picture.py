# Placed top picture

import pya

# Arguments from klayout -rd
def_file = globals()["def_file"]
lef_files = globals()["lefs"].split(",")
out_file = globals()["out"]
width = int(globals().get("width", "1800"))

# Read the DEF with the cell outlines from the LEFs, keeping the instance names
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.instance_property_name = 1
source = pya.Layout()
source.read(def_file, options)
source_top = source.top_cell()

# Sort the instances: tiles, SRAMs, pass-through stages and the rest of the top's cells
layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell(source_top.name)
layers = {}
for name in ("tile", "sram", "cell", "stage"):
    layers[name] = layout.layer(len(layers) + 1, 0, name)
for inst in source_top.each_inst():
    master = inst.cell.name
    name = str(inst.property(1) or "")
    if master == "dwln_tile":
        kind = "tile"
    elif master.startswith("fakeram"):
        kind = "sram"
    elif name.startswith("u_pass_stage"):
        kind = "stage"
    elif master.startswith("TAPCELL"):
        continue
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(inst.bbox())

# Render: tiles and SRAMs as outlines, cells filled
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
styles = {"tile": (0x202838, 0x6878a0), "sram": (0x302818, 0xc0a060), "cell": (0x50a0e0, 0x50a0e0), "stage": (0xff5050, 0xff5050)}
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
print("picture: wrote", out_file)

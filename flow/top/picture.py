# Placed top picture

import re

import pya

# Arguments from klayout -rd
def_file = globals()["def_file"]
lef_files = globals()["lefs"].split(",")
out_file = globals()["out"]
width = int(globals().get("width", "1800"))

# Macro sizes from the LEFs
sizes = {}
for lef in lef_files:
    with open(lef) as text:
        for name, w, h in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.M | re.S):
            sizes[name] = (float(w), float(h))

# Placed components from the DEF
with open(def_file) as text:
    design = text.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", design, re.M | re.S).group(1)
placed = re.findall(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", components)

# Sort the instances: tiles, SRAMs, pass-through stages and the rest of the top's cells
layout = pya.Layout()
layout.dbu = 1 / units
top = layout.create_cell("dwln_top")
layers = {}
for kind in ("die", "tile", "sram", "cell", "stage"):
    layers[kind] = layout.layer(len(layers) + 1, 0, kind)
top.shapes(layers["die"]).insert(pya.Box(*die))
for name, master, x, y, orient in placed:
    if master.startswith("TAPCELL") or master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    if master == "dwln_tile":
        kind = "tile"
    elif master.startswith("fakeram"):
        kind = "sram"
    elif name.startswith("u_pass_stage"):
        kind = "stage"
    else:
        kind = "cell"
    x, y = int(x), int(y)
    top.shapes(layers[kind]).insert(pya.Box(x, y, x + int(w * units), y + int(h * units)))

# Render: die, tiles and SRAMs as outlines, cells filled
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
styles = {
    "die": (0x000000, 0x808080, 1),
    "tile": (0x1c2230, 0x6878a0, 0),
    "sram": (0x3a3020, 0xc0a060, 0),
    "cell": (0x50a0e0, 0x50a0e0, 0),
    "stage": (0xff5050, 0xff5050, 0),
}
for index in layout.layer_indexes():
    kind = layout.get_info(index).name
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.fill_color, props.frame_color, props.dither_pattern = styles[kind]
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(out_file, width, int(width * box.height() / box.width()))
print("picture: wrote", out_file)

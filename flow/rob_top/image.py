import os
import re

import pya

# run as: klayout -zz -rd def_file=IN.def -rd png_file=OUT.png -r flow/rob_top/image.py
platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = ([os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
        + ["views/pll/rob_pll.lef", os.environ["ROB_BANK_LEF"]])
lefdef.lef_files = [os.path.abspath(lef) for lef in lefs]
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The picture is drawn anew: the top's signal and clock wires by layer, macros and cells as boxes.
# The supply grid is left out, because its straps would cover the rest.
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("rob_top")
wires = {"M2": 0x2020c0, "M3": 0x20a040, "M4": 0xd02020, "M5": 0xe08000, "M6": 0x9020c0, "M7": 0x00a0a0}
styles = {"CELLS": (0xc0c0c0, 0), "MACRO": (0x3070d0, 1), "DIE": (0x000000, 1)}
for number, (name, color) in enumerate(wires.items()):
    target = picture.layer(pya.LayerInfo(10 + number, 0, name))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name or (info.datatype == 0 and info.layer == 20 + 10 * number and not info.name):
            canvas.shapes(target).insert(top.shapes(index))
canvas.shapes(picture.layer(pya.LayerInfo(201, 0, "DIE"))).insert(top.bbox())
macro_layer = picture.layer(pya.LayerInfo(200, 0, "MACRO"))
cell_layer = picture.layer(pya.LayerInfo(202, 0, "CELLS"))

# cells and macros as boxes of their LEF size where the DEF places them, since their shapes may
# cover only part of it
sizes = {}
for lef in lefs:
    with open(lef) as text:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.S):
            sizes[name] = (float(width), float(height))
with open(def_file) as text:
    design = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
placed = r"-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for master, x, y, orientation in re.findall(placed, components):
    if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = int(x) / units
    y0 = int(y) / units
    box = pya.DBox(x0, y0, x0 + width, y0 + height)
    layer = macro_layer if master.startswith(("rob_bank", "rob_pll", "fakeregfile")) else cell_layer
    canvas.shapes(layer).insert(box)

view = pya.LayoutView()
view.show_layout(picture, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1
colors = {name: (color, 0) for name, color in wires.items()}
colors.update(styles)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0]
    if name in colors:
        properties.fill_color, properties.dither_pattern = colors[name]
        properties.frame_color = colors[name][0]
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
# a smaller picture for the front page by -rd image_width=N
image_width = int(globals().get("image_width", 1600))
view.save_image(png_file, image_width, image_width * 1220 // 1600)

import os
import re

import pya

# run as: klayout -zz -rd def_file=IN.def -rd png_file=OUT.png -r flow/common/image.py
styles = {"CELLS": (0xa0a0a0, 0), "MACRO": (0x3070d0, 0), "DIE": (0x000000, 1), "M4.PIN": (0xe02020, 0),
          "M6": (0xe0a000, 2)}

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
macro_lefs = os.environ["MACRO_LEFS"].split()
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + macro_lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
layout = pya.Layout()
layout.read(def_file, options)

# macros come in without shapes, so their outlines are drawn from their LEF sizes, and every
# cell is drawn as its box in the top cell
sizes = {}
for lef in macro_lefs:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = pya.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))
top = layout.top_cell()
top.shapes(layout.layer(pya.LayerInfo(201, 0, "DIE"))).insert(top.bbox())
macro_layer = layout.layer(pya.LayerInfo(200, 0, "MACRO"))
cell_layer = layout.layer(pya.LayerInfo(202, 0, "CELLS"))
for inst in top.each_inst():
    if inst.cell.name in sizes:
        top.shapes(macro_layer).insert(sizes[inst.cell.name].transformed(inst.trans))
    elif not inst.cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        top.shapes(cell_layer).insert(inst.bbox())

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.set_config("draw-array-border-instances", "false")
view.max_hier_levels = 1
for layer in view.each_layer():
    style = next((value for key, value in styles.items() if layer.source.startswith(key + " ")), None)
    layer.visible = style is not None
    if style is not None:
        layer.fill_color, layer.dither_pattern = style
        layer.frame_color = style[0]
view.zoom_fit()
view.save_image(png_file, 900, 1080)

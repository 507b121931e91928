import os
import re
import sys

import pya

# run as: klayout -zz -rd def_file=BANK.def -rd png_file=OUT.png -rd image_width=480 -r eco/picture.py
# The bank of release 1.1 with the cells that its ECO added in red, the counters' low halves in green,
# the other cells in grey and the SRAMs in blue, drawn from the DEF and the LEF sizes.
image_width = int(globals().get("image_width", 480))


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


sizes = {}
for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    with open(lef) as text:
        content = text.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", content, re.M | re.S):
        sizes[name] = (float(width), float(height))

with open(def_file) as text:
    design = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
die = pya.DBox(*[int(value) / units for value in re.search(r"DIEAREA\s+" + point + r"\s+" + point, design).groups()])
start = design.index("\nCOMPONENTS ")
components = re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?(?:PLACED|FIXED|FIRM)\s+" + point + r"\s+(\S+)",
                        design[start:design.index("\nEND COMPONENTS", start)])
if not components:
    fail(f"{def_file}: no placed component")

# the ECO's cells: its patch logic and buffers, and the upper halves of the counters
added = re.compile(r"^(eco_counters_|u_counters\.\w+\\?\[(3[2-9]|4[0-7])\\?\])")
low = re.compile(r"^u_counters\.\w+\\?\[([0-9]|[12][0-9]|3[01])\\?\]")
physical = ("FILLER", "DECAP", "TAPCELL")

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("rob_bank")
styles = [("CELLS", 0xc8c8c8), ("LOW", 0x20a040), ("SRAM", 0x2050c0), ("ECO", 0xe02020), ("DIE", 0x000000)]
layers = {name: picture.layer(pya.LayerInfo(number + 1, 0, name)) for number, (name, _) in enumerate(styles)}
counts = {name: 0 for name, _ in styles}
for name, master, x, y, orientation in components:
    if master.startswith(physical):
        continue
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if master == "fakeregfile_128x64":
        kind = "SRAM"
    elif added.match(name):
        kind = "ECO"
    elif low.match(name):
        kind = "LOW"
    else:
        kind = "CELLS"
    counts[kind] += 1
    canvas.shapes(layers[kind]).insert(box.to_itype(picture.dbu))
canvas.shapes(layers["DIE"]).insert(die.to_itype(picture.dbu))
if counts["ECO"] == 0:
    fail(f"{def_file}: no cell of the ECO")

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, color in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "DIE" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
frame = die.enlarged(1.0, 1.0)
view.zoom_box(frame)
view.save_image(png_file, image_width, round(image_width * frame.height() / frame.width()))
print("picture:", ", ".join(f"{counts[name]} {name.lower()}" for name, _ in styles if name != "DIE"))

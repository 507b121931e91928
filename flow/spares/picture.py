import os
import re
import sys

import pya

# run as: klayout -zz -rd def_file=BANK.def -rd png_file=OUT.png [-rd used_file=USED.txt] -rd image_width=360
#         -r flow/spares/picture.py
# A level of release 2.1 with its spare cells in magenta, those that a metal change used (one name a
# line in used_file) in red, the other cells in grey and the SRAMs in blue, drawn from the DEF and the
# LEF sizes.
image_width = int(globals().get("image_width", 360))
used_file = globals().get("used_file", "")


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
used = set()
if used_file:
    with open(used_file) as text:
        used = {line.strip() for line in text if line.strip()}
    if not used:
        fail(f"{used_file} names no spare")

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("level")
styles = [("CELLS", 0xc8c8c8), ("SRAM", 0x2050c0), ("SPARE", 0xc000c0), ("USED", 0xe02020), ("DIE", 0x000000)]
layers = {name: picture.layer(pya.LayerInfo(number + 1, 0, name)) for number, (name, _) in enumerate(styles)}
counts = {name: 0 for name, _ in styles}
physical = ("FILLER", "DECAP", "TAPCELL")
for name, master, x, y, orientation in components:
    if master.startswith(physical) or master not in sizes:
        if master.startswith(physical):
            continue
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if master == "fakeregfile_128x64":
        kind = "SRAM"
    elif name in used:
        kind = "USED"
        box = box.enlarged(0.8, 0.8)
    elif re.match(r"spare\d+_", name):
        kind = "SPARE"
        box = box.enlarged(0.3, 0.3)
    else:
        kind = "CELLS"
    counts[kind] += 1
    canvas.shapes(layers[kind]).insert(box.to_itype(picture.dbu))
canvas.shapes(layers["DIE"]).insert(die.to_itype(picture.dbu))
if counts["SPARE"] + counts["USED"] == 0:
    fail(f"{def_file}: no spare cell")
if used and counts["USED"] != len(used):
    fail(f"{def_file}: {counts['USED']} of the {len(used)} used spares found")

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

import os
import re
import sys

import pya

# run as: klayout -zz -rd def_file=TOP.def -rd bank_def=BANK.def -rd png_file=OUT.png -rd image_width=480
#         -r flow/rob_top/picture.py
# The SRAM and the PLL cells are empty in the GDS, so every part is drawn from the DEFs and the LEF
# sizes, with the bank's own DEF placed at each bank instance in its orientation.
image_width = int(globals().get("image_width", 480))
# with -rd islands=1 the spare islands of both levels are marked
islands = globals().get("islands", "0") == "1"


# klayout exits with status 0 from sys.exit with a message, so a failure prints it and exits with 1
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# LEF sizes of cells, macros and sites
sizes = {}
sites = {}
for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split() + ["views/pll/rob_pll.lef"]:
    with open(lef) as text:
        content = text.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", content, re.M | re.S):
        sizes[name] = (float(width), float(height))
    for name, width, height in re.findall(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", content, re.M | re.S):
        sites[name] = (float(width), float(height))

orientations = {"N": pya.DTrans.R0, "W": pya.DTrans.R90, "S": pya.DTrans.R180, "E": pya.DTrans.R270,
                "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135}
point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def placement(width, height, x, y, orientation):
    if orientation not in orientations:
        fail(f"unknown orientation {orientation}")
    turn = pya.DTrans(orientations[orientation])
    corner = (turn * pya.DBox(0, 0, width, height)).p1
    return pya.DTrans(pya.DVector(x - corner.x, y - corner.y)) * turn


def outline(master, x, y, orientation):
    if master not in sizes:
        fail(f"no LEF size for {master}")
    box = pya.DBox(0, 0, *sizes[master])
    return placement(box.width(), box.height(), x, y, orientation) * box


def section(design, name):
    start = design.index(f"\n{name} ")
    return design[start:design.index(f"\nEND {name}", start)]


def read_def(path):
    with open(path) as text:
        design = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
    corners = re.search(r"DIEAREA\s+" + point + r"\s+" + point, design).groups()
    die = pya.DBox(*[int(value) / units for value in corners])
    rows = []
    for site, x, y, count, step in re.findall(
            r"\nROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", design):
        left = int(x) / units
        bottom = int(y) / units
        rows.append(pya.DBox(left, bottom, left + int(count) * int(step) / units, bottom + sites[site][1]))
    placed = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?(?:PLACED|FIXED|FIRM)\s+" + point + r"\s+(\S+)"
    components = [(name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation)
                  for name, master, x, y, orientation in re.findall(placed, section(design, "COMPONENTS"))]
    if not rows or not components:
        fail(f"{path}: {len(rows)} rows and {len(components)} placed components")
    return design, units, die, rows, components


design, units, die, top_rows, top_components = read_def(def_file)
_, _, bank_die, bank_rows, bank_components = read_def(bank_def)
if bank_die.p1 != pya.DPoint(0, 0):
    fail(f"{bank_def}: the die does not start at the origin")
sizes["rob_bank"] = (bank_die.width(), bank_die.height())
region = re.search(r"-\s+pll_keepout\s+" + point + r"\s+" + point, design)
if region is None:
    fail(f"{def_file} has no region pll_keepout")
keepout = pya.DBox(*[int(value) / units for value in region.groups()])

# picture layers from the bottom up, as name, color, fill pattern (0 solid, 1 hollow), width, line style
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("rob_top")
styles = [
    ("STRAPS", 0xf6e2e2, 0, 0, 0),
    ("ROWS", 0xf0f0f0, 0, 0, 0),
    ("SPARSE", 0xe0e0e0, 0, 0, 0),
    ("MEDIUM", 0xcccccc, 0, 0, 0),
    ("DENSE", 0xb4b4b4, 0, 0, 0),
    ("DIE", 0x000000, 1, 1, 0),
    ("BANK", 0x000000, 1, 1, 0),
    ("SRAM", 0x2050c0, 0, 1, 0),
    ("QUEUE", 0x109070, 0, 1, 0),
    ("PLL", 0xe07010, 0, 1, 0),
    ("KEEPOUT", 0xd01010, 1, 2, 2),
    ("LABEL", 0x000000, 0, 0, 0),
    ("INSET", 0xffffff, 0, 0, 0),
    ("ISLAND", 0xc000c0, 0, 1, 0),
]
layers = {name: picture.layer(pya.LayerInfo(number + 1, 0, name)) for number, (name, *_) in enumerate(styles)}


def draw(name, boxes, transformation=pya.DTrans()):
    shapes = canvas.shapes(layers[name])
    for box in boxes:
        shapes.insert((transformation * box).to_itype(picture.dbu))


# KLayout's only text font has thin strokes, so the letters are widened to stay readable at 480 pixels.
def letters(text, size, vertical=False):
    region = pya.TextGenerator.default_generator().text(text, picture.dbu, size)
    region = region.sized(int(size * 0.05 / picture.dbu))
    if vertical:
        region.transform(pya.Trans.R90)
    return region


def label(text, box, size, vertical=False, layer="LABEL"):
    region = letters(text, size, vertical)
    region.move(box.center().to_itype(picture.dbu) - region.bbox().center())
    canvas.shapes(layers[layer]).insert(region)


# Cell area is summed on a 2 um grid by cell center and drawn in three shades. Single cells
# would merge into noise at about half a micron a pixel.
bin_size = 2.0
physical = ("FILLER", "DECAP", "TAPCELL")


def density(components, area_outline):
    area = {}
    cells = 0
    for _, master, x, y, orientation in components:
        if master.startswith(physical) or master in ("fakeregfile_128x64", "rob_bank", "rob_pll"):
            continue
        cells += 1
        box = outline(master, x, y, orientation)
        key = (int((box.center().x - area_outline.left) // bin_size),
               int((box.center().y - area_outline.bottom) // bin_size))
        area[key] = area.get(key, 0.0) + box.area()
    shades = {"DENSE": [], "MEDIUM": [], "SPARSE": []}
    for (column, row), used in area.items():
        fraction = used / bin_size ** 2
        shade = "DENSE" if fraction > 0.6 else "MEDIUM" if fraction > 0.3 else "SPARSE"
        left = area_outline.left + column * bin_size
        bottom = area_outline.bottom + row * bin_size
        shades[shade].append(pya.DBox(left, bottom, left + bin_size, bottom + bin_size) & area_outline)
    return shades, cells


# The boxes of the islands, each widened to 2 um so that it shows at about half a micron a pixel.
def island_boxes(components):
    boxes = {}
    for name, master, x, y, orientation in components:
        match = re.match(r"spare(\d+)_", name)
        if match:
            box = outline(master, x, y, orientation)
            boxes[match.group(1)] = boxes[match.group(1)] + box if match.group(1) in boxes else box
    return [box.enlarged(max(0.0, (2.0 - box.width()) / 2), max(0.0, (2.0 - box.height()) / 2))
            for box in boxes.values()]


# banks
bank_shades, bank_cells = density(bank_components, bank_die)
bank_islands = island_boxes(bank_components) if islands else []
bank_srams = [outline(master, x, y, orientation)
              for _, master, x, y, orientation in bank_components if master == "fakeregfile_128x64"]
if not bank_srams:
    fail(f"{bank_def} has no SRAM")
logic_left = max(box.right for box in bank_srams)
bank_label = pya.DBox(logic_left, bank_die.center().y - 6, bank_die.right, bank_die.center().y + 6)
banks = sorted(component for component in top_components if component[1] == "rob_bank")
if not banks:
    fail(f"{def_file} has no rob_bank instance")
for name, master, x, y, orientation in banks:
    transformation = placement(bank_die.width(), bank_die.height(), x, y, orientation)
    draw("ROWS", bank_rows, transformation)
    for shade, boxes in bank_shades.items():
        draw(shade, boxes, transformation)
    draw("SRAM", [box.enlarged(-0.5, -0.5) for box in bank_srams], transformation)
    draw("BANK", [bank_die], transformation)
    draw("ISLAND", bank_islands, transformation)
    label(name, transformation * bank_label, 6.0)

# spine
top_shades, top_cells = density(top_components, die)
draw("ROWS", top_rows)
for shade, boxes in top_shades.items():
    draw(shade, boxes)
queues = 0
plls = 0
for name, master, x, y, orientation in top_components:
    if master == "fakeregfile_128x64":
        queues += 1
        box = outline(master, x, y, orientation)
        draw("QUEUE", [box.enlarged(-0.5, -0.5)])
        label(name.split(".")[0].removeprefix("u_").replace("_queue", ""), box, 5.5, True, "INSET")
    elif master == "rob_pll":
        plls += 1
        box = outline(master, x, y, orientation)
        draw("PLL", [box])
        label("PLL", box, 9.0, layer="INSET")
if plls != 1:
    fail(f"{def_file} has {plls} PLL instances")
draw("KEEPOUT", [keepout])
draw("DIE", [die])

# top straps on M8 and M9; zero-width entries are vias
straps = []
stripe = r"(?:ROUTED|NEW)\s+M[89]\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+" + point + r"\s+\(\s*(\S+)\s+(\S+)\s*\)"
for width, x0, y0, x1, y1 in re.findall(stripe, section(design, "SPECIALNETS")):
    if int(width) == 0:
        continue
    half = int(width) / units / 2
    start = pya.DPoint(int(x0) / units, int(y0) / units)
    end = pya.DPoint(start.x if x1 == "*" else int(x1) / units, start.y if y1 == "*" else int(y1) / units)
    straps.append(pya.DBox(start, end).enlarged(pya.DVector(0, half) if start.y == end.y else pya.DVector(half, 0)))
if not straps:
    fail(f"{def_file} has no stripes on M8 or M9")
draw("STRAPS", straps)
top_islands = island_boxes(top_components) if islands else []
draw("ISLAND", top_islands)
if islands and not (top_islands and bank_islands):
    fail(f"islands asked for, but {len(top_islands)} at the top and {len(bank_islands)} in the bank")

# legend under the die
legend = [("SRAM", "bank SRAM"), ("QUEUE", "queue SRAM"), ("PLL", "PLL"), ("KEEPOUT", "keep-out"), ("MEDIUM", "cells")]
if islands:
    legend.append(("ISLAND", "spare island"))
left = die.left
for name, text in legend:
    draw(name, [pya.DBox(left, die.bottom - 12, left + 6, die.bottom - 6)])
    region = letters(text, 6.0)
    region.move(pya.DPoint(left + 8, die.bottom - 12).to_itype(picture.dbu) - region.bbox().p1)
    canvas.shapes(layers["LABEL"]).insert(region)
    left += 8 + region.bbox().width() * picture.dbu + 8
print(f"picture: {len(banks)} banks of {bank_cells} cells and {len(bank_srams)} SRAMs, {top_cells} top cells, "
      f"{queues} queue SRAMs, {len(straps)} straps" + (f", {len(top_islands)} top islands and {len(bank_islands)} in each bank" if islands else ""))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, color, fill, width, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = fill
    properties.width = width
    properties.line_style = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
frame = pya.DBox(die.left, die.bottom - 13, die.right, die.top).enlarged(2.0, 2.0)
view.zoom_box(frame)
view.save_image(png_file, image_width, round(image_width * frame.height() / frame.width()))

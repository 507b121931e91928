import os
import re
import sys

import pya

# run as: klayout -zz -rd def_file=IN.def -r flow/rob_top/keepout.py
# Inside the PLL keep-out only the PLL itself, its signal nets on M5 (the pin corridor) and its own
# supply pair on M8 and M9 may stand. Everything else found there is listed, and the check fails.
platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = ([os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
        + ["views/pll/rob_pll.lef", os.environ["ROB_BANK_LEF"]])
lefdef.lef_files = [os.path.abspath(lef) for lef in lefs]
lefdef.read_lef_with_def = False
lefdef.produce_net_names = True
lefdef.net_property_name = "net"
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

with open(def_file) as text:
    design = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
region = re.search(r"-\s+pll_keepout\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", design)
if region is None:
    print(f"{def_file} has no region pll_keepout")
    sys.exit(1)
keepout = pya.DBox(*[int(value) / units for value in region.groups()])
inside = keepout.to_itype(layout.dbu).enlarged(-1, -1)

# nets of the PLL's signal pins
nets_section = design[design.index("\nNETS"):design.index("END NETS")]
pll_nets = set()
for statement in nets_section.split(";\n"):
    match = re.match(r"\s*-\s+(\S+)", statement)
    if match and re.search(r"\(\s*u_pll\s+\S+\s*\)", statement):
        pll_nets.add(match.group(1).replace("\\", ""))
if not pll_nets:
    print("no net reaches u_pll")
    sys.exit(1)
allowed = {"M5": pll_nets, "M9": {"VDD_PLL", "VSS_PLL"}}
findings = []
kept = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name.split(".")[0]
    if not re.fullmatch(r"M\d|V\d", name):
        continue
    shapes = top.begin_shapes_rec_overlapping(index, inside)
    shapes.max_depth = 0
    while not shapes.at_end():
        if shapes.shape().is_text():
            shapes.next()
            continue
        net = shapes.shape().property("net")
        if net is not None and net in allowed.get(name, ()):
            kept += 1
        else:
            findings.append(f"{info.name} of net {net} at {shapes.shape().dbbox()}")
        shapes.next()

# instances, by their LEF size where the DEF places them; vias are judged by their layers
sizes = {}
for lef in lefs:
    with open(lef) as text:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.S):
            sizes[name] = (float(width), float(height))
components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
placed = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for name, master, x, y, orientation in re.findall(placed, components):
    if name == "u_pll":
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if box.overlaps(keepout):
        findings.append(f"instance {name} ({master}) at {box}")
via_layers = {"M8", "V8", "M9"}
for inst in top.each_inst():
    if not inst.cell.name.startswith(("VIA", "via")) or not inst.bbox().overlaps(inside):
        continue
    layers = {layout.get_info(index).name.split(".")[0] for index in layout.layer_indexes()
              if not inst.cell.bbox_per_layer(index).empty()}
    if layers <= via_layers:
        kept += 1
    else:
        findings.append(f"via {inst.cell.name} at {inst.dbbox()}")

for finding in findings:
    print("keep-out:", finding)
print(f"keep-out {keepout}: {len(findings)} foreign shapes or cells, {kept} shapes and vias of the PLL's own nets")
sys.exit(1 if findings else 0)

import os

import pya

# run as: klayout -zz -rd def_file=IN.def -rd gds_file=OUT.gds -r flow/common/gds.py
platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
lefdef.read_lef_with_def = False

# cells come from the kit's GDS, and a macro that has none (the SRAM) stays an empty cell
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "R", "SL")]

layout = pya.Layout()
layout.read(def_file, options)
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != layout.top_cell().name]
print("empty cells:", " ".join(sorted(empty)))
layout.write(gds_file)

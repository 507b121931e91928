import os
import sys

import pya

# run as: klayout -zz -rd def_file=IN.def -rd gds_file=OUT.gds -rd bank_gds=BANK.gds -r flow/rob_top/gds.py
platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
# the reader takes relative paths from the DEF's folder, so every path is made absolute
lefs = ([os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
        + ["views/pll/rob_pll.lef", os.environ["ROB_BANK_LEF"]])
lefdef.lef_files = [os.path.abspath(lef) for lef in lefs]
lefdef.read_lef_with_def = False

# cells come from the kit's GDS, and the SRAM and the PLL, which have none, stay empty cells
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "R", "SL")]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# bank
# The bank's GDS holds its own copies of the kit's cells. Read as they are, they would come in
# renamed beside the top's, so a cell that the layout already has keeps its first copy, and the
# bank's cell takes the place of the empty one that the DEF made.
abstract = layout.cell("rob_bank")
abstract.name = "rob_bank_abstract"
bank_options = pya.LoadLayoutOptions()
bank_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(bank_gds, bank_options)
bank = layout.cell("rob_bank")
if bank is None or bank.is_empty():
    print("the bank has no layout in " + bank_gds)
    sys.exit(1)
for inst in list(top.each_inst()):
    if inst.cell_index == abstract.cell_index():
        inst.cell_index = bank.cell_index()
abstract.delete()

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
print("empty cells:", " ".join(empty))
black_boxes = {"fakeregfile_128x64", "rob_pll"}
if set(empty) - black_boxes:
    print("cells without layout: " + " ".join(sorted(set(empty) - black_boxes)))
    sys.exit(1)
renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
if renamed:
    print("cells renamed in the merge: " + " ".join(renamed))
    sys.exit(1)
layout.write(gds_file)

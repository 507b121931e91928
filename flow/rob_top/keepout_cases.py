import re
import sys

# Two layouts that break the PLL keep-out, made from a good one: a flop moved to the middle of the
# keep-out, and the keep-out moved 40 um north over the spine's logic and wiring.
source, folder = sys.argv[1], sys.argv[2]
with open(source) as text:
    design = text.read()
region = re.search(r"(- pll_keepout \( )(-?\d+) (-?\d+)( \) \( )(-?\d+) (-?\d+)", design)
if region is None:
    sys.exit(f"{source} has no region pll_keepout")
x0, y0, x1, y1 = (int(region.group(index)) for index in (2, 3, 5, 6))

flop = re.compile(r"(SDFHx1_ASAP7_75t_R \+ PLACED \( )-?\d+ -?\d+( \))")
cell, count = flop.subn(lambda match: f"{match.group(1)}{(x0 + x1) // 2} {(y0 + y1) // 2}{match.group(2)}", design, count=1)
if count != 1:
    sys.exit(f"{source} has no placed SDFHx1_ASAP7_75t_R")
with open(f"{folder}/cell.def", "w") as out:
    out.write(cell)

shift = 40000
moved = (f"{region.group(1)}{x0} {y0 + shift}{region.group(4)}{x1} {y1 + shift}")
with open(f"{folder}/region.def", "w") as out:
    out.write(design[:region.start()] + moved + design[region.end():])

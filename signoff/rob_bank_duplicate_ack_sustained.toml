# Baseline of release 1.4: the frozen release 1.3 bank measured at sustained load. It takes the 1.4
# limits, whose power setting is the workload's steady window in func at TT with 2 mW charged to each
# SRAM, and is run only for power and the drop (signoff run ... --only power,ir); its other figures are
# those of the 1.3 sign-off.
include = "signoff/rob_bank_low_power.limits.toml"
design = "designs/rob_bank_duplicate_ack.json"

# release 1.3: the routed 1.2 bank with path duplicates joined to the acknowledgment pending set on its spare cells
[files]
synth = "build/duplicate_ack/rob_bank/synth/rob_bank.v"
def = "build/duplicate_ack/rob_bank/6_final.def"
gds = "build/duplicate_ack/rob_bank/6_final.gds"

[frozen]
start = "build/full/rob_bank/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "The patch takes two spare cells off their ties and joins the path-duplicate flag to the set of the acknowledgment pending bits, so the netlist changes, and logic with it, because a path duplicate now sets the pending bit of its key. No cell is added, moved or resized."

[[mode]]
name = "func"
sdc = ["sdc/rob_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rob_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/sram/fakeregfile_128x64.v"]

# port budgets of the partition: half the period on each side of the boundary
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the clock gates' test enables are moved to test_mode there, and chains are stitched by location after global placement"


# a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

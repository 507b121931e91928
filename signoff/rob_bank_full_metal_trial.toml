include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank_full_metal_trial.json"

# metal-only trial of release 1.2: the routed 1.2 bank with the sample patch of 2.1 mapped onto its spare cells
[files]
synth = "build/full_metal/rob_bank/synth/rob_bank.v"
def = "build/full_metal/rob_bank/6_final.def"
gds = "build/full_metal/rob_bank/6_final.gds"

[frozen]
start = "build/full/rob_bank/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "The patch takes spare cells off their ties and wires them into the logic, so the netlist changes, and logic with it, because the patch adds a register and changes what the slot compare reads. No cell is added, moved or resized, and the spare flop was on its clock leaf already."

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

# The requirements take 2 mW for each SRAM in the drop. On the workload, with idle ports gated, the kit's
# Liberty gives an SRAM 0.7 to 1.2 mW, so each is charged 2 mW on top of that.
[power]
macro_mw.fakeregfile_128x64 = 2.0

# a metal-only change adds, removes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

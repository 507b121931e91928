include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank_counters48.json"

# release 1.1: the routed 1.0 bank with the counters' upper halves added by ECO
[files]
synth = "build/eco/rob_bank/synth/rob_bank.v"
def = "build/eco/rob_bank/6_final.def"
gds = "build/eco/rob_bank/6_final.gds"

[frozen]
start = "build/rob_bank/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "The ECO adds registers and logic, so netlist and logic change. The new registers join leaves of the clock tree, so clock_tree changes. The new cells need diffusion and first metal in free sites, so base_layers change."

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
reason = "scan flops are swapped in after the floorplan, the clock gates' test enables are moved to test_mode there, and chains are stitched by location after global placement; the ECO's registers join the chains as scan flops"

# The requirements take 2 mW for each SRAM in the drop. On the workload, with idle ports gated, the kit's
# Liberty gives an SRAM 0.7 to 1.2 mW, so each is charged 2 mW on top of that.
[power]
macro_mw.fakeregfile_128x64 = 2.0

# The patch logic synthesizes alone to 699 cells, 128 of them registers, and synthesis of the whole
# patched RTL gives 550 cells more than 1.0. The ECO may add buffers on the new nets beside them.
[[goal]]
figure = "cells_added"
max = 720

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

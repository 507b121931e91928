# Release 3.0 measured at sustained load, beside the baseline of release 1.4: the frozen 3.0 bank with the
# power setting of the 1.4 limits (the workload's steady window in func at TT, 2 mW charged to each
# SRAM). It is run only for power and the drop (signoff run ... --only power,ir); the outline goal of
# those limits is release 1.4's and is not judged here.
include = "signoff/rob_bank_low_power.limits.toml"
design = "designs/rob_bank_deep.json"

# release 3.0: the deep-window bank (W = 512, eleven SRAMs) with spare islands, the 1.3 sources with the 3.0 patch built by
# the whole flow in an outline of its own
[files]
synth = "build/deep/rob_bank/synth/rob_bank.v"
def = "build/deep/rob_bank/6_final.def"
gds = "build/deep/rob_bank/6_final.gds"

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


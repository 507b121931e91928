include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank_duplicate_ack.json"

# release 1.3: the full-size bank with path duplicates acknowledged, the 1.3 sources built by the whole flow in
# the 1.2 outline and floorplan
[files]
synth = "build/duplicate_ack/rob_bank/synth/rob_bank.v"
def = "build/duplicate_ack/rob_bank/6_final.def"
gds = "build/duplicate_ack/rob_bank/6_final.gds"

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

include = "signoff/rob_bank_low_power.limits.toml"
design = "designs/rob_bank_low_power.json"

# release 1.4: the full-size bank with lower power at sustained load, the 1.3 sources with the power patch built by the
# whole flow in the 1.2 outline and floorplan
[files]
synth = "build/low_power/rob_bank/synth/rob_bank.v"
def = "build/low_power/rob_bank/6_final.def"
gds = "build/low_power/rob_bank/6_final.gds"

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


# power goals of release 1.4
# The controlled power is power_mw less the 2 mW charged to each of the seven SRAMs, and its goal is 80%
# of the 37.05 mW that the 1.3 bank drew over the steady window (rob_bank_duplicate_ack_sustained). The
# goal must also hold without the read skip's share, the 4.02 reads a record that the power bench skips
# on four rows (case h3) and not on 128 (case h1), at 2.152 mW for a port clocked in every cycle.
[[goal]]
figure = "controlled_power_mw"
value = "power_mw - 14.0"
max = 29.64

[[goal]]
figure = "controlled_power_without_skip_mw"
value = "power_mw - 14.0 + 8.65"
max = 29.64

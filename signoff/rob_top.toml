include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"

[files]
synth = "build/rob_top/synth/rob_top.v"
def = "build/rob_top/6_final.def"
gds = "build/rob_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/rob_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rob_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/sram/fakeregfile_128x64.v"]

[[macro]]
name = "rob_pll"
lef = "views/pll/rob_pll.lef"
lib = { slow = "views/pll/rob_pll_ss.lib", typical = "views/pll/rob_pll_tt.lib", fast = "views/pll/rob_pll_ff.lib" }
model = ["views/pll/rob_pll_model.v"]

[[macro]]
name = "rob_bank"
lef = "build/rob_bank/final/rob_bank.lef"
gds = "build/rob_bank/6_final.gds"
lib = { slow = "build/rob_bank/final/rob_bank_ss.lib", typical = "build/rob_bank/final/rob_bank_tt.lib", fast = "build/rob_bank/final/rob_bank_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the clock gates' test enables are moved to test_mode there, and chains are stitched by location after global placement"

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
[power]
sources.VDD = [["M9", 19.29, 25.0], ["M9", 8.08, 25.0], ["M9", 68.08, 25.0], ["M9", 56.29, 25.0], ["M9", 164.08, 25.0], ["M9", 212.08, 25.0], ["M9", 19.29, 75.0], ["M9", 8.08, 75.0], ["M9", 68.08, 75.0], ["M9", 56.29, 75.0], ["M9", 116.08, 75.0], ["M9", 105.29, 75.0], ["M9", 164.08, 75.0], ["M9", 212.08, 75.0], ["M9", 19.29, 125.0], ["M9", 8.08, 125.0], ["M9", 68.08, 125.0], ["M9", 56.29, 125.0], ["M9", 116.08, 125.0], ["M9", 105.29, 125.0], ["M9", 164.08, 125.0], ["M9", 212.08, 125.0], ["M9", 19.29, 175.0], ["M9", 8.08, 175.0], ["M9", 68.08, 175.0], ["M9", 56.29, 175.0], ["M9", 116.08, 175.0], ["M9", 105.29, 175.0], ["M9", 164.08, 175.0], ["M9", 212.08, 175.0], ["M9", 19.29, 225.0], ["M9", 8.08, 225.0], ["M9", 68.08, 225.0], ["M9", 56.29, 225.0], ["M9", 116.08, 225.0], ["M9", 105.29, 225.0], ["M9", 164.08, 225.0], ["M9", 212.08, 225.0]]
sources.VSS = [["M9", 38.08, 25.0], ["M9", 86.08, 25.0], ["M9", 193.79, 25.0], ["M9", 182.08, 25.0], ["M9", 242.08, 25.0], ["M9", 230.79, 25.0], ["M9", 38.08, 75.0], ["M9", 86.08, 75.0], ["M9", 144.79, 75.0], ["M9", 134.08, 75.0], ["M9", 193.79, 75.0], ["M9", 182.08, 75.0], ["M9", 242.08, 75.0], ["M9", 230.79, 75.0], ["M9", 38.08, 125.0], ["M9", 86.08, 125.0], ["M9", 144.79, 125.0], ["M9", 134.08, 125.0], ["M9", 193.79, 125.0], ["M9", 182.08, 125.0], ["M9", 242.08, 125.0], ["M9", 230.79, 125.0], ["M9", 38.08, 175.0], ["M9", 86.08, 175.0], ["M9", 144.79, 175.0], ["M9", 134.08, 175.0], ["M9", 193.79, 175.0], ["M9", 182.08, 175.0], ["M9", 242.08, 175.0], ["M9", 230.79, 175.0], ["M9", 38.08, 225.0], ["M9", 86.08, 225.0], ["M9", 144.79, 225.0], ["M9", 134.08, 225.0], ["M9", 193.79, 225.0], ["M9", 182.08, 225.0], ["M9", 242.08, 225.0], ["M9", 230.79, 225.0]]
sources.VDD_PLL = [["M9", 133.448, 11.992]]
sources.VSS_PLL = [["M9", 130.448, 19.992]]

include = "signoff/rob_top_deep.limits.toml"
design = "designs/rob_top_deep.json"

# release 3.0: the deep-window top with spare islands and the revision byte, built by the whole flow around four 3.0 banks

[files]
synth = "build/deep/rob_top/synth/rob_top.v"
def = "build/deep/rob_top/6_final.def"
gds = "build/deep/rob_top/6_final.gds"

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
lef = "build/deep/rob_bank/final/rob_bank.lef"
gds = "build/deep/rob_bank/6_final.gds"
lib = { slow = "build/deep/rob_bank/final/rob_bank_ss.lib", typical = "build/deep/rob_bank/final/rob_bank_tt.lib", fast = "build/deep/rob_bank/final/rob_bank_ff.lib" }
report = "build/signoff/rob_bank_deep/report.json"

# the PLL views that views/pll/rob_pll_views.tcl writes, against the committed ones
[[rebuilt]]
committed = "views/pll/rob_pll_*.lib"
built = "build/views/pll/rob_pll_*.lib"

[[rebuilt]]
committed = "views/pll/rob_pll.lef"
built = "build/views/pll/rob_pll.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the clock gates' test enables are moved to test_mode there, and chains are stitched by location after global placement"

[power]
sources.VDD = [["M9", 19.29, 25.0], ["M9", 8.08, 25.0], ["M9", 68.08, 25.0], ["M9", 56.29, 25.0], ["M9", 116.08, 25.0], ["M9", 105.29, 25.0], ["M9", 212.08, 25.0], ["M9", 270.29, 25.0], ["M9", 260.08, 25.0], ["M9", 19.29, 75.0], ["M9", 8.08, 75.0], ["M9", 68.08, 75.0], ["M9", 56.29, 75.0], ["M9", 116.08, 75.0], ["M9", 105.29, 75.0], ["M9", 164.08, 75.0], ["M9", 212.08, 75.0], ["M9", 270.29, 75.0], ["M9", 260.08, 75.0], ["M9", 19.29, 125.0], ["M9", 8.08, 125.0], ["M9", 68.08, 125.0], ["M9", 56.29, 125.0], ["M9", 116.08, 125.0], ["M9", 105.29, 125.0], ["M9", 164.08, 125.0], ["M9", 212.08, 125.0], ["M9", 270.29, 125.0], ["M9", 260.08, 125.0], ["M9", 19.29, 175.0], ["M9", 8.08, 175.0], ["M9", 68.08, 175.0], ["M9", 56.29, 175.0], ["M9", 116.08, 175.0], ["M9", 105.29, 175.0], ["M9", 164.08, 175.0], ["M9", 212.08, 175.0], ["M9", 270.29, 175.0], ["M9", 260.08, 175.0], ["M9", 19.29, 225.0], ["M9", 8.08, 225.0], ["M9", 68.08, 225.0], ["M9", 56.29, 225.0], ["M9", 116.08, 225.0], ["M9", 105.29, 225.0], ["M9", 164.08, 225.0], ["M9", 212.08, 225.0], ["M9", 270.29, 225.0], ["M9", 260.08, 225.0], ["M9", 19.29, 275.0], ["M9", 8.08, 275.0], ["M9", 68.08, 275.0], ["M9", 56.29, 275.0], ["M9", 116.08, 275.0], ["M9", 105.29, 275.0], ["M9", 164.08, 275.0], ["M9", 212.08, 275.0], ["M9", 270.29, 275.0], ["M9", 260.08, 275.0]]
sources.VSS = [["M9", 38.08, 25.0], ["M9", 86.08, 25.0], ["M9", 193.79, 25.0], ["M9", 182.08, 25.0], ["M9", 242.08, 25.0], ["M9", 230.79, 25.0], ["M9", 38.08, 75.0], ["M9", 86.08, 75.0], ["M9", 144.79, 75.0], ["M9", 134.08, 75.0], ["M9", 193.79, 75.0], ["M9", 182.08, 75.0], ["M9", 242.08, 75.0], ["M9", 230.79, 75.0], ["M9", 38.08, 125.0], ["M9", 86.08, 125.0], ["M9", 144.79, 125.0], ["M9", 134.08, 125.0], ["M9", 193.79, 125.0], ["M9", 182.08, 125.0], ["M9", 242.08, 125.0], ["M9", 230.79, 125.0], ["M9", 38.08, 175.0], ["M9", 86.08, 175.0], ["M9", 144.79, 175.0], ["M9", 134.08, 175.0], ["M9", 193.79, 175.0], ["M9", 182.08, 175.0], ["M9", 242.08, 175.0], ["M9", 230.79, 175.0], ["M9", 38.08, 225.0], ["M9", 86.08, 225.0], ["M9", 144.79, 225.0], ["M9", 134.08, 225.0], ["M9", 193.79, 225.0], ["M9", 182.08, 225.0], ["M9", 242.08, 225.0], ["M9", 230.79, 225.0], ["M9", 38.08, 275.0], ["M9", 86.08, 275.0], ["M9", 144.79, 275.0], ["M9", 134.08, 275.0], ["M9", 193.79, 275.0], ["M9", 182.08, 275.0], ["M9", 242.08, 275.0], ["M9", 230.79, 275.0]]
sources.VDD_PLL = [["M9", 146.408, 11.992]]
sources.VSS_PLL = [["M9", 143.408, 19.992]]
# The requirements take 2 mW for each SRAM in the drop. On the workload the kit's Liberty gives the top's
# SRAMs 0.1 to 0.7 mW, so each is charged 2 mW on top of that.
macro_mw.fakeregfile_128x64 = 2.0
# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_pll.LOCK"]
to = ["u_reset_control.u_core_sync.stage1", "u_reset_control.u_core_sync.stage2"]
modes = ["func"]
reason = "core_rst_n and the PLL lock are asynchronous. Either one asserts the core reset at once, and the two-flop reset synchronizer of core_clk releases it."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_pll_registers_sync.stage1", "u_reset_control.u_pll_registers_sync.stage2"]
modes = ["func"]
reason = "core_rst_n alone resets PLL_CONTROL and PLL_CONFIG, through their own two-flop reset synchronizer of apb_clk."

[[crossing]]
scheme = "other"
from = ["apb_presetn"]
to = ["u_apb_regs.*"]
modes = ["func"]
reason = "apb_presetn completes an access with apb_psel and apb_penable, as apb_pready does, so that a write is taken exactly at the edge at which the master sees apb_pready high. The SDC times this path as an APB input, and the interface asks a fall to meet that timing for the cut-off to be certain. The APB registers are reset through the synchronizer as before. make report-cutoff-bench cuts off writes at points across the access phase."

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "apb_presetn is asynchronous and is released through the two-flop reset synchronizer of apb_clk."

[[crossing]]
scheme = "other"
from = ["u_pll.LOCK"]
to = ["ing_ready", "cpl_valid", "ack_valid"]
modes = ["func"]
reason = "A lost lock forces ing_ready, cpl_valid and ack_valid low at once, even with core_clk stopped, as the interface requires. They rise again only after the synchronized core reset has been released."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_pll.LOCK", "u_reset_control.u_core_sync.stage2"]
to = ["u_acknowledge_sync.stage1", "u_idle_sync.stage1", "u_ready_sync.stage1"]
modes = ["func"]
reason = "The core reset, asserted by core_rst_n or a lost lock and held by the core reset synchronizer, forces the inputs of the acknowledge, idle and ready synchronizers low while core_clk may be stopped."

# mailbox handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_sent"]
reason = "The four-phase mailbox request enters a two-flop synchronizer of core_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_mailbox.done"]
gated_by = ["u_reset_control.u_core_sync.stage2", "u_pll.LOCK"]
reason = "The four-phase mailbox acknowledge enters a two-flop synchronizer of apb_clk. The core reset forces its input low while core_clk may be stopped."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_op", "u_apb_regs.command_connection", "u_apb_regs.command_path", "u_apb_regs.argument0", "u_apb_regs.argument1"]
reason = "The command and argument words are held stable while the request is up, and the core copies them only when it takes the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_mailbox.result_word"]
reason = "The result is held stable while the acknowledge is up, and the APB side captures it only on the synchronized acknowledge."

# status flags
[[crossing]]
scheme = "synchroniser"
from = ["u_mailbox.idle_flag"]
gated_by = ["u_reset_control.u_core_sync.stage2", "u_pll.LOCK"]
reason = "The mailbox idle flag behind STATUS.busy is a level into a two-flop synchronizer of apb_clk. The core reset forces it low while core_clk may be stopped."

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.ready"]
gated_by = ["u_reset_control.u_core_sync.stage2", "u_pll.LOCK"]
reason = "core_ready is a level into a two-flop synchronizer of apb_clk. The core reset forces it low while core_clk may be stopped."

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK"]
to = ["u_lock_sync.stage1"]
reason = "The asynchronous PLL lock enters a two-flop synchronizer of apb_clk for STATUS.pll_lock."

# pll controls
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_pll_control.u_reset_sync.stage1", "u_pll_control.u_reset_sync.stage2"]
modes = ["func"]
reason = "core_rst_n alone resets the PLL control registers on ref_clk: asserted at once, released through their own two-flop reset synchronizer of ref_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.pll_reset_bit"]
to = ["u_pll_control.u_reset_request_sync.stage1"]
reason = "PLL_CONTROL.pll_reset is a level into a two-flop synchronizer of ref_clk ahead of the RESET register."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.multiplier"]
to = ["u_pll_control.configuration_pin"]
reason = "PLL_CONFIG takes a write only while pll_reset is set, so the multiplier is stable from the clear of pll_reset, which reaches RESET through the two-flop synchronizer, until the next set. The CFG register loads it only while RESET holds the PLL. The SDC bounds it to one core period."

# reserved bits of the ingress record and the output words
[[allow]]
what = "unread_input"
names = [
    "ing_data[75]",
    "ing_data[76]",
    "ing_data[77]",
    "ing_data[78]",
    "ing_data[79]",
    "ing_data[80]",
    "ing_data[81]",
    "ing_data[82]",
    "ing_data[83]",
    "ing_data[84]",
    "ing_data[85]",
    "ing_data[86]",
    "ing_data[87]",
    "ing_data[88]",
    "ing_data[89]",
    "ing_data[90]",
    "ing_data[91]",
    "ing_data[92]",
    "ing_data[93]",
    "ing_data[94]",
    "ing_data[95]",
    "ing_data[96]",
    "ing_data[97]",
    "ing_data[98]",
    "ing_data[99]",
    "ing_data[100]",
    "ing_data[101]",
    "ing_data[102]",
    "ing_data[103]",
    "ing_data[104]",
    "ing_data[105]",
    "ing_data[106]",
    "ing_data[107]",
    "ing_data[108]",
    "ing_data[109]",
    "ing_data[110]",
    "ing_data[111]",
    "ing_data[112]",
    "ing_data[113]",
    "ing_data[114]",
    "ing_data[115]",
    "ing_data[116]",
    "ing_data[117]",
    "ing_data[118]",
    "ing_data[119]",
    "ing_data[120]",
    "ing_data[121]",
    "ing_data[122]",
    "ing_data[123]",
    "ing_data[124]",
    "ing_data[125]",
    "ing_data[126]",
    "ing_data[127]",
    "ing_data[203]",
    "ing_data[204]",
    "ing_data[205]",
    "ing_data[206]",
    "ing_data[207]",
    "ing_data[208]",
    "ing_data[209]",
    "ing_data[210]",
    "ing_data[211]",
    "ing_data[212]",
    "ing_data[213]",
    "ing_data[214]",
    "ing_data[215]",
    "ing_data[216]",
    "ing_data[217]",
    "ing_data[218]",
    "ing_data[219]",
    "ing_data[220]",
    "ing_data[221]",
    "ing_data[222]",
    "ing_data[223]",
    "ing_data[224]",
    "ing_data[225]",
    "ing_data[226]",
    "ing_data[227]",
    "ing_data[228]",
    "ing_data[229]",
    "ing_data[230]",
    "ing_data[231]",
    "ing_data[232]",
    "ing_data[233]",
    "ing_data[234]",
    "ing_data[235]",
    "ing_data[236]",
    "ing_data[237]",
    "ing_data[238]",
    "ing_data[239]",
    "ing_data[240]",
    "ing_data[241]",
    "ing_data[242]",
    "ing_data[243]",
    "ing_data[244]",
    "ing_data[245]",
    "ing_data[246]",
    "ing_data[247]",
    "ing_data[248]",
    "ing_data[249]",
    "ing_data[250]",
    "ing_data[251]",
    "ing_data[252]",
    "ing_data[253]",
    "ing_data[254]",
    "ing_data[255]",
    "ing_data[331]",
    "ing_data[332]",
    "ing_data[333]",
    "ing_data[334]",
    "ing_data[335]",
    "ing_data[336]",
    "ing_data[337]",
    "ing_data[338]",
    "ing_data[339]",
    "ing_data[340]",
    "ing_data[341]",
    "ing_data[342]",
    "ing_data[343]",
    "ing_data[344]",
    "ing_data[345]",
    "ing_data[346]",
    "ing_data[347]",
    "ing_data[348]",
    "ing_data[349]",
    "ing_data[350]",
    "ing_data[351]",
    "ing_data[352]",
    "ing_data[353]",
    "ing_data[354]",
    "ing_data[355]",
    "ing_data[356]",
    "ing_data[357]",
    "ing_data[358]",
    "ing_data[359]",
    "ing_data[360]",
    "ing_data[361]",
    "ing_data[362]",
    "ing_data[363]",
    "ing_data[364]",
    "ing_data[365]",
    "ing_data[366]",
    "ing_data[367]",
    "ing_data[368]",
    "ing_data[369]",
    "ing_data[370]",
    "ing_data[371]",
    "ing_data[372]",
    "ing_data[373]",
    "ing_data[374]",
    "ing_data[375]",
    "ing_data[376]",
    "ing_data[377]",
    "ing_data[378]",
    "ing_data[379]",
    "ing_data[380]",
    "ing_data[381]",
    "ing_data[382]",
    "ing_data[383]",
    "ing_data[459]",
    "ing_data[460]",
    "ing_data[461]",
    "ing_data[462]",
    "ing_data[463]",
    "ing_data[464]",
    "ing_data[465]",
    "ing_data[466]",
    "ing_data[467]",
    "ing_data[468]",
    "ing_data[469]",
    "ing_data[470]",
    "ing_data[471]",
    "ing_data[472]",
    "ing_data[473]",
    "ing_data[474]",
    "ing_data[475]",
    "ing_data[476]",
    "ing_data[477]",
    "ing_data[478]",
    "ing_data[479]",
    "ing_data[480]",
    "ing_data[481]",
    "ing_data[482]",
    "ing_data[483]",
    "ing_data[484]",
    "ing_data[485]",
    "ing_data[486]",
    "ing_data[487]",
    "ing_data[488]",
    "ing_data[489]",
    "ing_data[490]",
    "ing_data[491]",
    "ing_data[492]",
    "ing_data[493]",
    "ing_data[494]",
    "ing_data[495]",
    "ing_data[496]",
    "ing_data[497]",
    "ing_data[498]",
    "ing_data[499]",
    "ing_data[500]",
    "ing_data[501]",
    "ing_data[502]",
    "ing_data[503]",
    "ing_data[504]",
    "ing_data[505]",
    "ing_data[506]",
    "ing_data[507]",
    "ing_data[508]",
    "ing_data[509]",
    "ing_data[510]",
    "ing_data[511]",
]
reason = "bits 127 to 75 of each lane's record are reserved for the receive pipelines, and the interface document says the reorder buffer ignores them"

[[allow]]
what = "constant_output"
names = [
    "cpl_data[43]",
    "cpl_data[44]",
    "cpl_data[45]",
    "cpl_data[46]",
    "cpl_data[47]",
    "cpl_data[48]",
    "cpl_data[49]",
    "cpl_data[50]",
    "cpl_data[51]",
    "cpl_data[52]",
    "cpl_data[53]",
    "cpl_data[54]",
    "cpl_data[55]",
    "cpl_data[56]",
    "cpl_data[57]",
    "cpl_data[58]",
    "cpl_data[59]",
    "cpl_data[60]",
    "cpl_data[61]",
    "cpl_data[62]",
    "cpl_data[63]",
    "ack_data[45]",
    "ack_data[46]",
    "ack_data[47]",
    "ack_data[48]",
    "ack_data[49]",
    "ack_data[50]",
    "ack_data[51]",
    "ack_data[52]",
    "ack_data[53]",
    "ack_data[54]",
    "ack_data[55]",
    "ack_data[56]",
    "ack_data[57]",
    "ack_data[58]",
    "ack_data[59]",
    "ack_data[60]",
    "ack_data[61]",
    "ack_data[62]",
    "ack_data[63]",
]
reason = "the upper bits of the completion and acknowledgment words are zero by the interface document"

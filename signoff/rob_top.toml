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
scheme = "static"
from = ["u_apb_regs.pll_reset_bit", "u_apb_regs.multiplier"]
to = ["u_pll.RESET", "u_pll.CFG"]
reason = "Software changes PLL_CONFIG only while PLL_CONTROL.pll_reset holds the PLL in reset, and pll_reset itself changes only by an APB write, so both are static while the PLL runs. The SDC bounds both to one core period against REFCLK."

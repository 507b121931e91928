{
  "top": "rob_bank",
  "files": [
    "build/low_power/src/rtl/lib/rob_clock_gate.v",
    "build/low_power/src/rtl/lib/rob_reset_sync.v",
    "build/low_power/src/rtl/lib/rob_sram_128x64.v",
    "build/low_power/src/rtl/lib/rob_sync.v",
    "build/low_power/src/rtl/bank/rob_bank.v",
    "build/low_power/src/rtl/bank/rob_bank_counters.v",
    "build/low_power/src/rtl/bank/rob_bank_execute.v",
    "build/low_power/src/rtl/bank/rob_bank_first_zero.v",
    "build/low_power/src/rtl/bank/rob_bank_input.v",
    "build/low_power/src/rtl/bank/rob_bank_merge_buffer.v",
    "build/low_power/src/rtl/bank/rob_bank_path_update.v",
    "build/low_power/src/rtl/bank/rob_bank_pending.v",
    "build/low_power/src/rtl/bank/rob_bank_read.v",
    "build/low_power/src/rtl/bank/rob_bank_response.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rob_tb",
    "files": [
      "build/low_power/src/rtl/lib/rob_revision_bit.v",
      "build/low_power/src/rtl/top/rob_apb_regs.v",
      "build/low_power/src/rtl/top/rob_close_drain.v",
      "build/low_power/src/rtl/top/rob_crossbar.v",
      "build/low_power/src/rtl/top/rob_crossbar_port.v",
      "build/low_power/src/rtl/top/rob_lane_buffer.v",
      "build/low_power/src/rtl/top/rob_mailbox.v",
      "build/low_power/src/rtl/top/rob_output_merge.v",
      "build/low_power/src/rtl/top/rob_pll_control.v",
      "build/low_power/src/rtl/top/rob_queue.v",
      "build/low_power/src/rtl/top/rob_reset_control.v",
      "build/low_power/src/rtl/top/rob_top.v",
      "views/pll/rob_pll_model.v",
      "build/low_power/src/model/rob_ref.sv",
      "build/low_power/src/tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=random",
      "+test=edges",
      "+test=stalls",
      "+test=reopen",
      "+test=buffers",
      "+test=mailbox",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=pll",
      "+test=purge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/low_power/src/model/rob_ref.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/rob_bank.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "rob_top",
  "files": [
    "build/low_power/src/rtl/lib/rob_async_reset_sync.v",
    "build/low_power/src/rtl/lib/rob_clock_gate.v",
    "build/low_power/src/rtl/lib/rob_reset_sync.v",
    "build/low_power/src/rtl/lib/rob_revision_bit.v",
    "build/low_power/src/rtl/lib/rob_sram_128x64.v",
    "build/low_power/src/rtl/lib/rob_sync.v",
    "build/low_power/src/rtl/lib/rob_sync_clear.v",
    "build/low_power/src/rtl/bank/rob_bank.v",
    "build/low_power/src/rtl/bank/rob_bank_counters.v",
    "build/low_power/src/rtl/bank/rob_bank_execute.v",
    "build/low_power/src/rtl/bank/rob_bank_first_zero.v",
    "build/low_power/src/rtl/bank/rob_bank_input.v",
    "build/low_power/src/rtl/bank/rob_bank_merge_buffer.v",
    "build/low_power/src/rtl/bank/rob_bank_path_update.v",
    "build/low_power/src/rtl/bank/rob_bank_pending.v",
    "build/low_power/src/rtl/bank/rob_bank_read.v",
    "build/low_power/src/rtl/bank/rob_bank_response.v",
    "build/low_power/src/rtl/top/rob_apb_regs.v",
    "build/low_power/src/rtl/top/rob_close_drain.v",
    "build/low_power/src/rtl/top/rob_crossbar.v",
    "build/low_power/src/rtl/top/rob_crossbar_port.v",
    "build/low_power/src/rtl/top/rob_lane_buffer.v",
    "build/low_power/src/rtl/top/rob_mailbox.v",
    "build/low_power/src/rtl/top/rob_output_merge.v",
    "build/low_power/src/rtl/top/rob_pll.v",
    "build/low_power/src/rtl/top/rob_pll_control.v",
    "build/low_power/src/rtl/top/rob_queue.v",
    "build/low_power/src/rtl/top/rob_reset_control.v",
    "build/low_power/src/rtl/top/rob_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_tb",
    "files": [
      "build/low_power/src/model/rob_ref.sv",
      "build/low_power/src/tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeregfile_128x64",
    "rob_pll",
    "rob_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/rob_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

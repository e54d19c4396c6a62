{
  "top": "l2s_slice",
  "files": [
    "rtl/l2s_clock_gate.sv",
    "rtl/l2s_sram_256x128.sv",
    "rtl/l2s_sram_64x256.sv",
    "rtl/l2s_sram_64x64.sv",
    "rtl/l2s_bank_input_queue.sv",
    "rtl/l2s_bank_output_queue.sv",
    "rtl/l2s_bank_replay.sv",
    "rtl/l2s_bank_resources.sv",
    "rtl/l2s_bank_table.sv",
    "rtl/l2s_bank_state_loop.sv",
    "rtl/l2s_bank_probe.sv",
    "rtl/l2s_bank_channel.sv",
    "rtl/l2s_bank.sv",
    "rtl/l2s_sync.sv",
    "rtl/l2s_reset_sync.sv",
    "rtl/l2s_sram_128x64.sv",
    "rtl/l2s_rr_arbiter.sv",
    "rtl/l2s_skid_buffer.sv",
    "rtl/l2s_home_queue.sv",
    "rtl/l2s_up_port.sv",
    "rtl/l2s_req_xbar.sv",
    "rtl/l2s_rsp_xbar.sv",
    "rtl/l2s_merge_buf.sv",
    "rtl/l2s_wb_buf.sv",
    "rtl/l2s_mem_port.sv",
    "rtl/l2s_counters.sv",
    "rtl/l2s_status_sync.sv",
    "rtl/l2s_regs.sv",
    "rtl/l2s_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2s_slice_tb",
    "files": [
      "tb/l2s_tb_pkg.sv",
      "tb/l2s_tb_client.sv",
      "tb/l2s_tb_home.sv",
      "tb/l2s_tb_ahb.sv",
      "tb/l2s_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=memory_side",
      "+test=review",
      "+test=races",
      "+test=limits",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=stress +seed=3",
      "+test=stress +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/l2s_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "l2s_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2s_slice.json",
    "sdc": [
      "constraints/l2s_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sectors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

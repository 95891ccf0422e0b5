{
  "top": "hzm_bank",
  "files": [
    "rtl/hzm_pkg.sv",
    "rtl/bank/hzm_bank_pkg.sv",
    "rtl/lib/hzm_line_ram.sv",
    "rtl/lib/hzm_tag_ram.sv",
    "rtl/bank/hzm_bank_queue.sv",
    "rtl/bank/hzm_bank_lookup.sv",
    "rtl/bank/hzm_bank_test.sv",
    "rtl/bank/hzm_miss_tracker.sv",
    "rtl/bank/hzm_bank_evict.sv",
    "rtl/bank/hzm_bank_flush.sv",
    "rtl/bank/hzm_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hzm_tb",
    "files": [
      "rtl/lib/hzm_clamp_and.sv",
      "rtl/lib/hzm_clock_gate.sv",
      "rtl/lib/hzm_clock_mux.sv",
      "rtl/lib/hzm_stage_ram.sv",
      "rtl/lib/hzm_sync.sv",
      "rtl/top/hzm_req_in.sv",
      "rtl/top/hzm_desc.sv",
      "rtl/top/hzm_addr.sv",
      "rtl/top/hzm_dispatch.sv",
      "rtl/top/hzm_rob.sv",
      "rtl/top/hzm_out_slice.sv",
      "rtl/top/hzm_flush.sv",
      "rtl/top/hzm_group_bus.sv",
      "rtl/top/hzm_line_in.sv",
      "rtl/top/hzm_bank_port.sv",
      "rtl/top/hzm_reset_sync.sv",
      "rtl/top/hzm_pm_seq.sv",
      "rtl/top/hzm_pm_ctrl.sv",
      "rtl/top/hzm_axi_rd.sv",
      "rtl/top/hzm_axi_wr.sv",
      "rtl/top/hzm_top.sv",
      "model/hzm_ref_model.sv",
      "tb/hzm_l2_slave.sv",
      "tb/hzm_regulator.sv",
      "tb/hzm_result_checker.sv",
      "tb/hzm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=hit",
      "+test=latency",
      "+test=update",
      "+test=miss",
      "+test=victim",
      "+test=flush",
      "+test=backpressure",
      "+test=power",
      "+test=resets",
      "+test=errors",
      "+test=pitch",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/hzm_ref_model.sv",
  "macros": [
    "fakeram_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hzm_bank/config.mk",
    "sdc": [
      "flow/sdc/hzm_bank.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

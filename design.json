{
  "top": "mca",
  "files": [
    "rtl/mca_pkg.sv",
    "rtl/mca_sync.sv",
    "rtl/mca_reset_sync.sv",
    "rtl/mca_clock_gate.sv",
    "rtl/mca_mask_ram.sv",
    "rtl/mca_ctx_ram.sv",
    "rtl/mca_ack_lane.sv",
    "rtl/mca_ack_column.sv",
    "rtl/mca_ack_xbar.sv",
    "rtl/mca_alloc.sv",
    "rtl/mca_bank_free.sv",
    "rtl/mca_bank_rspbuf.sv",
    "rtl/mca_bank_scrub.sv",
    "rtl/mca_bank.sv",
    "rtl/mca_gather.sv",
    "rtl/mca_regs_apb.sv",
    "rtl/mca_regs_core.sv",
    "rtl/mca_regs.sv",
    "rtl/mca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mca_tb",
    "files": [
      "tb/mca_ref_pkg.sv",
      "tb/mca_req_agent.sv",
      "tb/mca_ack_agent.sv",
      "tb/mca_rsp_agent.sv",
      "tb/mca_apb_agent.sv",
      "tb/mca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_first_cycle",
      "+test=errors",
      "+test=timeout",
      "+test=rsp_stall",
      "+test=one_bank",
      "+test=random",
      "+test=models",
      "+test=fill"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mca_flow.sdc"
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

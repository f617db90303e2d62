{
  "top": "rqc",
  "files": [
    "rtl/rqc_sync.sv",
    "rtl/rqc_clock_gate.sv",
    "rtl/rqc_sram_64x256.sv",
    "rtl/rqc_apb_regs.sv",
    "rtl/rqc_bank.sv",
    "rtl/rqc_xbar.sv",
    "rtl/rqc_tag.sv",
    "rtl/rqc_step_fe.sv",
    "rtl/rqc_evict_fill.sv",
    "rtl/rqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rqc_tb",
    "files": [
      "tb/rqc_ref_pkg.sv",
      "tb/rqc_bench_pkg.sv",
      "tb/rqc_mem_model.sv",
      "tb/rqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=queue_full",
      "+test=pinned",
      "+test=evict_fill",
      "+test=hazards",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rqc_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "niter_pfx",
  "files": [
    "rtl/niter_pfx_pkg.sv",
    "rtl/pfx_sync.sv",
    "rtl/pfx_reset_sync.sv",
    "rtl/pfx_clocked_reset_sync.sv",
    "rtl/pfx_clock_gate.sv",
    "rtl/pfx_sram_256x64.sv",
    "rtl/pfx_sram_256x32.sv",
    "rtl/pfx_beat_register.sv",
    "rtl/pfx_apb.sv",
    "rtl/pfx_regs.sv",
    "rtl/pfx_table_engine.sv",
    "rtl/pfx_walk.sv",
    "rtl/pfx_parse.sv",
    "rtl/pfx_lane.sv",
    "rtl/pfx_inplace.sv",
    "rtl/pfx_offset.sv",
    "rtl/pfx_pack.sv",
    "rtl/pfx_egress_buffer.sv",
    "rtl/pfx_edit.sv",
    "rtl/pfx_credit.sv",
    "rtl/niter_pfx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "niter_pfx_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_256x32.sv",
      "model/niter_pfx_model.sv",
      "tb/niter_pfx_tb_pkg.sv",
      "tb/niter_pfx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=next_beat",
      "+test=cases",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/niter_pfx_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/niter_pfx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

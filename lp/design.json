{
  "top": "niter_pfx",
  "files": [
    "build/lp/src/rtl/niter_pfx_pkg.sv",
    "build/lp/src/rtl/pfx_sync.sv",
    "build/lp/src/rtl/pfx_reset_sync.sv",
    "build/lp/src/rtl/pfx_clocked_reset_sync.sv",
    "build/lp/src/rtl/pfx_clock_gate.sv",
    "build/lp/src/rtl/pfx_sram_256x64.sv",
    "build/lp/src/rtl/pfx_sram_256x32.sv",
    "build/lp/src/rtl/pfx_beat_register.sv",
    "build/lp/src/rtl/pfx_apb.sv",
    "build/lp/src/rtl/pfx_regs.sv",
    "build/lp/src/rtl/pfx_table_engine.sv",
    "build/lp/src/rtl/pfx_walk.sv",
    "build/lp/src/rtl/pfx_parse.sv",
    "build/lp/src/rtl/pfx_lane.sv",
    "build/lp/src/rtl/pfx_inplace.sv",
    "build/lp/src/rtl/pfx_offset.sv",
    "build/lp/src/rtl/pfx_pack.sv",
    "build/lp/src/rtl/pfx_egress_buffer.sv",
    "build/lp/src/rtl/pfx_edit.sv",
    "build/lp/src/rtl/pfx_credit.sv",
    "build/lp/src/rtl/niter_pfx.sv"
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
      "build/lp/src/tb/macros/fakeram_256x64.sv",
      "build/lp/src/tb/macros/fakeram7_256x32.sv",
      "build/lp/src/model/niter_pfx_model.sv",
      "build/lp/src/tb/niter_pfx_tb_pkg.sv",
      "build/lp/src/tb/niter_pfx_tb.sv"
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
      "+test=random +seed=2",
      "+test=permissions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lp/src/model/niter_pfx_model.sv",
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

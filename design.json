{
  "top": "mvi",
  "files": [
    "rtl/mvi_pkg.sv",
    "rtl/mvi_sync.sv",
    "rtl/mvi_reset_sync.sv",
    "rtl/mvi_clock_gate.sv",
    "rtl/mvi_sram_256x128.sv",
    "rtl/mvi_sram_256x64.sv",
    "rtl/mvi_fma3.sv",
    "rtl/mvi_apb_bridge.sv",
    "rtl/mvi_regs.sv",
    "rtl/mvi_plane_in.sv",
    "rtl/mvi_plane_store.sv",
    "rtl/mvi_bank_arbiter.sv",
    "rtl/mvi_crossbar.sv",
    "rtl/mvi_scoreboard.sv",
    "rtl/mvi_quad_in.sv",
    "rtl/mvi_issue.sv",
    "rtl/mvi_lane.sv",
    "rtl/mvi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "mvi_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/mvi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=conflicts",
      "+test=credits",
      "+test=fpcorner",
      "+test=reuse +stale",
      "+test=destorder",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_reset +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mvi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mvi_func.sdc"
    ]
  },
  "goal": {
    "figure": "results_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

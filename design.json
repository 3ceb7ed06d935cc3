{
  "top": "halley",
  "files": [
    "rtl/halley_sync.v",
    "rtl/halley_reset_sync.v",
    "rtl/halley_clock_gate.v",
    "rtl/halley_clock_mux.v",
    "rtl/halley_sram_table.v",
    "rtl/halley_sram_action.v",
    "rtl/halley_mbist_collar.v",
    "rtl/halley_mbist_ctrl.v",
    "rtl/halley_tap.v",
    "rtl/halley_front.v",
    "rtl/halley_arbiter.v",
    "rtl/halley_delay.v",
    "rtl/halley_slice.v",
    "rtl/halley_resolve.v",
    "rtl/halley_config.v",
    "rtl/halley.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "halley_tb",
    "files": [
      "build/halley/src/model/halley_model_pkg.sv",
      "build/halley/src/tb/halley_bench_pkg.sv",
      "build/halley/src/tb/halley_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=map",
      "+test=reset",
      "+test=trst",
      "+test=tap",
      "+test=bist",
      "+test=bist_faults"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/halley_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

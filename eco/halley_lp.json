{
  "top": "halley",
  "files": [
    "build/halley_lp/src/rtl/halley_sync.v",
    "build/halley_lp/src/rtl/halley_reset_sync.v",
    "build/halley_lp/src/rtl/halley_clock_gate.v",
    "build/halley_lp/src/rtl/halley_clock_mux.v",
    "build/halley_lp/src/rtl/halley_sram_table.v",
    "build/halley_lp/src/rtl/halley_sram_action.v",
    "build/halley_lp/src/rtl/halley_mbist_collar.v",
    "build/halley_lp/src/rtl/halley_mbist_ctrl.v",
    "build/halley_lp/src/rtl/halley_tap.v",
    "build/halley_lp/src/rtl/halley_front.v",
    "build/halley_lp/src/rtl/halley_arbiter.v",
    "build/halley_lp/src/rtl/halley_delay.v",
    "build/halley_lp/src/rtl/halley_slice.v",
    "build/halley_lp/src/rtl/halley_resolve.v",
    "build/halley_lp/src/rtl/halley_config.v",
    "build/halley_lp/src/rtl/halley.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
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
      "build/halley_lp/src/model/halley_model_pkg.sv",
      "build/halley_lp/src/tb/halley_bench_pkg.sv",
      "build/halley_lp/src/tb/halley_tb.sv"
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
      "+test=ready,tap_edges,slice_reset,map",
      "+test=reset",
      "+test=trst",
      "+test=tap",
      "+test=bist",
      "+test=bist_faults",
      "+test=stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/halley_lp/src/model/halley_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/halley_lp/constraints/func.sdc"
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

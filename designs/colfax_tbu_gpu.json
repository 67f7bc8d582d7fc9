{
  "top": "colfax_tbu_gpu",
  "files": [
    "build/gpu/src/rtl/common/*.sv",
    "build/gpu/src/rtl/slice/*.sv",
    "build/gpu/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tbu",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_tbu_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbu_tb",
    "files": [
      "build/gpu/src/model/*.sv",
      "build/gpu/src/tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fragmented",
      "+test=bank",
      "+test=invalidate",
      "+test=cases",
      "+test=range",
      "+test=tbu_reset",
      "+test=fab_reset",
      "+test=registers",
      "+test=crossing",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "TBU_TOP": "colfax_tbu_gpu",
      "TBU_STREAM_TRACKERS": "12"
    }
  },
  "spec": "doc/plan.rst",
  "model": "build/gpu/src/model/tbu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "tbu_slice_gpu"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/colfax_tbu/config.mk",
    "sdc": [
      "constraints/colfax_tbu_gpu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_translations_per_cycle_min",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

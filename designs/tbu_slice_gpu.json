{
  "top": "tbu_slice_gpu",
  "files": [
    "build/gpu/src/rtl/common/*.sv",
    "build/gpu/src/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tbu",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_tbu_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tbu_tb",
    "files": [
      "build/gpu/src/rtl/top/*.sv",
      "build/gpu/src/model/*.sv",
      "build/gpu/src/tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tbu_slice/config.mk",
    "sdc": [
      "constraints/tbu_slice_gpu_func.sdc"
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

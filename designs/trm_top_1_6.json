{
  "top": "trm_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "clk_disp",
      "period_ns": 15.384,
      "target_ns": 15.384
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_disp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trm_tb",
    "files": [
      "tb/trm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency_wait",
      "+test=scroll",
      "+test=epochs",
      "+test=trim",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_disp",
      "+test=reset_both",
      "+test=standby",
      "+test=collide",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/plane.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "trm_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trm_top_1_6/config.mk",
    "sdc": [
      "constraints/trm_top_1_6_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_clocks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "spe_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/eigen/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "hclk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spe_top_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=decomposition",
      "+test=weak_user",
      "+test=reconfig",
      "+test=framing",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=reset_bridge",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spe/system.py",
  "macros": [
    "spe_lane",
    "spe_eigen",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spe_top.mk",
    "sdc": [
      "constraints/spe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AMBA AHB-Lite protocol specification",
      "C4 Bus (valid/ready handshakes)"
    ]
  }
}

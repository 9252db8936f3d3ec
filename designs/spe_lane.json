{
  "top": "spe_lane",
  "files": [
    "rtl/common/spe_clock_gate.sv",
    "rtl/common/spe_sram_256x128.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spe_top_tb",
    "files": [
      "rtl/common/spe_sram_64x256.sv",
      "rtl/common/spe_reset_sync.sv",
      "rtl/common/spe_sync_bit.sv",
      "rtl/eigen/*.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "model": "model/spe/lane.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spe_lane.mk",
    "sdc": [
      "constraints/spe_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "C4 Bus (valid/ready handshakes)"
    ]
  }
}

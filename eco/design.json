{
  "top": "blowhole_duc",
  "files": [
    "build/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_fh",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "clk_smp",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "clk_cfg",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fh_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_blowhole_duc",
    "files": [
      "build/src/tb/tb_port_guard.sv",
      "build/src/tb/tb_blowhole_duc.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=formats",
      "+test=backpressure +seed=1",
      "+test=malformed",
      "+test=registers",
      "+test=carrier",
      "+test=reset_alone +seed=1",
      "+test=reset_alone +seed=2",
      "+test=reset_sweep",
      "+test=reset_together",
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/duc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/blowhole_duc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "sre_norm",
  "files": [
    "rtl/common/sre_pkg.sv",
    "rtl/common/sre_clock_gate.sv",
    "rtl/norm/sre_norm.sv",
    "rtl/norm/sre_norm_cumsum.sv",
    "rtl/norm/sre_norm_egress.sv",
    "rtl/norm/sre_norm_exp.sv",
    "rtl/norm/sre_norm_exp_unit.sv",
    "rtl/norm/sre_norm_scale.sv",
    "rtl/norm/sre_norm_stats.sv",
    "rtl/norm/sre_norm_to_fixed.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sre_norm_tb",
    "files": [
      "tb/sre_norm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/norm_mixed.txt",
      "tests/cases/norm_peers.txt",
      "tests/cases/norm_special.txt",
      "tests/cases/norm_nan.txt",
      "tests/cases/norm_top_p.txt",
      "tests/cases/norm_tiny.txt",
      "tests/cases/norm_ahead.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peers +seed=2",
      "+test=late +seed=3",
      "+test=interleave +seed=4",
      "+test=backpressure +seed=5",
      "+test=stall +seed=6",
      "+test=special +seed=7",
      "+test=nan_keys +seed=8",
      "+test=top_p +seed=9",
      "+test=reset +seed=10",
      "+test=tiny +seed=11",
      "+test=ahead +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sre_model/norm_arith.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/sre_norm.tcl",
    "sdc": [
      "constraints/sre_norm_func.sdc",
      "constraints/sre_norm_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_norm_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

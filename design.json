{
  "top": "sre_top",
  "files": [
    "rtl/common/sre_pkg.sv",
    "rtl/common/sre_clock_gate.sv",
    "rtl/common/sre_sram_64x64.sv",
    "rtl/common/sre_sync.sv",
    "rtl/macro/fakeregfile_64x64.sv",
    "rtl/lane/sre_lane.sv",
    "rtl/lane/sre_lane_banks.sv",
    "rtl/lane/sre_lane_bitonic.sv",
    "rtl/lane/sre_lane_ingress.sv",
    "rtl/lane/sre_lane_merge.sv",
    "rtl/lane/sre_lane_sched.sv",
    "rtl/lane/sre_lane_upstream.sv",
    "rtl/norm/sre_norm.sv",
    "rtl/norm/sre_norm_cumsum.sv",
    "rtl/norm/sre_norm_egress.sv",
    "rtl/norm/sre_norm_exp.sv",
    "rtl/norm/sre_norm_exp_unit.sv",
    "rtl/norm/sre_norm_scale.sv",
    "rtl/norm/sre_norm_stats.sv",
    "rtl/norm/sre_norm_to_fixed.sv",
    "rtl/top/sre_axil_front.sv",
    "rtl/top/sre_axil_regfile.sv",
    "rtl/top/sre_axil_regs.sv",
    "rtl/top/sre_chain_link.sv",
    "rtl/top/sre_egress_retime.sv",
    "rtl/top/sre_reset_sync.sv",
    "rtl/top/sre_rx_retime.sv",
    "rtl/top/sre_stats_link.sv",
    "rtl/top/sre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "axi_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sre_top_tb",
    "files": [
      "tb/sre_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peers +seed=2",
      "+test=backpressure +seed=3",
      "+test=errors +seed=4",
      "+test=registers +seed=5",
      "+test=skew +seed=6",
      "+test=drain,waiting +seed=7",
      "+test=reset_mid +seed=8",
      "+test=reset_min +seed=9 +verilator+rand+reset+2",
      "+test=reset_axi,bus_reset_valid +seed=10",
      "+test=short +seed=11",
      "+test=bands,latency +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sre_model/block.py",
  "macros": [
    "sre_lane",
    "sre_norm",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/sre_top.tcl",
    "sdc": [
      "constraints/sre_top_func.sdc",
      "constraints/sre_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "request_interval_times_width",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mitosis_cre",
  "files": [
    "rtl/ihp/sync_2ff.v",
    "rtl/ihp/reset_sync.v",
    "rtl/ihp/clock_gate.v",
    "rtl/ihp/mem_256x32.v",
    "rtl/ihp/mem_512x32.v",
    "rtl/ring_node.v",
    "rtl/reg_bridge.v",
    "rtl/ingress.v",
    "rtl/corr_lane.v",
    "rtl/correlator.v",
    "rtl/averager.v",
    "rtl/dft.v",
    "rtl/cordic.v",
    "rtl/peak_finder.v",
    "rtl/result_stream.v",
    "rtl/mitosis_cre.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_mitosis_cre",
    "files": [
      "tb/cre_model.sv",
      "tb/tb_mitosis_cre.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=disable",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=errors",
      "+test=clear",
      "+test=framing",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cre_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mitosis_cre_ihp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

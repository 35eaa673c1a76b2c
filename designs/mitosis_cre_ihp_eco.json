{
  "top": "mitosis_cre",
  "files": [
    "build/eco/src/rtl/ihp/sync_2ff.v",
    "build/eco/src/rtl/ihp/reset_sync.v",
    "build/eco/src/rtl/ihp/clock_gate.v",
    "build/eco/src/rtl/ihp/mem_256x32.v",
    "build/eco/src/rtl/ihp/mem_512x32.v",
    "build/eco/src/rtl/ring_node.v",
    "build/eco/src/rtl/reg_bridge.v",
    "build/eco/src/rtl/ingress.v",
    "build/eco/src/rtl/corr_lane.v",
    "build/eco/src/rtl/correlator.v",
    "build/eco/src/rtl/averager.v",
    "build/eco/src/rtl/dft.v",
    "build/eco/src/rtl/cordic.v",
    "build/eco/src/rtl/peak_finder.v",
    "build/eco/src/rtl/result_stream.v",
    "build/eco/src/rtl/mitosis_cre.v"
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
      "build/eco/src/tb/cre_model.sv",
      "build/eco/src/tb/tb_mitosis_cre.sv"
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
      "+test=drain",
      "+test=first_error"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/cre_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "build/eco/src/constraints/mitosis_cre_ihp_func.sdc"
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

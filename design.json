{
  "top": "swc_core",
  "files": [
    "rtl/swc_pkg.sv",
    "rtl/swc_bank_pair.sv",
    "rtl/swc_bank_ram.sv",
    "rtl/swc_bm_admit.sv",
    "rtl/swc_bm_alloc.sv",
    "rtl/swc_bm_link_write.sv",
    "rtl/swc_bm_next_map.sv",
    "rtl/swc_bm_place.sv",
    "rtl/swc_bm_read_arb.sv",
    "rtl/swc_bridge_cfg.sv",
    "rtl/swc_buffer_mgr.sv",
    "rtl/swc_clock_ctrl.sv",
    "rtl/swc_clock_gate.sv",
    "rtl/swc_clock_mux.sv",
    "rtl/swc_core.sv",
    "rtl/swc_egress.sv",
    "rtl/swc_ig_release.sv",
    "rtl/swc_ingress.sv",
    "rtl/swc_link_ram.sv",
    "rtl/swc_passthru.sv",
    "rtl/swc_read_xbar.sv",
    "rtl/swc_reset_sync.sv",
    "rtl/swc_write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "swc_tb",
    "files": [
      "tb/swc_tb_pkg.sv",
      "tb/swc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=bankstress",
      "+test=sizes",
      "+test=smalltlp",
      "+test=npblock",
      "+test=threshold",
      "+test=routing",
      "+test=reset,passthru",
      "+test=shift",
      "+test=handoff,inorder"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/swc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/swc_core_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

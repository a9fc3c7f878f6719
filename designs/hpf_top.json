{
  "top": "hpf_top",
  "files": [
    "rtl/hpf_pkg.sv",
    "rtl/hpf_clkgate.sv",
    "rtl/hpf_clkmux.sv",
    "rtl/hpf_lockup.sv",
    "rtl/hpf_sync.sv",
    "rtl/hpf_sram_64x256.sv",
    "rtl/hpf_sram_128x64.sv",
    "rtl/hpf_sram_2048x39.sv",
    "rtl/hpf_segbuf.sv",
    "rtl/hpf_segtab.sv",
    "rtl/hpf_window.sv",
    "rtl/hpf_hash.sv",
    "rtl/hpf_xbar.sv",
    "rtl/hpf_bankq.sv",
    "rtl/hpf_bank.sv",
    "rtl/hpf_hitbuf.sv",
    "rtl/hpf_hitcol.sv",
    "rtl/hpf_lanecfg.sv",
    "rtl/hpf_lane.sv",
    "rtl/hpf_ingress.sv",
    "rtl/hpf_tailstore.sv",
    "rtl/hpf_dispatch.sv",
    "rtl/hpf_merge.sv",
    "rtl/hpf_ahb.sv",
    "rtl/hpf_cdc.sv",
    "rtl/hpf_cfgstage.sv",
    "rtl/hpf_testclk.sv",
    "rtl/hpf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 1.818, "target_ns": 1.818},
    {"port": "test_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hpf_top_tb",
    "files": ["tb/hpf_ref_pkg.sv", "tb/hpf_rstn_multicycle_check.sv", "tb/hpf_test_input_check.sv", "tb/hpf_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/hash_vectors.txt"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=lengths",
      "+test=splice",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=random +seed=1",
      "+test=scan",
      "+test=phase"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hpf_model.py",
  "macros": ["fakeram7_2048x39", "fakeram7_128x64", "fakeram7_64x256", "hpf_lane"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

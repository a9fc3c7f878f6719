{
  "top": "hpf_lane",
  "files": [
    "rtl/hpf_pkg.sv",
    "rtl/hpf_clkgate.sv",
    "rtl/hpf_lockup.sv",
    "rtl/hpf_sram_64x256.sv",
    "rtl/hpf_sram_128x64.sv",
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
    "rtl/hpf_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hpf_lane_tb",
    "files": ["tb/hpf_ref_pkg.sv", "tb/hpf_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases/hash_vectors.txt"],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bank_rate +seed=1",
      "+test=lengths",
      "+test=backpressure",
      "+test=short",
      "+test=reuse",
      "+test=config",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hpf_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

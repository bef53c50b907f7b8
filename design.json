{
  "top": "ulm",
  "files": [
    "rtl/ulm_pkg.sv",
    "rtl/ulm_clock_gate.sv",
    "rtl/ulm_bank.sv",
    "rtl/ulm_oc_port.sv",
    "rtl/ulm_lsu_seq.sv",
    "rtl/ulm_l2_port.sv",
    "rtl/ulm_alloc.sv",
    "rtl/ulm_remap.sv",
    "rtl/ulm_arbiter.sv",
    "rtl/ulm_req_xbar.sv",
    "rtl/ulm_ret_xbar.sv",
    "rtl/ulm_tags.sv",
    "rtl/ulm_fill.sv",
    "rtl/ulm.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.937, "target_ns": 0.937}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ulm_tb",
    "files": ["model/ulm_ref_pkg.sv", "tb/ulm_tb_pkg.sv", "tb/ulm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=conflict",
      "+test=compaction",
      "+test=cache",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review_pool",
      "+test=review_link",
      "+test=model_pipeline",
      "+test=model_cache"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ulm_ref_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ulm_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_mix", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

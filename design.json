{
  "top": "auklet_tbtx",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8928, "target_ns": 0.8928},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_auklet_tbtx",
    "files": ["tb/tb_auklet_tbtx.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=partial", "+test=reset_clk", "+test=reset_apb",
                 "+test=reset_ready", "+test=apb", "+test=stalls", "+test=training", "+test=constellations",
                 "+test=ltf_stall"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tbtx_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_fe_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

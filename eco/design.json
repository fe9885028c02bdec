{
  "top": "auklet_tbtx",
  "files": [
    "build/eco/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_auklet_tbtx",
    "files": [
      "build/eco/src/tb/tb_auklet_tbtx.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=idle +cases=build/eco/src/tests/cases",
      "+test=partial +cases=build/eco/src/tests/cases",
      "+test=reset_clk +cases=build/eco/src/tests/cases",
      "+test=reset_apb +cases=build/eco/src/tests/cases",
      "+test=reset_ready +cases=build/eco/src/tests/cases",
      "+test=apb +cases=build/eco/src/tests/cases",
      "+test=stalls +cases=build/eco/src/tests/cases",
      "+test=training +cases=build/eco/src/tests/cases",
      "+test=constellations +cases=build/eco/src/tests/cases",
      "+test=ltf_stall +cases=build/eco/src/tests/cases",
      "+test=tone_plan +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/tbtx_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fe_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

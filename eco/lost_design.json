{
  "top": "auklet_tbtx",
  "files": [
    "build/lost/src/rtl/*.v"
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
      "build/lost/src/tb/tb_auklet_tbtx.sv"
    ],
    "inc": [
      "build/lost/src/tb"
    ],
    "data": [
      "build/lost/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/lost/src/tests/cases",
      "+test=idle +cases=build/lost/src/tests/cases",
      "+test=partial +cases=build/lost/src/tests/cases",
      "+test=reset_clk +cases=build/lost/src/tests/cases",
      "+test=reset_apb +cases=build/lost/src/tests/cases",
      "+test=reset_ready +cases=build/lost/src/tests/cases",
      "+test=apb +cases=build/lost/src/tests/cases",
      "+test=stalls +cases=build/lost/src/tests/cases",
      "+test=training +cases=build/lost/src/tests/cases",
      "+test=constellations +cases=build/lost/src/tests/cases",
      "+test=ltf_stall +cases=build/lost/src/tests/cases",
      "+test=tone_plan +cases=build/lost/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/lost/src/model/tbtx_model.py",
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

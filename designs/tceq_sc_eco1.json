{
  "top": "tceq_sc",
  "files": [
    "build/eco1/src/rtl/tceq_pkg.sv",
    "build/eco1/src/rtl/tceq_icg.sv",
    "build/eco1/src/rtl/sc_clk.sv",
    "build/eco1/src/rtl/sc_fir.sv",
    "build/eco1/src/rtl/sc_smet.sv",
    "build/eco1/src/rtl/sc_vit.sv",
    "build/eco1/src/rtl/sc_err.sv",
    "build/eco1/src/rtl/sc_lms.sv",
    "build/eco1/src/rtl/sc_tapio.sv",
    "build/eco1/src/rtl/tceq_sc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tceq_sc_tb",
    "files": [
      "build/eco1/src/tb/tceq_sc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tb/vectors"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload +lane=2 +vectors=build/eco1/src/tb/vectors",
      "+test=gaps +lane=6 +vectors=build/eco1/src/tb/vectors",
      "+test=converge +lane=4 +vectors=build/eco1/src/tb/vectors",
      "+test=taps +lane=1 +vectors=build/eco1/src/tb/vectors",
      "+test=limits +lane=3 +vectors=build/eco1/src/tb/vectors",
      "+test=save_adapt +lane=0 +vectors=build/eco1/src/tb/vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/tceq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tceq_sc.mk",
    "sdc": [
      "constraints/tceq_sc.func.sdc",
      "constraints/tceq_sc.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

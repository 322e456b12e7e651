{
  "top": "tceq_sc",
  "files": [
    "build/g900/src/rtl/tceq_pkg.sv",
    "build/g900/src/rtl/tceq_icg.sv",
    "build/g900/src/rtl/sc_clk.sv",
    "build/g900/src/rtl/sc_fir.sv",
    "build/g900/src/rtl/sc_smet.sv",
    "build/g900/src/rtl/sc_vit.sv",
    "build/g900/src/rtl/sc_err.sv",
    "build/g900/src/rtl/sc_lms.sv",
    "build/g900/src/rtl/sc_tapio.sv",
    "build/g900/src/rtl/tceq_sc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.11,
      "target_ns": 1.11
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
      "build/g900/src/tb/tceq_sc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/g900/src/tb/vectors"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload +lane=2 +vectors=build/g900/src/tb/vectors +period_ns=1.11",
      "+test=gaps +lane=6 +vectors=build/g900/src/tb/vectors +period_ns=1.11",
      "+test=converge +lane=4 +vectors=build/g900/src/tb/vectors +period_ns=1.11",
      "+test=taps +lane=1 +vectors=build/g900/src/tb/vectors +period_ns=1.11",
      "+test=limits +lane=3 +vectors=build/g900/src/tb/vectors +period_ns=1.11",
      "+test=save_adapt +lane=0 +vectors=build/g900/src/tb/vectors +period_ns=1.11",
      "+test=save_reset +lane=5 +vectors=build/g900/src/tb/vectors +period_ns=1.11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/g900/src/model/tceq_model.py",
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

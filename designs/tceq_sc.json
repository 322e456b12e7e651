{
  "top": "tceq_sc",
  "files": [
    "rtl/tceq_pkg.sv",
    "rtl/tceq_icg.sv",
    "rtl/sc_clk.sv",
    "rtl/sc_fir.sv",
    "rtl/sc_smet.sv",
    "rtl/sc_vit.sv",
    "rtl/sc_err.sv",
    "rtl/sc_lms.sv",
    "rtl/sc_tapio.sv",
    "rtl/tceq_sc.sv"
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
      "tb/tceq_sc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload +lane=2",
      "+test=gaps +lane=6",
      "+test=converge +lane=4",
      "+test=taps +lane=1",
      "+test=limits +lane=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tceq_model.py",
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

{
  "top": "tceq_top",
  "files": [
    "build/eco1/src/rtl/tceq_pkg.sv",
    "build/eco1/src/rtl/tceq_icg.sv",
    "build/eco1/src/rtl/tceq_sync.sv",
    "build/eco1/src/rtl/tceq_rst_sync.sv",
    "build/eco1/src/rtl/sc_clk.sv",
    "build/eco1/src/rtl/sc_fir.sv",
    "build/eco1/src/rtl/sc_smet.sv",
    "build/eco1/src/rtl/sc_vit.sv",
    "build/eco1/src/rtl/sc_err.sv",
    "build/eco1/src/rtl/sc_lms.sv",
    "build/eco1/src/rtl/sc_tapio.sv",
    "build/eco1/src/rtl/tceq_sc.sv",
    "build/eco1/src/rtl/top_in.sv",
    "build/eco1/src/rtl/top_hist.sv",
    "build/eco1/src/rtl/top_tapstore.sv",
    "build/eco1/src/rtl/top_gear.sv",
    "build/eco1/src/rtl/top_clk.sv",
    "build/eco1/src/rtl/top_regs.sv",
    "build/eco1/src/rtl/top_ahb.sv",
    "build/eco1/src/rtl/tceq_hist_ram.sv",
    "build/eco1/src/rtl/tceq_tap_ram.sv",
    "build/eco1/src/rtl/tceq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tceq_top_tb",
    "files": [
      "build/eco1/src/tb/tceq_ahb_master.sv",
      "build/eco1/src/tb/tceq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tb/vectors"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload +vectors=build/eco1/src/tb/vectors",
      "+test=gaps +vectors=build/eco1/src/tb/vectors",
      "+test=frozen +vectors=build/eco1/src/tb/vectors",
      "+test=converge +vectors=build/eco1/src/tb/vectors",
      "+test=taps +vectors=build/eco1/src/tb/vectors",
      "+test=reenable +vectors=build/eco1/src/tb/vectors",
      "+test=twins +vectors=build/eco1/src/tb/vectors",
      "+test=reset_dsp +vectors=build/eco1/src/tb/vectors",
      "+test=reset_ahb +vectors=build/eco1/src/tb/vectors",
      "+test=dec_phase +vectors=build/eco1/src/tb/vectors",
      "+test=tap_races +vectors=build/eco1/src/tb/vectors",
      "+test=limits +vectors=build/eco1/src/tb/vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/tceq_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "tceq_sc"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tceq_top.mk",
    "sdc": [
      "constraints/tceq_top.func.sdc",
      "constraints/tceq_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decoded_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "tceq_top",
  "files": [
    "build/l256/src/rtl/tceq_pkg.sv",
    "build/l256/src/rtl/tceq_icg.sv",
    "build/l256/src/rtl/tceq_sync.sv",
    "build/l256/src/rtl/tceq_rst_sync.sv",
    "build/l256/src/rtl/sc_clk.sv",
    "build/l256/src/rtl/sc_fir.sv",
    "build/l256/src/rtl/sc_smet.sv",
    "build/l256/src/rtl/sc_vit.sv",
    "build/l256/src/rtl/sc_err.sv",
    "build/l256/src/rtl/sc_lms.sv",
    "build/l256/src/rtl/sc_tapio.sv",
    "build/l256/src/rtl/tceq_sc.sv",
    "build/l256/src/rtl/top_in.sv",
    "build/l256/src/rtl/top_hist.sv",
    "build/l256/src/rtl/top_tapstore.sv",
    "build/l256/src/rtl/top_gear.sv",
    "build/l256/src/rtl/top_clk.sv",
    "build/l256/src/rtl/top_regs.sv",
    "build/l256/src/rtl/top_ahb.sv",
    "build/l256/src/rtl/tceq_hist_ram.sv",
    "build/l256/src/rtl/tceq_tap_ram.sv",
    "build/l256/src/rtl/tceq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.11,
      "target_ns": 1.11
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
      "build/l256/src/tb/tceq_ahb_master.sv",
      "build/l256/src/tb/tceq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/l256/src/tb/vectors"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload +vectors=build/l256/src/tb/vectors +period_ns=1.11",
      "+test=gaps +vectors=build/l256/src/tb/vectors +period_ns=1.11",
      "+test=frozen +vectors=build/l256/src/tb/vectors +period_ns=1.11",
      "+test=converge +vectors=build/l256/src/tb/vectors +period_ns=1.11",
      "+test=taps +vectors=build/l256/src/tb/vectors +period_ns=1.11",
      "+test=reenable +vectors=build/l256/src/tb/vectors +period_ns=1.11",
      "+test=twins +vectors=build/l256/src/tb/vectors +period_ns=1.11",
      "+test=reset_dsp +vectors=build/l256/src/tb/vectors +period_ns=1.11",
      "+test=reset_ahb +vectors=build/l256/src/tb/vectors +period_ns=1.11",
      "+test=dec_phase +vectors=build/l256/src/tb/vectors +period_ns=1.11",
      "+test=tap_races +vectors=build/l256/src/tb/vectors +period_ns=1.11",
      "+test=limits +vectors=build/l256/src/tb/vectors +period_ns=1.11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/l256/src/model/tceq_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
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

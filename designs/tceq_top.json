{
  "top": "tceq_top",
  "files": [
    "rtl/tceq_pkg.sv",
    "rtl/tceq_icg.sv",
    "rtl/tceq_sync.sv",
    "rtl/tceq_rst_sync.sv",
    "rtl/sc_clk.sv",
    "rtl/sc_fir.sv",
    "rtl/sc_smet.sv",
    "rtl/sc_vit.sv",
    "rtl/sc_err.sv",
    "rtl/sc_lms.sv",
    "rtl/sc_tapio.sv",
    "rtl/tceq_sc.sv",
    "rtl/top_in.sv",
    "rtl/top_hist.sv",
    "rtl/top_tapstore.sv",
    "rtl/top_gear.sv",
    "rtl/top_clk.sv",
    "rtl/top_regs.sv",
    "rtl/top_ahb.sv",
    "rtl/tceq_hist_ram.sv",
    "rtl/tceq_tap_ram.sv",
    "rtl/tceq_top.sv"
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
      "tb/tceq_ahb_master.sv",
      "tb/tceq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=frozen",
      "+test=converge",
      "+test=taps",
      "+test=reenable",
      "+test=twins",
      "+test=reset_dsp",
      "+test=reset_ahb",
      "+test=dec_phase",
      "+test=tap_races",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tceq_model.py",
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

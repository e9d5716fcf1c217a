{
  "top": "tpmi",
  "files": [
    "rtl/tpmi_pkg.sv",
    "rtl/tpmi.sv",
    "rtl/tpmi_chbuf.sv",
    "rtl/tpmi_clkgate.sv",
    "rtl/tpmi_codebook.sv",
    "rtl/tpmi_counters.sv",
    "rtl/tpmi_eng.sv",
    "rtl/tpmi_eng_chain.sv",
    "rtl/tpmi_eng_norm.sv",
    "rtl/tpmi_eng_schur.sv",
    "rtl/tpmi_eng_vround.sv",
    "rtl/tpmi_est.sv",
    "rtl/tpmi_est_accum.sv",
    "rtl/tpmi_est_average.sv",
    "rtl/tpmi_est_check.sv",
    "rtl/tpmi_est_conj.sv",
    "rtl/tpmi_est_delay.sv",
    "rtl/tpmi_est_ref.sv",
    "rtl/tpmi_est_shape.sv",
    "rtl/tpmi_est_sine.sv",
    "rtl/tpmi_est_table.sv",
    "rtl/tpmi_gram.sv",
    "rtl/tpmi_log2.sv",
    "rtl/tpmi_mult.sv",
    "rtl/tpmi_proj.sv",
    "rtl/tpmi_proj_adder.sv",
    "rtl/tpmi_proj_order.sv",
    "rtl/tpmi_recip.sv",
    "rtl/tpmi_regs.sv",
    "rtl/tpmi_reset.sv",
    "rtl/tpmi_rf_64x64.sv",
    "rtl/tpmi_rpt_chain.sv",
    "rtl/tpmi_sched.sv",
    "rtl/tpmi_score.sv",
    "rtl/tpmi_skid.sv",
    "rtl/tpmi_sram_256x128.sv",
    "rtl/tpmi_srs_chain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tpmi_tb",
    "files": [
      "tb/tpmi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=chain",
      "+test=malformed",
      "+test=axi",
      "+test=limits",
      "+test=subsets",
      "+test=traffic",
      "+test=arith"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tpmi/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "flow/tpmi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

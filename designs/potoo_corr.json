{
  "top": "potoo_corr",
  "files": [
    "rtl/common/potoo_pkg.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/tlm_station.sv",
    "rtl/common/mbist_engine.sv",
    "rtl/corr/corr_ingress.sv",
    "rtl/corr/pass_sequencer.sv",
    "rtl/corr/code_gen.sv",
    "rtl/corr/correlator.sv",
    "rtl/corr/seg_store.sv",
    "rtl/corr/fft16.sv",
    "rtl/corr/power_accum.sv",
    "rtl/corr/potoo_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "corr_tb",
    "files": [
      "tb/models/sram_model_pkg.sv",
      "tb/models/sram_model.sv",
      "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
      "tb/corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/corr",
      "tests/cases/corr_extreme"
    ],
    "plusargs": [
      "+test=workload",
      "+test=passes",
      "+test=passes +seed=2",
      "+test=doppler",
      "+test=mbist",
      "+test=mbist_fault +fault_macro=u_seg +fault_expect=0 +fault_word=511 +fault_bit=0",
      "+test=mbist_fault +fault_macro=u_bank0 +fault_expect=1 +fault_word=200 +fault_bit=47 +fault_value=0",
      "+test=mbist_fault +fault_macro=u_bank1 +fault_expect=2",
      "+test=resets",
      "+test=open_gates",
      "+test=cuts",
      "+test=extreme +vectors=tests/cases/corr_extreme"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/potoo_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr/config.mk",
    "sdc": [
      "constraints/potoo_corr.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "potoo_rng",
  "files": [
    "rtl/common/potoo_pkg.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/sram_512x32.sv",
    "rtl/common/sram_256x48.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync_core.sv",
    "rtl/common/reset_sync_hk.sv",
    "rtl/common/tlm_station.sv",
    "rtl/common/mbist_engine.sv",
    "rtl/corr/corr_ingress.sv",
    "rtl/corr/pass_sequencer.sv",
    "rtl/corr/code_gen.sv",
    "rtl/corr/correlator.sv",
    "rtl/corr/seg_store.sv",
    "rtl/corr/fft16.sv",
    "rtl/corr/power_accum.sv",
    "rtl/corr/potoo_corr.sv",
    "rtl/top/potoo_regs_pkg.sv",
    "rtl/top/smp_ingress.sv",
    "rtl/top/smp_buffer.sv",
    "rtl/top/smp_bcast.sv",
    "rtl/top/code_table.sv",
    "rtl/top/pass_ctrl.sv",
    "rtl/top/res_capture.sv",
    "rtl/top/peak_search.sv",
    "rtl/top/code_dll.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/potoo_rng.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "hk_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "potoo_tb",
    "files": [
      "tb/models/sram_model_pkg.sv",
      "tb/models/sram_model.sv",
      "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
      "tb/potoo_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=registers +first_transfer",
      "+test=mbist",
      "+test=mbist_fault +fault_macro=u_corr2*u_bank1 +fault_expect=11",
      "+test=mbist_fault +fault_macro=u_code_table +fault_expect=2 +fault_word=200 +fault_bit=47 +fault_value=0",
      "+test=mbist_fault +fault_macro=u_corr1*u_seg +fault_expect=6 +fault_word=511 +fault_bit=0",
      "+test=resets_core",
      "+test=resets_hk",
      "+test=review",
      "+test=saturation",
      "+test=doppler"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/potoo_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "potoo_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/potoo_rng.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

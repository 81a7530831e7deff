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
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "potoo_tb",
    "files": [
      "rtl/common/sram_512x32.sv",
      "rtl/common/sram_256x48.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_sync_core.sv",
      "rtl/common/reset_sync_hk.sv",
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
      "rtl/top/potoo_rng.sv",
      "tb/models/sram_model_pkg.sv",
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
    "instance": "dut.u_corr0",
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_fault +fault_macro=u_corr2*u_bank1 +fault_expect=11",
      "+test=mbist_fault +fault_macro=u_code_table +fault_expect=2 +fault_word=200 +fault_bit=47 +fault_value=0",
      "+test=mbist_fault +fault_macro=u_corr1*u_seg +fault_expect=6 +fault_word=511 +fault_bit=0",
      "+test=resets_core",
      "+test=resets_hk +seed=3",
      "+test=review",
      "+test=saturation",
      "+test=doppler"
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

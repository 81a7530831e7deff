library (power_breakdown_bad_gates) {
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
  }
}

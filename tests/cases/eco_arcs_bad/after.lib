library (eco_arcs_bad) {
  lu_table_template (clock_to_q) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 0.1");
    index_2 ("0.01, 0.05");
  }
  cell (block) {
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (clock_to_q) {
          values ("1.010, 1.210", "1.110, 1.310");
        }
        cell_fall (clock_to_q) {
          values ("0.900, 1.100", "1.000, 1.200");
        }
      }
    }
  }
}

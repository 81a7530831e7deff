module peak_search
  import potoo_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             res_valid,
  input  logic [3:0][15:0] res_power,
  input  logic [3:0]       res_pass,
  input  logic [3:0]       res_corr,
  input  logic [3:0]       res_bin,
  input  logic             res_done,
  input  logic             res_use,
  input  logic             res_final,
  output logic             peak_done,
  output logic [15:0]      peak_power,
  output logic [9:0]       peak_phase,
  output logic [3:0]       peak_bin
);

  logic        pair_valid;
  logic        pair_done;
  logic [15:0] low_power;
  logic        low_part;
  logic [15:0] high_power;
  logic        high_part;
  logic [3:0]  pair_pass;
  logic [3:0]  pair_corr;
  logic [3:0]  pair_bin;

  logic        row_valid;
  logic        row_done;
  logic [15:0] row_power;
  logic [1:0]  row_part;
  logic [3:0]  row_pass;
  logic [3:0]  row_corr;
  logic [3:0]  row_bin;

  logic        have;
  logic        max_done;
  logic [15:0] max_power;
  logic [1:0]  max_part;
  logic [3:0]  max_pass;
  logic [3:0]  max_corr;
  logic [3:0]  max_bin;
  logic [9:0]  max_phase;

  logic        pair_clk;
  logic        row_clk;
  logic        max_clk;
  logic        peak_clk;

  // stage strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_done <= 1'b0;
      row_valid <= 1'b0;
      row_done <= 1'b0;
      max_done <= 1'b0;
    end else begin
      pair_valid <= res_valid & res_use;
      pair_done <= res_done & res_use & res_final;
      row_valid <= pair_valid;
      row_done <= pair_done;
      max_done <= row_done;
    end
  end

  // pairs of partitions, where equal powers keep the lower one
  clk_gate u_pair_gate (
    .clk     (clk),
    .en      ((res_valid && res_use) || !rst_n),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (!rst_n) begin
      low_power <= 16'd0;
      low_part <= 1'b0;
      high_power <= 16'd0;
      high_part <= 1'b0;
      pair_pass <= 4'd0;
      pair_corr <= 4'd0;
      pair_bin <= 4'd0;
    end else begin
      low_part <= res_power[1] > res_power[0];
      low_power <= (res_power[1] > res_power[0]) ? res_power[1] : res_power[0];
      high_part <= res_power[3] > res_power[2];
      high_power <= (res_power[3] > res_power[2]) ? res_power[3] : res_power[2];
      pair_pass <= res_pass;
      pair_corr <= res_corr;
      pair_bin <= res_bin;
    end
  end

  // best of the row
  clk_gate u_row_gate (
    .clk     (clk),
    .en      (pair_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      row_power <= 16'd0;
      row_part <= 2'd0;
      row_pass <= 4'd0;
      row_corr <= 4'd0;
      row_bin <= 4'd0;
    end else begin
      if (high_power > low_power) begin
        row_power <= high_power;
        row_part <= {1'b1, high_part};
      end else begin
        row_power <= low_power;
        row_part <= {1'b0, low_part};
      end
      row_pass <= pair_pass;
      row_corr <= pair_corr;
      row_bin <= pair_bin;
    end
  end

  // results arrive in the order pass, correlator, bin, so only a larger power replaces the maximum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have <= 1'b0;
    end else if (clear || max_done) begin
      have <= 1'b0;
    end else if (row_valid) begin
      have <= 1'b1;
    end
  end

  // maximum of the dwell
  // The gate opens for every row, and the power compare stays in front of the registers, to keep
  // the 16-bit compare out of the enable.
  clk_gate u_max_gate (
    .clk     (clk),
    .en      (row_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (max_clk)
  );

  always_ff @(posedge max_clk) begin
    if (!rst_n) begin
      max_power <= 16'd0;
      max_part <= 2'd0;
      max_pass <= 4'd0;
      max_corr <= 4'd0;
      max_bin <= 4'd0;
    end else if (!clear && !max_done && (!have || row_power > max_power)) begin
      max_power <= row_power;
      max_part <= row_part;
      max_pass <= row_pass;
      max_corr <= row_corr;
      max_bin <= row_bin;
    end
  end

  assign max_phase = 10'(max_pass * (4 * CORRELATORS)) + 10'(max_part * CORRELATORS) + 10'(max_corr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_done <= 1'b0;
    end else begin
      peak_done <= max_done;
    end
  end

  // results of the dwell
  clk_gate u_peak_gate (
    .clk     (clk),
    .en      (max_done || !rst_n),
    .test_en (scan_en),
    .gclk    (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (!rst_n) begin
      peak_power <= 16'd0;
      peak_phase <= 10'd0;
      peak_bin <= 4'd0;
    end else begin
      peak_power <= max_power;
      peak_phase <= max_phase;
      peak_bin <= max_bin;
    end
  end

endmodule

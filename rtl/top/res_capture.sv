module res_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       res_valid,
  input  logic [3:0][15:0] res_power,
  input  logic [3:0][3:0]  res_pass,
  input  logic [3:0][3:0]  res_corr,
  input  logic [3:0][3:0]  res_bin,
  input  logic [3:0]       res_done,
  output logic             valid,
  output logic [3:0][15:0] power,
  output logic [3:0]       pass,
  output logic [3:0]       corr,
  output logic [3:0]       bin,
  output logic             done
);

  logic lockstep;
  logic [3:0] row_clk;

  // partition 0 tags the whole row because the partitions run in lockstep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      done <= 1'b0;
    end else begin
      valid <= res_valid[0];
      done <= res_done[0];
    end
  end

  // result row, a gate for each partition's part
  // Each gate takes its own partition's valid, which equals partition 0's while the partitions run
  // in lockstep (a_lockstep), so that no enable runs the length of the spine.
  for (genvar p = 0; p < 4; p++) begin : g_row
    clk_gate u_row_gate (
      .clk     (clk),
      .en      (res_valid[p] || !rst_n),
      .test_en (scan_en),
      .gclk    (row_clk[p])
    );

    always_ff @(posedge row_clk[p]) begin
      if (!rst_n) begin
        power[p] <= '0;
      end else begin
        power[p] <= res_power[p];
      end
    end
  end

  always_ff @(posedge row_clk[0]) begin
    if (!rst_n) begin
      pass <= 4'd0;
      corr <= 4'd0;
      bin <= 4'd0;
    end else begin
      pass <= res_pass[0];
      corr <= res_corr[0];
      bin <= res_bin[0];
    end
  end

  always_comb begin
    lockstep = 1'b1;
    for (int p = 1; p < 4; p++) begin
      if (res_valid[p] != res_valid[0] || res_done[p] != res_done[0]) begin
        lockstep = 1'b0;
      end
      if (res_valid[0] && {res_pass[p], res_corr[p], res_bin[p]} != {res_pass[0], res_corr[0], res_bin[0]}) begin
        lockstep = 1'b0;
      end
    end
  end

  a_lockstep: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lockstep);

endmodule

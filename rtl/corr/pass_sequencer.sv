module pass_sequencer (
  input  logic       clk,
  input  logic       dump_clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [3:0] start_pass,
  input  logic       start_first,
  input  logic       start_last,
  input  logic       smp_valid,
  output logic       active,
  output logic       pair_valid,
  output logic       segment_end,
  output logic       dump_done,
  output logic [3:0] dump_segment,
  output logic [3:0] pass,
  output logic       first,
  output logic       last
);

  logic [9:0] pair_count;

  assign pair_valid = smp_valid & active;
  assign segment_end = &pair_count[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pair_count <= '0;
      dump_done <= 1'b0;
    end else begin
      dump_done <= pair_valid & segment_end;
      if (start) begin
        active <= 1'b1;
        pair_count <= '0;
      end else if (pair_valid) begin
        pair_count <= pair_count + 10'd1;
        if (&pair_count) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge dump_clk) begin
    dump_segment <= pair_count[9:6];
  end

  // flags of the running pass
  always_ff @(posedge clk) begin
    if (start) begin
      pass <= start_pass;
      first <= start_first;
      last <= start_last;
    end
  end

endmodule

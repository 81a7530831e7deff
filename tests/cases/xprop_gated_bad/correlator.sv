// written by hand as a copy of correlator in which the accumulators, behind the array's clock gate, have no reset
module correlator (
  input  logic               clk,
  input  logic               dump_clk,
  input  logic               rst_n,
  input  logic               pair_valid,
  input  logic               segment_end,
  input  logic               chip0,
  input  logic               chip1,
  input  logic signed [3:0]  i0,
  input  logic signed [3:0]  q0,
  input  logic signed [3:0]  i1,
  input  logic signed [3:0]  q1,
  output logic signed [11:0] dump_i,
  output logic signed [11:0] dump_q
);

  logic signed [5:0]  pair_i;
  logic signed [5:0]  pair_q;
  logic signed [11:0] acc_i;
  logic signed [11:0] acc_q;
  logic signed [11:0] sum_i;
  logic signed [11:0] sum_q;

  // a chip of 1 negates the sample
  assign pair_i = (chip0 ? -6'(i0) : 6'(i0)) + (chip1 ? -6'(i1) : 6'(i1));
  assign pair_q = (chip0 ? -6'(q0) : 6'(q0)) + (chip1 ? -6'(q1) : 6'(q1));
  assign sum_i = acc_i + 12'(pair_i);
  assign sum_q = acc_q + 12'(pair_q);

  // the fault: no reset, so the accumulators hold whatever they start with until the first pair
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      acc_i <= segment_end ? 12'sd0 : sum_i;
      acc_q <= segment_end ? 12'sd0 : sum_q;
    end
  end

  always_ff @(posedge dump_clk) begin
    dump_i <= sum_i;
    dump_q <= sum_q;
  end

endmodule

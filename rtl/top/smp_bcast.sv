module smp_bcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic        rd_buf,
  input  logic        rd_pair,
  input  logic [31:0] dout0,
  input  logic [31:0] dout1,
  output logic        smp_valid,
  output logic [3:0]  smp_i0,
  output logic [3:0]  smp_q0,
  output logic [3:0]  smp_i1,
  output logic [3:0]  smp_q1
);

  logic        valid_pin;
  logic        buf_pin;
  logic        pair_pin;
  logic        valid_macro;
  logic        buf_macro;
  logic        pair_macro;
  logic        buf_capture;
  logic        pair_capture;
  logic [31:0] word;
  logic [15:0] pair;

  // read strobes, following the word through the pin register, the macro and the capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pin <= 1'b0;
      buf_pin <= 1'b0;
      pair_pin <= 1'b0;
      valid_macro <= 1'b0;
      buf_macro <= 1'b0;
      pair_macro <= 1'b0;
      smp_valid <= 1'b0;
      buf_capture <= 1'b0;
      pair_capture <= 1'b0;
    end else begin
      valid_pin <= rd_en;
      buf_pin <= rd_buf;
      pair_pin <= rd_pair;
      valid_macro <= valid_pin;
      buf_macro <= buf_pin;
      pair_macro <= pair_pin;
      smp_valid <= valid_macro;
      buf_capture <= buf_macro;
      pair_capture <= pair_macro;
    end
  end

  // pair select, straight from the capture registers to the partitions
  assign word = buf_capture ? dout1 : dout0;
  assign pair = pair_capture ? word[31:16] : word[15:0];
  assign smp_i0 = pair[3:0];
  assign smp_q0 = pair[7:4];
  assign smp_i1 = pair[11:8];
  assign smp_q1 = pair[15:12];

endmodule

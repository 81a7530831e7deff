module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic        a_bist_bg,
  input  logic        a_bist_check,
  input  logic        a_bist_expect,
  output logic        a_bist_mismatch,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic        b_bist_bg,
  input  logic        b_bist_check,
  input  logic        b_bist_expect,
  output logic        b_bist_mismatch
);

  logic        rst_n_q;
  logic        a_men_q;
  logic        a_wen_q;
  logic        a_ren_q;
  logic [8:0]  a_addr_q;
  logic [31:0] a_din_q;
  logic        a_bist_en_q;
  logic        a_bist_men_q;
  logic        a_bist_wen_q;
  logic        a_bist_ren_q;
  logic [8:0]  a_bist_addr_q;
  logic        a_bist_bg_q;
  logic        a_read_issue_q;
  logic        a_read_done_q;
  logic [31:0] a_macro_dout;
  logic        b_men_q;
  logic        b_wen_q;
  logic        b_ren_q;
  logic [8:0]  b_addr_q;
  logic [31:0] b_din_q;
  logic        b_bist_en_q;
  logic        b_bist_men_q;
  logic        b_bist_wen_q;
  logic        b_bist_ren_q;
  logic [8:0]  b_bist_addr_q;
  logic        b_bist_bg_q;
  logic        b_read_issue_q;
  logic        b_read_done_q;
  logic [31:0] b_macro_dout;

  // pin registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    a_addr_q <= a_addr;
    a_din_q <= a_din;
    a_bist_addr_q <= a_bist_addr;
    a_bist_bg_q <= a_bist_bg;
    b_addr_q <= b_addr;
    b_din_q <= b_din;
    b_bist_addr_q <= b_bist_addr;
    b_bist_bg_q <= b_bist_bg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_men_q <= 1'b0;
      a_wen_q <= 1'b0;
      a_ren_q <= 1'b0;
      a_bist_men_q <= 1'b0;
      a_bist_wen_q <= 1'b0;
      a_bist_ren_q <= 1'b0;
      b_men_q <= 1'b0;
      b_wen_q <= 1'b0;
      b_ren_q <= 1'b0;
      b_bist_men_q <= 1'b0;
      b_bist_wen_q <= 1'b0;
      b_bist_ren_q <= 1'b0;
    end else begin
      a_men_q <= a_men;
      a_wen_q <= a_wen;
      a_ren_q <= a_ren;
      a_bist_men_q <= a_bist_men;
      a_bist_wen_q <= a_bist_wen;
      a_bist_ren_q <= a_bist_ren;
      b_men_q <= b_men;
      b_wen_q <= b_wen;
      b_ren_q <= b_ren;
      b_bist_men_q <= b_bist_men;
      b_bist_wen_q <= b_bist_wen;
      b_bist_ren_q <= b_bist_ren;
    end
  end

  // the BIST enables clear one edge after the memory enables
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      a_bist_en_q <= 1'b0;
      b_bist_en_q <= 1'b0;
    end else begin
      a_bist_en_q <= a_bist_en;
      b_bist_en_q <= b_bist_en;
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_q),
    .A_WEN       (a_wen_q),
    .A_REN       (a_ren_q),
    .A_ADDR      (a_addr_q),
    .A_DIN       (a_din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_en_q),
    .A_BIST_MEN  (a_bist_men_q),
    .A_BIST_WEN  (a_bist_wen_q),
    .A_BIST_REN  (a_bist_ren_q),
    .A_BIST_ADDR (a_bist_addr_q),
    .A_BIST_DIN  ({32{a_bist_bg_q}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men_q),
    .B_WEN       (b_wen_q),
    .B_REN       (b_ren_q),
    .B_ADDR      (b_addr_q),
    .B_DIN       (b_din_q),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_en_q),
    .B_BIST_MEN  (b_bist_men_q),
    .B_BIST_WEN  (b_bist_wen_q),
    .B_BIST_REN  (b_bist_ren_q),
    .B_BIST_ADDR (b_bist_addr_q),
    .B_BIST_DIN  ({32{b_bist_bg_q}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // capture registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_read_issue_q <= 1'b0;
      a_read_done_q <= 1'b0;
      b_read_issue_q <= 1'b0;
      b_read_done_q <= 1'b0;
    end else begin
      a_read_issue_q <= (a_men & a_ren) | (a_bist_men & a_bist_ren);
      a_read_done_q <= a_read_issue_q;
      b_read_issue_q <= (b_men & b_ren) | (b_bist_men & b_bist_ren);
      b_read_done_q <= b_read_issue_q;
    end
  end

  always_ff @(posedge clk) begin
    if (a_read_done_q) begin
      a_dout <= a_macro_dout;
    end
  end

  always_ff @(posedge clk) begin
    if (b_read_done_q) begin
      b_dout <= b_macro_dout;
    end
  end

  // BIST compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_bist_mismatch <= 1'b0;
      b_bist_mismatch <= 1'b0;
    end else begin
      a_bist_mismatch <= a_bist_check & (a_dout != {32{a_bist_expect}});
      b_bist_mismatch <= b_bist_check & (b_dout != {32{b_bist_expect}});
    end
  end

  // the kit timing has no arc on the BIST enables, so their quiet windows are checked here
  property p_a_bist_en_quiet;
    @(posedge clk) disable iff (!rst_n_q)
    ($past(a_bist_en_q) != $past(a_bist_en_q, 2)) |->
      ((a_men_q | a_bist_men_q) == 1'b0) && ($past(a_men_q | a_bist_men_q) == 1'b0) && ($past(a_men_q | a_bist_men_q, 2) == 1'b0);
  endproperty

  property p_b_bist_en_quiet;
    @(posedge clk) disable iff (!rst_n_q)
    ($past(b_bist_en_q) != $past(b_bist_en_q, 2)) |->
      ((b_men_q | b_bist_men_q) == 1'b0) && ($past(b_men_q | b_bist_men_q) == 1'b0) && ($past(b_men_q | b_bist_men_q, 2) == 1'b0);
  endproperty

  a_a_bist_en_quiet: assert property (p_a_bist_en_quiet);

  a_b_bist_en_quiet: assert property (p_b_bist_en_quiet);

endmodule

module sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        rst_n_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [47:0] din_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic        bist_bg_q;
  logic        read_issue_q;
  logic        read_done_q;
  logic [47:0] macro_dout;

  // pin registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    addr_q <= addr;
    din_q <= din;
    bist_addr_q <= bist_addr;
    bist_bg_q <= bist_bg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      men_q <= men;
      wen_q <= wen;
      ren_q <= ren;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  // the BIST enable clears one edge after the memory enables
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bist_en_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
    end
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({48{bist_bg_q}}),
    .A_BIST_BM   ({48{1'b1}})
  );

  // capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      read_issue_q <= (men & ren) | (bist_men & bist_ren);
      read_done_q <= read_issue_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done_q) begin
      dout <= macro_dout;
    end
  end

  // BIST compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= bist_check & (dout != {48{bist_expect}});
    end
  end

  // the kit timing has no arc on A_BIST_EN, so its quiet window is checked here
  property p_bist_en_quiet;
    @(posedge clk) disable iff (!rst_n_q)
    ($past(bist_en_q) != $past(bist_en_q, 2)) |->
      ((men_q | bist_men_q) == 1'b0) && ($past(men_q | bist_men_q) == 1'b0) && ($past(men_q | bist_men_q, 2) == 1'b0);
  endproperty

  a_bist_en_quiet: assert property (p_bist_en_quiet);

endmodule

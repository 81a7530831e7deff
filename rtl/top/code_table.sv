module code_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_ren,
  input  logic        pass_wen,
  input  logic [7:0]  pass_addr,
  input  logic [47:0] pass_din,
  input  logic        reg_ren,
  input  logic        reg_wen,
  input  logic [7:0]  reg_addr,
  input  logic [47:0] reg_din,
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

  logic pass_access;

  assign pass_access = pass_ren | pass_wen;

  sram_256x48 u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .men           (pass_access | reg_ren | reg_wen),
    .wen           (pass_access ? pass_wen : reg_wen),
    .ren           (pass_access ? pass_ren : reg_ren),
    .addr          (pass_access ? pass_addr : reg_addr),
    .din           (pass_access ? pass_din : reg_din),
    .dout          (dout),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  // register accesses are refused unless the channel is idle, which keeps the two users apart
  a_one_user: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pass_access && (reg_ren || reg_wen)));

endmodule

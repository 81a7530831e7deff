module smp_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic        wr_buf,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic        rd_buf,
  input  logic [8:0]  rd_addr,
  output logic [31:0] dout0,
  output logic [31:0] dout1,
  input  logic [1:0]  bist_en,
  input  logic [1:0]  bist_men,
  input  logic [1:0]  bist_wen,
  input  logic [1:0]  bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_bg,
  input  logic [1:0]  bist_check,
  input  logic        bist_expect,
  output logic [1:0]  bist_mismatch
);

  logic [1:0] write;
  logic [1:0] read;
  logic [8:0] addr0;
  logic [8:0] addr1;

  // the ingress writes one buffer while a pass reads the other
  assign write = {wr_en & wr_buf, wr_en & ~wr_buf};
  assign read = {rd_en & rd_buf, rd_en & ~rd_buf};
  assign addr0 = write[0] ? wr_addr : rd_addr;
  assign addr1 = write[1] ? wr_addr : rd_addr;

  sram_512x32 u_buf0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .men           (write[0] | read[0]),
    .wen           (write[0]),
    .ren           (read[0] & ~write[0]),
    .addr          (addr0),
    .din           (wr_data),
    .dout          (dout0),
    .bist_en       (bist_en[0]),
    .bist_men      (bist_men[0]),
    .bist_wen      (bist_wen[0]),
    .bist_ren      (bist_ren[0]),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_check    (bist_check[0]),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[0])
  );

  sram_512x32 u_buf1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .men           (write[1] | read[1]),
    .wen           (write[1]),
    .ren           (read[1] & ~write[1]),
    .addr          (addr1),
    .din           (wr_data),
    .dout          (dout1),
    .bist_en       (bist_en[1]),
    .bist_men      (bist_men[1]),
    .bist_wen      (bist_wen[1]),
    .bist_ren      (bist_ren[1]),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_check    (bist_check[1]),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1])
  );

  a_one_user: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(|(write & read)));

endmodule

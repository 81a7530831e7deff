// written by hand with the ports of potoo_rng, in which rng_lock comes from a flag that no reset clears
module potoo_rng (
  input  logic        clk,
  input  logic        hk_clk,
  input  logic        rst_n,
  input  logic        hk_rst_n,
  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  output logic        rng_valid,
  output logic [15:0] rng_epoch,
  output logic [15:0] rng_chip,
  output logic [15:0] rng_frac,
  output logic        rng_lock,
  output logic [1:0]  rng_mode,
  output logic        rng_overrun,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  input  logic [71:0] tlm_in,
  output logic [71:0] tlm_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out
);

  logic lock_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rng_valid <= 1'b0;
      rng_epoch <= '0;
      rng_chip <= '0;
      rng_frac <= '0;
      rng_mode <= '0;
      rng_overrun <= 1'b0;
      tlm_out <= '0;
    end else begin
      tlm_out <= tlm_in;
    end
  end

  // the fault: loaded only with a sample, never reset
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      lock_flag <= smp_i[3];
    end
  end

  assign rng_lock = lock_flag;
  assign scan_out = '0;

  always_ff @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      reg_err <= 1'b0;
      reg_rdata <= reg_req ? 32'h504f010c : '0;
    end
  end

endmodule

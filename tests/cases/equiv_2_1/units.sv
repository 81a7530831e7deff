// Harnesses for the unit proofs between releases. Each one compiles against either release's
// RTL: ports that only one release has are reached through .* alone, and the clock gate is
// connected by position, since its test enable has another name in each release.
//
// Every input is registered, as in the partition, so that no input changes between the
// clock's falling edge and the next rising edge, where a latch-based clock gate and a flip-flop
// would sample it differently. A reset that a proof holds high needs no register. Outputs are
// seen out of reset only, and the memory pins only while the memory reads them.

// the array and the segment store, as the partition connects them; the proof holds the reset
// high, since the dump registers of release 2.2 load during a reset
module unit_dump
  import potoo_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   start_in,
  input  logic [3:0]             start_pass_in,
  input  logic                   start_first_in,
  input  logic                   start_last_in,
  input  logic                   smp_valid_in,
  input  logic [CORRELATORS-1:0] chip0_in,
  input  logic [CORRELATORS-1:0] chip1_in,
  input  logic signed [3:0]      i0_in,
  input  logic signed [3:0]      q0_in,
  input  logic signed [3:0]      i1_in,
  input  logic signed [3:0]      q1_in,
  output logic                   seen_active,
  output logic                   seen_pair_valid,
  output logic                   seen_a_men,
  output logic [8:0]             seen_a_addr,
  output logic [31:0]            seen_a_din,
  output logic                   seen_stored,
  output logic                   seen_stored_half,
  output logic [3:0]             seen_stored_pass,
  output logic                   seen_stored_first,
  output logic                   seen_stored_last
);

  logic                   rst_n;
  logic                   start;
  logic [3:0]             start_pass;
  logic                   start_first;
  logic                   start_last;
  logic                   smp_valid;
  logic [CORRELATORS-1:0] chip0;
  logic [CORRELATORS-1:0] chip1;
  logic signed [3:0]      i0;
  logic signed [3:0]      q0;
  logic signed [3:0]      i1;
  logic signed [3:0]      q1;

  assign rst_n = reset_n;

  always_ff @(posedge clk) begin
    start <= start_in;
    start_pass <= start_pass_in;
    start_first <= start_first_in;
    start_last <= start_last_in;
    smp_valid <= smp_valid_in;
    chip0 <= chip0_in;
    chip1 <= chip1_in;
    i0 <= i0_in;
    q0 <= q0_in;
    i1 <= i1_in;
    q1 <= q1_in;
  end

  logic       active;
  logic       pair_valid;
  logic       segment_end;
  logic       dump_done;
  logic [3:0] dump_segment;
  logic [3:0] pass;
  logic       first;
  logic       last;
  logic       corr_clk;
  logic       dump_clk;

  clk_gate u_corr_gate (clk, active | ~rst_n, scan_en, corr_clk);
  clk_gate u_dump_gate (clk, (pair_valid & segment_end) | ~rst_n, scan_en, dump_clk);

  pass_sequencer u_pass_sequencer (.*);

  logic [CORRELATORS-1:0][23:0] dumps;

  for (genvar k = 0; k < CORRELATORS; k++) begin : g_corr
    logic signed [11:0] dump_i;
    logic signed [11:0] dump_q;

    correlator u_correlator (
      .clk        (corr_clk),
      .pair_valid (smp_valid),
      .chip0      (chip0[k]),
      .chip1      (chip1[k]),
      .*
    );

    assign dumps[k] = {dump_q, dump_i};
  end

  logic        a_men;
  logic [8:0]  a_addr;
  logic [31:0] a_din;
  logic        stored;
  logic        stored_half;
  logic [3:0]  stored_pass;
  logic        stored_first;
  logic        stored_last;

  seg_store u_seg_store (.*);

  assign seen_active = rst_n & active;
  assign seen_pair_valid = rst_n & pair_valid;
  assign seen_a_men = rst_n & a_men;
  assign seen_a_addr = (rst_n & a_men) ? a_addr : '0;
  assign seen_a_din = (rst_n & a_men) ? a_din : '0;
  assign seen_stored = rst_n & stored;
  assign seen_stored_half = rst_n & stored_half;
  assign seen_stored_pass = rst_n ? stored_pass : '0;
  assign seen_stored_first = rst_n & stored_first;
  assign seen_stored_last = rst_n & stored_last;

endmodule

// the MBIST engine with the partition's parameters, and each memory wrapper's compare register
module unit_mbist_corr (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_en,
  input  logic       start_in,
  input  logic [3:0] differ_in,
  output logic       seen_done,
  output logic [3:0] seen_fail,
  output logic [3:0] seen_bist_en,
  output logic [3:0] seen_bist_men,
  output logic [3:0] seen_bist_wen,
  output logic [3:0] seen_bist_ren,
  output logic [8:0] seen_bist_addr,
  output logic       seen_bist_bg,
  output logic       seen_bist_expect,
  output logic [3:0] seen_bist_check
);

  logic       rst_n;
  logic       start;
  logic [3:0] bist_mismatch;
  logic       done;
  logic [3:0] fail;
  logic [3:0] bist_en;
  logic [3:0] bist_men;
  logic [3:0] bist_wen;
  logic [3:0] bist_ren;
  logic [8:0] bist_addr;
  logic       bist_bg;
  logic       bist_expect;
  logic [3:0] bist_check;

  always_ff @(posedge clk) begin
    rst_n <= reset_n;
    start <= start_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mismatch <= '0;
    end else begin
      bist_mismatch <= bist_check & differ_in;
    end
  end

  mbist_engine #(
    .PORTS  (4),
    .SWEEP2 (4'b0010),
    .SHORT  (4'b0000)
  ) u_mbist (.*);

  assign seen_done = rst_n & done;
  assign seen_fail = rst_n ? fail : '0;
  assign seen_bist_en = rst_n ? bist_en : '0;
  assign seen_bist_men = rst_n ? bist_men : '0;
  assign seen_bist_wen = rst_n ? bist_wen : '0;
  assign seen_bist_ren = rst_n ? bist_ren : '0;
  assign seen_bist_addr = rst_n ? bist_addr : '0;
  assign seen_bist_bg = rst_n & bist_bg;
  assign seen_bist_expect = rst_n & bist_expect;
  assign seen_bist_check = rst_n ? bist_check : '0;

endmodule

// the same engine with the top's parameters
module unit_mbist_top (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_en,
  input  logic       start_in,
  input  logic [2:0] differ_in,
  output logic       seen_done,
  output logic [2:0] seen_fail,
  output logic [2:0] seen_bist_en,
  output logic [2:0] seen_bist_men,
  output logic [2:0] seen_bist_wen,
  output logic [2:0] seen_bist_ren,
  output logic [8:0] seen_bist_addr,
  output logic       seen_bist_bg,
  output logic       seen_bist_expect,
  output logic [2:0] seen_bist_check
);

  logic       rst_n;
  logic       start;
  logic [2:0] bist_mismatch;
  logic       done;
  logic [2:0] fail;
  logic [2:0] bist_en;
  logic [2:0] bist_men;
  logic [2:0] bist_wen;
  logic [2:0] bist_ren;
  logic [8:0] bist_addr;
  logic       bist_bg;
  logic       bist_expect;
  logic [2:0] bist_check;

  always_ff @(posedge clk) begin
    rst_n <= reset_n;
    start <= start_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mismatch <= '0;
    end else begin
      bist_mismatch <= bist_check & differ_in;
    end
  end

  mbist_engine #(
    .PORTS  (3),
    .SWEEP2 (3'b000),
    .SHORT  (3'b100)
  ) u_mbist (.*);

  assign seen_done = rst_n & done;
  assign seen_fail = rst_n ? fail : '0;
  assign seen_bist_en = rst_n ? bist_en : '0;
  assign seen_bist_men = rst_n ? bist_men : '0;
  assign seen_bist_wen = rst_n ? bist_wen : '0;
  assign seen_bist_ren = rst_n ? bist_ren : '0;
  assign seen_bist_addr = rst_n ? bist_addr : '0;
  assign seen_bist_bg = rst_n & bist_bg;
  assign seen_bist_expect = rst_n & bist_expect;
  assign seen_bist_check = rst_n ? bist_check : '0;

endmodule

// the power accumulator and the two banks' pins; the proof holds the reset high, as for the
// array, since the word and old-word registers of release 2.2 load during a reset
module unit_power_accum (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_en,
  input  logic               x_valid_in,
  input  logic signed [15:0] x_re_in,
  input  logic signed [15:0] x_im_in,
  input  logic [3:0]         x_corr_in,
  input  logic [3:0]         x_bin_in,
  input  logic               x_final_in,
  input  logic [3:0]         pass_in,
  input  logic               first_in,
  input  logic               last_in,
  input  logic [63:0]        bank0_dout_in,
  input  logic [63:0]        bank1_dout_in,
  output logic               seen_bank0_men,
  output logic               seen_bank1_men,
  output logic               seen_bank_wen,
  output logic               seen_bank_ren,
  output logic [8:0]         seen_bank_addr,
  output logic [63:0]        seen_bank_din,
  output logic               seen_res_valid,
  output logic [15:0]        seen_res_power,
  output logic [3:0]         seen_res_pass,
  output logic [3:0]         seen_res_corr,
  output logic [3:0]         seen_res_bin,
  output logic               seen_res_done
);

  logic               rst_n;
  logic               x_valid;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic [3:0]         x_corr;
  logic [3:0]         x_bin;
  logic               x_final;
  logic [3:0]         pass;
  logic               first;
  logic               last;
  logic [63:0]        bank0_dout;
  logic [63:0]        bank1_dout;

  assign rst_n = reset_n;

  always_ff @(posedge clk) begin
    x_valid <= x_valid_in;
    x_re <= x_re_in;
    x_im <= x_im_in;
    x_corr <= x_corr_in;
    x_bin <= x_bin_in;
    x_final <= x_final_in;
    pass <= pass_in;
    first <= first_in;
    last <= last_in;
    bank0_dout <= bank0_dout_in;
    bank1_dout <= bank1_dout_in;
  end

  logic        bank0_men;
  logic        bank1_men;
  logic        bank_wen;
  logic        bank_ren;
  logic [8:0]  bank_addr;
  logic [63:0] bank_din;
  logic        res_valid;
  logic [15:0] res_power;
  logic [3:0]  res_pass;
  logic [3:0]  res_corr;
  logic [3:0]  res_bin;
  logic        res_done;

  power_accum u_power_accum (.*);

  assign seen_bank0_men = rst_n & bank0_men;
  assign seen_bank1_men = rst_n & bank1_men;
  assign seen_bank_wen = rst_n & bank_wen;
  assign seen_bank_ren = rst_n & bank_ren;
  assign seen_bank_addr = (rst_n & (bank0_men | bank1_men)) ? bank_addr : '0;
  assign seen_bank_din = (rst_n & bank_wen) ? bank_din : '0;
  assign seen_res_valid = rst_n & res_valid;
  assign seen_res_power = rst_n ? res_power : '0;
  assign seen_res_pass = rst_n ? res_pass : '0;
  assign seen_res_corr = rst_n ? res_corr : '0;
  assign seen_res_bin = rst_n ? res_bin : '0;
  assign seen_res_done = rst_n & res_done;

endmodule

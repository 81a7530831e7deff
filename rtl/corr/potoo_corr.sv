module potoo_corr
  import potoo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [3:0]  smp_i0,
  input  logic [3:0]  smp_q0,
  input  logic [3:0]  smp_i1,
  input  logic [3:0]  smp_q1,
  input  logic        seed_load,
  input  logic [47:0] seed_state,
  output logic [47:0] seed_next,
  output logic        seed_next_valid,
  input  logic        ctl_start,
  input  logic [3:0]  ctl_pass,
  input  logic        ctl_first,
  input  logic        ctl_last,
  input  logic [1:0]  ctl_slip,
  output logic        res_valid,
  output logic [15:0] res_power,
  output logic [3:0]  res_pass,
  output logic [3:0]  res_corr,
  output logic [3:0]  res_bin,
  output logic        res_done,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [2:0]  bist_fail,
  input  logic [71:0] tlm_in,
  output logic [71:0] tlm_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  if (CORRELATORS != 12 && CORRELATORS != 14 && CORRELATORS != 16) begin : g_bad_count
    $fatal(1, "CORRELATORS must be 12, 14 or 16");
  end

  localparam int FILL = CORRELATORS / 2;

  // boundary registers
  logic        core_rst_n;
  logic        smp_valid_q;
  logic [3:0]  smp_i0_q;
  logic [3:0]  smp_q0_q;
  logic [3:0]  smp_i1_q;
  logic [3:0]  smp_q1_q;
  logic        seed_load_q;
  logic [47:0] seed_state_q;
  logic        ctl_start_q;
  logic [3:0]  ctl_pass_q;
  logic        ctl_first_q;
  logic        ctl_last_q;
  logic [1:0]  ctl_slip_q;
  logic        bist_start_q;

  corr_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_i0       (smp_i0),
    .smp_q0       (smp_q0),
    .smp_i1       (smp_i1),
    .smp_q1       (smp_q1),
    .seed_load    (seed_load),
    .seed_state   (seed_state),
    .ctl_start    (ctl_start),
    .ctl_pass     (ctl_pass),
    .ctl_first    (ctl_first),
    .ctl_last     (ctl_last),
    .ctl_slip     (ctl_slip),
    .bist_start   (bist_start),
    .rst_n_q      (core_rst_n),
    .smp_valid_q  (smp_valid_q),
    .smp_i0_q     (smp_i0_q),
    .smp_q0_q     (smp_q0_q),
    .smp_i1_q     (smp_i1_q),
    .smp_q1_q     (smp_q1_q),
    .seed_load_q  (seed_load_q),
    .seed_state_q (seed_state_q),
    .ctl_start_q  (ctl_start_q),
    .ctl_pass_q   (ctl_pass_q),
    .ctl_first_q  (ctl_first_q),
    .ctl_last_q   (ctl_last_q),
    .ctl_slip_q   (ctl_slip_q),
    .bist_start_q (bist_start_q)
  );

  // pass and segment timing
  logic       pass_active;
  logic       pair_valid;
  logic       segment_end;
  logic       dump_done;
  logic [3:0] dump_segment;
  logic [3:0] run_pass;
  logic       run_first;
  logic       run_last;

  pass_sequencer u_pass_sequencer (
    .clk          (clk),
    .dump_clk     (dump_clk),
    .rst_n        (core_rst_n),
    .start        (ctl_start_q),
    .start_pass   (ctl_pass_q),
    .start_first  (ctl_first_q),
    .start_last   (ctl_last_q),
    .smp_valid    (smp_valid_q),
    .active       (pass_active),
    .pair_valid   (pair_valid),
    .segment_end  (segment_end),
    .dump_done    (dump_done),
    .dump_segment (dump_segment),
    .pass         (run_pass),
    .first        (run_first),
    .last         (run_last)
  );

  // code generator clock, on during a pass and while a seed is loaded
  logic code_clk;
  logic code_clk_en;

  assign code_clk_en = pass_active | ctl_start_q | seed_load_q | ~core_rst_n;

  clk_gate u_code_gate (
    .clk       (clk),
    .en        (code_clk_en),
    .test_en   (scan_en),
    .gclk      (code_clk)
  );

  // The array clock runs only during a pass, so the correlators take the ingress valid
  // without qualifying it. This keeps the pass flag off the enables of some 800 registers.
  logic corr_clk;
  logic corr_clk_en;

  assign corr_clk_en = pass_active | ~core_rst_n;

  clk_gate u_corr_gate (
    .clk       (clk),
    .en        (corr_clk_en),
    .test_en   (scan_en),
    .gclk      (corr_clk)
  );

  // The dump registers load at each segment end, once every 64 pairs of a pass.
  logic dump_clk;
  logic dump_clk_en;

  assign dump_clk_en = (pair_valid & segment_end) | ~core_rst_n;

  clk_gate u_dump_gate (
    .clk     (clk),
    .en      (dump_clk_en),
    .test_en (scan_en),
    .gclk    (dump_clk)
  );

  // long code
  logic [FILL:0] window;

  code_gen u_code_gen (
    .clk             (code_clk),
    .rst_n           (core_rst_n),
    .seed_load       (seed_load_q),
    .seed_state      (seed_state_q),
    .start           (ctl_start_q),
    .slip            (ctl_slip_q),
    .pair_valid      (pair_valid),
    .window          (window),
    .seed_next       (seed_next),
    .seed_next_valid (seed_next_valid)
  );

  // correlator k lags correlator 0 by k half-chips
  logic [CORRELATORS-1:0][23:0] dumps;

  for (genvar k = 0; k < CORRELATORS; k++) begin : g_corr
    logic signed [11:0] dump_i;
    logic signed [11:0] dump_q;

    correlator u_correlator (
      .clk         (corr_clk),
      .dump_clk    (dump_clk),
      .rst_n       (core_rst_n),
      .pair_valid  (smp_valid_q),
      .segment_end (segment_end),
      .chip0       (window[FILL - (k + 1) / 2]),
      .chip1       (window[FILL - k / 2]),
      .i0          (smp_i0_q),
      .q0          (smp_q0_q),
      .i1          (smp_i1_q),
      .q1          (smp_q1_q),
      .dump_i      (dump_i),
      .dump_q      (dump_q)
    );

    assign dumps[k] = {dump_q, dump_i};
  end

  // segment store
  logic        seg_a_men;
  logic [8:0]  seg_a_addr;
  logic [31:0] seg_a_din;
  logic        stored;
  logic        stored_half;
  logic [3:0]  stored_pass;
  logic        stored_first;
  logic        stored_last;

  seg_store u_seg_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .dump_done    (dump_done),
    .dump_segment (dump_segment),
    .dumps        (dumps),
    .pass         (run_pass),
    .first        (run_first),
    .last         (run_last),
    .a_men        (seg_a_men),
    .a_addr       (seg_a_addr),
    .a_din        (seg_a_din),
    .stored       (stored),
    .stored_half  (stored_half),
    .stored_pass  (stored_pass),
    .stored_first (stored_first),
    .stored_last  (stored_last)
  );

  // memory BIST of the partition region
  logic       mbist_done;
  logic [3:0] mbist_fail;
  logic [3:0] bist_en;
  logic [3:0] bist_men;
  logic [3:0] bist_wen;
  logic [3:0] bist_ren;
  logic [8:0] bist_addr;
  logic       bist_bg;
  logic       bist_expect;
  logic [3:0] bist_check;
  logic [3:0] bist_mismatch;

  mbist_engine #(
    .PORTS  (4),
    .SWEEP2 (4'b0010),
    .SHORT  (4'b0000)
  ) u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .start         (bist_start_q),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_expect   (bist_expect),
    .bist_check    (bist_check),
    .bist_mismatch (bist_mismatch)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 3'd0;
    end else begin
      bist_done <= mbist_done;
      bist_fail <= {mbist_fail[3], mbist_fail[2], mbist_fail[1] | mbist_fail[0]};
    end
  end

  logic        fft_b_men;
  logic [8:0]  fft_b_addr;
  logic [31:0] seg_b_dout;

  sram_2p_512x32 u_seg (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .a_men           (seg_a_men),
    .a_wen           (seg_a_men),
    .a_ren           (1'b0),
    .a_addr          (seg_a_addr),
    .a_din           (seg_a_din),
    .a_dout          (),
    .a_bist_en       (bist_en[0]),
    .a_bist_men      (bist_men[0]),
    .a_bist_wen      (bist_wen[0]),
    .a_bist_ren      (bist_ren[0]),
    .a_bist_addr     (bist_addr),
    .a_bist_bg       (bist_bg),
    .a_bist_check    (bist_check[0]),
    .a_bist_expect   (bist_expect),
    .a_bist_mismatch (bist_mismatch[0]),
    .b_men           (fft_b_men),
    .b_wen           (1'b0),
    .b_ren           (fft_b_men),
    .b_addr          (fft_b_addr),
    .b_din           (32'd0),
    .b_dout          (seg_b_dout),
    .b_bist_en       (bist_en[1]),
    .b_bist_men      (bist_men[1]),
    .b_bist_wen      (bist_wen[1]),
    .b_bist_ren      (bist_ren[1]),
    .b_bist_addr     (bist_addr),
    .b_bist_bg       (bist_bg),
    .b_bist_check    (bist_check[1]),
    .b_bist_expect   (bist_expect),
    .b_bist_mismatch (bist_mismatch[1])
  );

  // Doppler transform, clocked only while it works
  logic               fft_clk;
  logic               fft_clk_en;
  logic               fft_busy;
  logic               x_valid;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic [3:0]         x_corr;
  logic [3:0]         x_bin;
  logic               x_final;
  logic [3:0]         fft_pass;
  logic               fft_first;
  logic               fft_last;

  assign fft_clk_en = stored | fft_busy | ~core_rst_n;

  clk_gate u_fft_gate (
    .clk       (clk),
    .en        (fft_clk_en),
    .test_en   (scan_en),
    .gclk      (fft_clk)
  );

  fft16 u_fft (
    .clk         (fft_clk),
    .rst_n       (core_rst_n),
    .start       (stored),
    .start_half  (stored_half),
    .start_pass  (stored_pass),
    .start_first (stored_first),
    .start_last  (stored_last),
    .busy        (fft_busy),
    .b_men       (fft_b_men),
    .b_addr      (fft_b_addr),
    .b_dout      (seg_b_dout),
    .x_valid     (x_valid),
    .x_re        (x_re),
    .x_im        (x_im),
    .x_corr      (x_corr),
    .x_bin       (x_bin),
    .x_final     (x_final),
    .pass        (fft_pass),
    .first       (fft_first),
    .last        (fft_last)
  );

  // power accumulation
  logic        bank0_men;
  logic        bank1_men;
  logic        bank_wen;
  logic        bank_ren;
  logic [8:0]  bank_addr;
  logic [63:0] bank_din;
  logic [63:0] bank0_dout;
  logic [63:0] bank1_dout;

  power_accum u_power_accum (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (scan_en),
    .x_valid    (x_valid),
    .x_re       (x_re),
    .x_im       (x_im),
    .x_corr     (x_corr),
    .x_bin      (x_bin),
    .x_final    (x_final),
    .pass       (fft_pass),
    .first      (fft_first),
    .last       (fft_last),
    .bank0_men  (bank0_men),
    .bank1_men  (bank1_men),
    .bank_wen   (bank_wen),
    .bank_ren   (bank_ren),
    .bank_addr  (bank_addr),
    .bank_din   (bank_din),
    .bank0_dout (bank0_dout),
    .bank1_dout (bank1_dout),
    .res_valid  (res_valid),
    .res_power  (res_power),
    .res_pass   (res_pass),
    .res_corr   (res_corr),
    .res_bin    (res_bin),
    .res_done   (res_done)
  );

  sram_512x64 u_bank0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .men           (bank0_men),
    .wen           (bank_wen),
    .ren           (bank_ren),
    .addr          (bank_addr),
    .din           (bank_din),
    .dout          (bank0_dout),
    .bist_en       (bist_en[2]),
    .bist_men      (bist_men[2]),
    .bist_wen      (bist_wen[2]),
    .bist_ren      (bist_ren[2]),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_check    (bist_check[2]),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[2])
  );

  sram_512x64 u_bank1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .men           (bank1_men),
    .wen           (bank_wen),
    .ren           (bank_ren),
    .addr          (bank_addr),
    .din           (bank_din),
    .dout          (bank1_dout),
    .bist_en       (bist_en[3]),
    .bist_men      (bist_men[3]),
    .bist_wen      (bist_wen[3]),
    .bist_ren      (bist_ren[3]),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_check    (bist_check[3]),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[3])
  );

  // telemetry station
  tlm_station u_tlm (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (tlm_in),
    .q     (tlm_out)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule

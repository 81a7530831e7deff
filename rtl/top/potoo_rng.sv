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

  // resets
  logic             rst_sync_n;
  logic             hk_rst_sync_n;

  // samples
  logic             ingress_en;
  logic             ingress_change;
  logic             ingress_run;
  logic             wr_en;
  logic             wr_buf;
  logic [8:0]       wr_addr;
  logic [31:0]      wr_data;
  logic             blk_done;
  logic             blk_dropped;
  logic             blk_buf;
  logic [15:0]      blk_num;
  logic [15:0]      blk_count;
  logic [1:0]       buf_hold;
  logic             rd_en;
  logic             rd_buf;
  logic [8:0]       rd_addr;
  logic             rd_pair;
  logic [31:0]      buf_dout0;
  logic [31:0]      buf_dout1;
  logic             pair_valid;
  logic [3:0]       pair_i0;
  logic [3:0]       pair_q0;
  logic [3:0]       pair_i1;
  logic [3:0]       pair_q1;

  // code table
  logic             pass_tbl_ren;
  logic             pass_tbl_wen;
  logic [7:0]       pass_tbl_addr;
  logic [47:0]      pass_tbl_din;
  logic             reg_tbl_ren;
  logic             reg_tbl_wen;
  logic [7:0]       reg_tbl_addr;
  logic [47:0]      reg_tbl_din;
  logic [47:0]      tbl_dout;

  // partition control and results
  logic [3:0]       seed_load;
  logic             ctl_start;
  logic [3:0]       ctl_pass;
  logic             ctl_first;
  logic             ctl_last;
  logic [1:0]       ctl_slip;
  logic [3:0][47:0] seed_next;
  logic [3:0]       seed_next_valid;
  logic [3:0]       res_valid;
  logic [3:0][15:0] res_power;
  logic [3:0][3:0]  res_pass;
  logic [3:0][3:0]  res_corr;
  logic [3:0][3:0]  res_bin;
  logic [3:0]       res_done;
  logic [3:0]       corr_bist_done;
  logic [3:0][2:0]  corr_bist_fail;
  logic [4:0][71:0] tlm_link;
  logic [3:0][9:0]  corr_scan_out;

  logic             row_valid;
  logic [3:0][15:0] row_power;
  logic [3:0]       row_pass;
  logic [3:0]       row_corr;
  logic [3:0]       row_bin;
  logic             row_done;
  logic             use_peak;
  logic             use_final;
  logic             use_dll;

  // sequencing, peak and loop
  logic             tbl_valid;
  logic             drain;
  logic [15:0]      tbl_block;
  logic [10:0]      pass_cycles;
  logic             peak_clear;
  logic             peak_done;
  logic [15:0]      peak_power;
  logic [9:0]       peak_phase;
  logic [3:0]       peak_bin;
  logic             loop_init;
  logic [9:0]       loop_phase;
  logic [3:0]       loop_bin;
  logic             loop_stop;
  logic             loop_pass_start;
  logic [3:0]       loop_pass;
  logic [1:0]       loop_slip;
  logic             loop_ready;
  logic [15:0]      dll_early;
  logic [15:0]      dll_prompt;
  logic [15:0]      dll_late;
  logic             set_aborted;
  logic             set_stale;
  logic             set_track_done;

  // registers
  logic             access_valid;
  logic             access_we;
  logic [7:0]       access_addr;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic             access_err;
  logic [31:0]      access_rdata;
  logic             auto_track;
  logic [7:0]       dwell_len;
  logic [9:0]       track_phase;
  logic [3:0]       track_bin;
  logic [15:0]      track_base;
  logic [15:0]      lock_thresh;
  logic [3:0]       k1;
  logic [3:0]       k2;
  logic             cmd_dwell;
  logic             cmd_track;
  logic             cmd_stop;
  logic             cmd_commit;
  logic             cmd_mbist;
  logic             pass_accept;
  logic             mbist_accept;
  logic             tbl_block_we;
  logic             tbl_write;

  // MBIST
  logic             bist_start;
  logic             mbist_running;
  logic             mbist_done;
  logic [14:0]      mbist_fail;
  logic [19:0]      mbist_cycles;
  logic             top_bist_done;
  logic [2:0]       top_bist_fail;
  logic [2:0]       bist_en;
  logic [2:0]       bist_men;
  logic [2:0]       bist_wen;
  logic [2:0]       bist_ren;
  logic [8:0]       bist_addr;
  logic             bist_bg;
  logic             bist_expect;
  logic [2:0]       bist_check;
  logic [2:0]       bist_mismatch;

  reset_sync_core u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  reset_sync_hk u_rst_hk (
    .clk       (hk_clk),
    .rst_n_in  (hk_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (hk_rst_sync_n)
  );

  // sample path
  assign ingress_run = ingress_en && !mbist_running;

  smp_ingress u_smp_ingress (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .ingress_en  (ingress_run),
    .buf_hold    (buf_hold),
    .wr_en       (wr_en),
    .wr_buf      (wr_buf),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .blk_done    (blk_done),
    .blk_dropped (blk_dropped),
    .blk_buf     (blk_buf),
    .blk_num     (blk_num),
    .blk_count   (blk_count)
  );

  smp_buffer u_smp_buffer (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .wr_en         (wr_en),
    .wr_buf        (wr_buf),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_en         (rd_en),
    .rd_buf        (rd_buf),
    .rd_addr       (rd_addr),
    .dout0         (buf_dout0),
    .dout1         (buf_dout1),
    .bist_en       (bist_en[1:0]),
    .bist_men      (bist_men[1:0]),
    .bist_wen      (bist_wen[1:0]),
    .bist_ren      (bist_ren[1:0]),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_check    (bist_check[1:0]),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1:0])
  );

  smp_bcast u_smp_bcast (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .rd_en     (rd_en),
    .rd_buf    (rd_buf),
    .rd_pair   (rd_pair),
    .dout0     (buf_dout0),
    .dout1     (buf_dout1),
    .smp_valid (pair_valid),
    .smp_i0    (pair_i0),
    .smp_q0    (pair_q0),
    .smp_i1    (pair_i1),
    .smp_q1    (pair_q1)
  );

  code_table u_code_table (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .pass_ren      (pass_tbl_ren),
    .pass_wen      (pass_tbl_wen),
    .pass_addr     (pass_tbl_addr),
    .pass_din      (pass_tbl_din),
    .reg_ren       (reg_tbl_ren),
    .reg_wen       (reg_tbl_wen),
    .reg_addr      (reg_tbl_addr),
    .reg_din       (reg_tbl_din),
    .dout          (tbl_dout),
    .bist_en       (bist_en[2]),
    .bist_men      (bist_men[2]),
    .bist_wen      (bist_wen[2]),
    .bist_ren      (bist_ren[2]),
    .bist_addr     (bist_addr[7:0]),
    .bist_bg       (bist_bg),
    .bist_check    (bist_check[2]),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[2])
  );

  // block, pass and dwell sequencing
  pass_ctrl u_pass_ctrl (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .cmd_dwell       (cmd_dwell),
    .cmd_track       (cmd_track),
    .cmd_stop        (cmd_stop),
    .cmd_commit      (cmd_commit),
    .cmd_accept      (pass_accept),
    .mbist_start     (cmd_mbist && mbist_accept),
    .mbist_busy      (mbist_running),
    .ingress_change  (ingress_change),
    .tbl_write       (tbl_write),
    .tbl_block_we    (tbl_block_we),
    .tbl_block_wdata (access_wdata[15:0]),
    .dwell_len       (dwell_len),
    .auto_track      (auto_track),
    .lock_thresh     (lock_thresh),
    .track_phase     (track_phase),
    .track_bin       (track_bin),
    .blk_done        (blk_done),
    .blk_dropped     (blk_dropped),
    .blk_buf         (blk_buf),
    .blk_num         (blk_num),
    .blk_count       (blk_count),
    .buf_hold        (buf_hold),
    .rd_en           (rd_en),
    .rd_buf          (rd_buf),
    .rd_addr         (rd_addr),
    .rd_pair         (rd_pair),
    .tbl_ren         (pass_tbl_ren),
    .tbl_wen         (pass_tbl_wen),
    .tbl_addr        (pass_tbl_addr),
    .tbl_din         (pass_tbl_din),
    .seed_load       (seed_load),
    .ctl_start       (ctl_start),
    .ctl_pass        (ctl_pass),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_slip        (ctl_slip),
    .seed_next_valid (seed_next_valid),
    .seed_next       (seed_next),
    .res_done        (row_done),
    .res_use_peak    (use_peak),
    .res_final       (use_final),
    .res_use_dll     (use_dll),
    .peak_clear      (peak_clear),
    .peak_done       (peak_done),
    .peak_power      (peak_power),
    .peak_phase      (peak_phase),
    .peak_bin        (peak_bin),
    .loop_init        (loop_init),
    .loop_phase       (loop_phase),
    .loop_bin         (loop_bin),
    .loop_stop        (loop_stop),
    .loop_pass_start  (loop_pass_start),
    .loop_pass        (loop_pass),
    .loop_slip        (loop_slip),
    .loop_ready       (loop_ready),
    .mode            (rng_mode),
    .tbl_valid       (tbl_valid),
    .drain           (drain),
    .tbl_block       (tbl_block),
    .pass_cycles     (pass_cycles),
    .set_aborted      (set_aborted),
    .set_stale        (set_stale),
    .set_track_done   (set_track_done)
  );

  // results of the four partitions
  res_capture u_res_capture (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .res_valid (res_valid),
    .res_power (res_power),
    .res_pass  (res_pass),
    .res_corr  (res_corr),
    .res_bin   (res_bin),
    .res_done  (res_done),
    .valid     (row_valid),
    .power     (row_power),
    .pass      (row_pass),
    .corr      (row_corr),
    .bin       (row_bin),
    .done      (row_done)
  );

  peak_search u_peak_search (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .clear      (peak_clear),
    .res_valid  (row_valid),
    .res_power  (row_power),
    .res_pass   (row_pass),
    .res_corr   (row_corr),
    .res_bin    (row_bin),
    .res_done   (row_done),
    .res_use    (use_peak),
    .res_final  (use_final),
    .peak_done  (peak_done),
    .peak_power (peak_power),
    .peak_phase (peak_phase),
    .peak_bin   (peak_bin)
  );

  code_dll u_code_dll (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .loop_init    (loop_init),
    .init_phase  (loop_phase),
    .init_bin    (loop_bin),
    .init_base   (track_base),
    .loop_stop    (loop_stop),
    .pass_start  (loop_pass_start),
    .pass_block  (tbl_block),
    .res_valid   (row_valid),
    .res_power   (row_power),
    .res_corr    (row_corr),
    .res_bin     (row_bin),
    .res_done    (row_done),
    .res_use     (use_dll),
    .k1          (k1),
    .k2          (k2),
    .lock_thresh (lock_thresh),
    .loop_pass    (loop_pass),
    .loop_slip    (loop_slip),
    .loop_ready   (loop_ready),
    .rng_valid   (rng_valid),
    .rng_epoch   (rng_epoch),
    .rng_chip    (rng_chip),
    .rng_frac    (rng_frac),
    .rng_lock    (rng_lock),
    .early       (dll_early),
    .prompt      (dll_prompt),
    .late        (dll_late)
  );

  // register port and register file
  reg_port u_reg_port (
    .hk_clk    (hk_clk),
    .hk_rst_n  (hk_rst_sync_n),
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_err   (access_err),
    .access_rdata (access_rdata)
  );

  reg_file u_reg_file (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .access_valid     (access_valid),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_err       (access_err),
    .access_rdata     (access_rdata),
    .ingress_en    (ingress_en),
    .ingress_change (ingress_change),
    .auto_track    (auto_track),
    .dwell_len     (dwell_len),
    .track_phase   (track_phase),
    .track_bin     (track_bin),
    .track_base    (track_base),
    .lock_thresh   (lock_thresh),
    .k1            (k1),
    .k2            (k2),
    .overrun_flag  (rng_overrun),
    .cmd_dwell     (cmd_dwell),
    .cmd_track     (cmd_track),
    .cmd_stop      (cmd_stop),
    .cmd_commit    (cmd_commit),
    .cmd_mbist     (cmd_mbist),
    .pass_accept   (pass_accept),
    .mbist_accept  (mbist_accept),
    .tbl_block_we  (tbl_block_we),
    .tbl_write     (tbl_write),
    .tbl_ren       (reg_tbl_ren),
    .tbl_wen       (reg_tbl_wen),
    .tbl_addr      (reg_tbl_addr),
    .tbl_din       (reg_tbl_din),
    .tbl_dout      (tbl_dout),
    .mode          (rng_mode),
    .tbl_valid     (tbl_valid),
    .drain         (drain),
    .lock          (rng_lock),
    .blk_count     (blk_count),
    .tbl_block     (tbl_block),
    .peak_power    (peak_power),
    .peak_phase    (peak_phase),
    .peak_bin      (peak_bin),
    .rng_epoch     (rng_epoch),
    .rng_chip      (rng_chip),
    .rng_frac      (rng_frac),
    .dll_early     (dll_early),
    .dll_prompt    (dll_prompt),
    .dll_late      (dll_late),
    .pass_cycles   (pass_cycles),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_cycles  (mbist_cycles),
    .set_overrun    (blk_done && blk_dropped),
    .set_aborted    (set_aborted),
    .set_acq_done   (peak_done),
    .set_stale      (set_stale),
    .set_track_done (set_track_done)
  );

  // MBIST
  mbist_ctrl u_mbist_ctrl (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .cmd_mbist   (cmd_mbist),
    .cmd_accept  (mbist_accept),
    .mode        (rng_mode),
    .drain       (drain),
    .ingress_en  (ingress_en),
    .bist_start  (bist_start),
    .engine_done ({corr_bist_done, top_bist_done}),
    .top_fail    (top_bist_fail),
    .corr_fail   (corr_bist_fail),
    .running     (mbist_running),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .cycles      (mbist_cycles)
  );

  mbist_engine #(
    .PORTS  (3),
    .SWEEP2 (3'b000),
    .SHORT  (3'b100)
  ) u_mbist (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_en       (scan_en),
    .start         (bist_start),
    .done          (top_bist_done),
    .fail          (top_bist_fail),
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

  // telemetry, west edge to east edge
  tlm_station u_tlm_west (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (tlm_in),
    .q     (tlm_link[0])
  );

  tlm_station u_tlm_east (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (tlm_link[4]),
    .q     (tlm_out)
  );

  // partitions, west to east
  potoo_corr u_corr0 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .smp_valid       (pair_valid),
    .smp_i0          (pair_i0),
    .smp_q0          (pair_q0),
    .smp_i1          (pair_i1),
    .smp_q1          (pair_q1),
    .seed_load       (seed_load[0]),
    .seed_state      (tbl_dout),
    .seed_next       (seed_next[0]),
    .seed_next_valid (seed_next_valid[0]),
    .ctl_start       (ctl_start),
    .ctl_pass        (ctl_pass),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_slip        (ctl_slip),
    .res_valid       (res_valid[0]),
    .res_power       (res_power[0]),
    .res_pass        (res_pass[0]),
    .res_corr        (res_corr[0]),
    .res_bin         (res_bin[0]),
    .res_done        (res_done[0]),
    .bist_start      (bist_start),
    .bist_done       (corr_bist_done[0]),
    .bist_fail       (corr_bist_fail[0]),
    .tlm_in          (tlm_link[0]),
    .tlm_out         (tlm_link[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[17:8]),
    .scan_out        (corr_scan_out[0])
  );

  potoo_corr u_corr1 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .smp_valid       (pair_valid),
    .smp_i0          (pair_i0),
    .smp_q0          (pair_q0),
    .smp_i1          (pair_i1),
    .smp_q1          (pair_q1),
    .seed_load       (seed_load[1]),
    .seed_state      (tbl_dout),
    .seed_next       (seed_next[1]),
    .seed_next_valid (seed_next_valid[1]),
    .ctl_start       (ctl_start),
    .ctl_pass        (ctl_pass),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_slip        (ctl_slip),
    .res_valid       (res_valid[1]),
    .res_power       (res_power[1]),
    .res_pass        (res_pass[1]),
    .res_corr        (res_corr[1]),
    .res_bin         (res_bin[1]),
    .res_done        (res_done[1]),
    .bist_start      (bist_start),
    .bist_done       (corr_bist_done[1]),
    .bist_fail       (corr_bist_fail[1]),
    .tlm_in          (tlm_link[1]),
    .tlm_out         (tlm_link[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[27:18]),
    .scan_out        (corr_scan_out[1])
  );

  potoo_corr u_corr2 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .smp_valid       (pair_valid),
    .smp_i0          (pair_i0),
    .smp_q0          (pair_q0),
    .smp_i1          (pair_i1),
    .smp_q1          (pair_q1),
    .seed_load       (seed_load[2]),
    .seed_state      (tbl_dout),
    .seed_next       (seed_next[2]),
    .seed_next_valid (seed_next_valid[2]),
    .ctl_start       (ctl_start),
    .ctl_pass        (ctl_pass),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_slip        (ctl_slip),
    .res_valid       (res_valid[2]),
    .res_power       (res_power[2]),
    .res_pass        (res_pass[2]),
    .res_corr        (res_corr[2]),
    .res_bin         (res_bin[2]),
    .res_done        (res_done[2]),
    .bist_start      (bist_start),
    .bist_done       (corr_bist_done[2]),
    .bist_fail       (corr_bist_fail[2]),
    .tlm_in          (tlm_link[2]),
    .tlm_out         (tlm_link[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[37:28]),
    .scan_out        (corr_scan_out[2])
  );

  potoo_corr u_corr3 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .smp_valid       (pair_valid),
    .smp_i0          (pair_i0),
    .smp_q0          (pair_q0),
    .smp_i1          (pair_i1),
    .smp_q1          (pair_q1),
    .seed_load       (seed_load[3]),
    .seed_state      (tbl_dout),
    .seed_next       (seed_next[3]),
    .seed_next_valid (seed_next_valid[3]),
    .ctl_start       (ctl_start),
    .ctl_pass        (ctl_pass),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_slip        (ctl_slip),
    .res_valid       (res_valid[3]),
    .res_power       (res_power[3]),
    .res_pass        (res_pass[3]),
    .res_corr        (res_corr[3]),
    .res_bin         (res_bin[3]),
    .res_done        (res_done[3]),
    .bist_start      (bist_start),
    .bist_done       (corr_bist_done[3]),
    .bist_fail       (corr_bist_fail[3]),
    .tlm_in          (tlm_link[3]),
    .tlm_out         (tlm_link[4]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[47:38]),
    .scan_out        (corr_scan_out[3])
  );

  // the top's own chains are stitched in the flow
  assign scan_out = {corr_scan_out, 8'd0};

endmodule

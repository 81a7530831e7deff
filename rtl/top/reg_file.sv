module reg_file
  import potoo_pkg::*;
  import potoo_regs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_we,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_err,
  output logic [31:0] access_rdata,
  output logic        ingress_en,
  output logic        ingress_change,
  output logic        auto_track,
  output logic [7:0]  dwell_len,
  output logic [9:0]  track_phase,
  output logic [3:0]  track_bin,
  output logic [15:0] track_base,
  output logic [15:0] lock_thresh,
  output logic [3:0]  k1,
  output logic [3:0]  k2,
  output logic        overrun_flag,
  output logic        cmd_dwell,
  output logic        cmd_track,
  output logic        cmd_stop,
  output logic        cmd_commit,
  output logic        cmd_mbist,
  input  logic        pass_accept,
  input  logic        mbist_accept,
  output logic        tbl_block_we,
  output logic        tbl_write,
  output logic        tbl_ren,
  output logic        tbl_wen,
  output logic [7:0]  tbl_addr,
  output logic [47:0] tbl_din,
  input  logic [47:0] tbl_dout,
  input  logic [1:0]  mode,
  input  logic        tbl_valid,
  input  logic        drain,
  input  logic        lock,
  input  logic [15:0] blk_count,
  input  logic [15:0] tbl_block,
  input  logic [15:0] peak_power,
  input  logic [9:0]  peak_phase,
  input  logic [3:0]  peak_bin,
  input  logic [15:0] rng_epoch,
  input  logic [15:0] rng_chip,
  input  logic [15:0] rng_frac,
  input  logic [15:0] dll_early,
  input  logic [15:0] dll_prompt,
  input  logic [15:0] dll_late,
  input  logic [10:0] pass_cycles,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [14:0] mbist_fail,
  input  logic [19:0] mbist_cycles,
  input  logic        set_overrun,
  input  logic        set_aborted,
  input  logic        set_acq_done,
  input  logic        set_stale,
  input  logic        set_track_done
);

  localparam int FLAG_OVERRUN = 0;
  localparam int FLAG_START_REFUSED = 1;
  localparam int FLAG_MBIST_REFUSED = 2;
  localparam int FLAG_ABORTED = 3;
  localparam int FLAG_ACQ_DONE = 4;
  localparam int FLAG_TBL_STALE = 5;
  localparam int FLAG_TRACK_DONE = 6;

  logic        write;
  logic        read;
  logic        is_cmd;
  logic        table_ok;
  logic        cmd_known;
  logic        cmd_ok;
  logic        table_read;
  logic        mapped;
  logic        writable;
  logic        readable;
  logic        write_err;
  logic        read_err;
  logic [31:0] read_value;
  logic [6:0]  flags;
  logic [6:0]  flag_set;
  logic [6:0]  flag_clear;
  logic [31:0] stage_lo;
  logic [15:0] stage_hi;
  logic [15:0] held_hi;
  logic [2:0]  read_pipe;
  logic        answer;

  logic        dwell_clk;
  logic        table_addr_clk;
  logic        stage_lo_clk;
  logic        stage_hi_clk;
  logic        track_clk;
  logic        base_clk;
  logic        thresh_clk;
  logic        gain_clk;
  logic        answer_clk;
  logic        held_clk;

  assign write = access_valid && access_we;
  assign read = access_valid && !access_we;
  assign table_ok = (mode == MODE_IDLE) && !mbist_running;

  // address map
  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    readable = 1'b1;
    read_value = 32'd0;
    case (access_addr)
      ADDR_ID:           read_value = {ID_TAG, ID_VERSION, 8'(CORRELATORS)};
      ADDR_CTRL: begin
        writable = 1'b1;
        read_value = {30'd0, auto_track, ingress_en};
      end
      ADDR_CMD: begin
        writable = 1'b1;
        readable = 1'b0;
      end
      ADDR_STATUS:       read_value = {26'd0, lock, drain, mbist_running, tbl_valid, mode};
      ADDR_FLAGS: begin
        writable = 1'b1;
        read_value = {25'd0, flags};
      end
      ADDR_DWELL_LEN: begin
        writable = 1'b1;
        read_value = {24'd0, dwell_len};
      end
      ADDR_BLK_COUNT:    read_value = {16'd0, blk_count};
      ADDR_TBL_BLOCK: begin
        writable = 1'b1;
        read_value = {16'd0, tbl_block};
      end
      ADDR_TBL_ADDR: begin
        writable = 1'b1;
        read_value = {24'd0, tbl_addr};
      end
      ADDR_TBL_WLO: begin
        writable = 1'b1;
        read_value = stage_lo;
      end
      ADDR_TBL_WHI: begin
        writable = 1'b1;
        read_value = {16'd0, stage_hi};
      end
      ADDR_TBL_RLO:      read_value = 32'd0;
      ADDR_TBL_RHI:      read_value = {16'd0, held_hi};
      ADDR_PEAK_POWER:   read_value = {16'd0, peak_power};
      ADDR_PEAK_INDEX:   read_value = {12'd0, peak_bin, 6'd0, peak_phase};
      ADDR_TRACK_INDEX: begin
        writable = 1'b1;
        read_value = {12'd0, track_bin, 6'd0, track_phase};
      end
      ADDR_LOCK_THRESH: begin
        writable = 1'b1;
        read_value = {16'd0, lock_thresh};
      end
      ADDR_DLL_GAIN: begin
        writable = 1'b1;
        read_value = {24'd0, k2, k1};
      end
      ADDR_RNG_EPOCH:    read_value = {16'd0, rng_epoch};
      ADDR_RNG_DELAY:    read_value = {rng_chip, rng_frac};
      ADDR_DLL_EARLY:    read_value = {16'd0, dll_early};
      ADDR_DLL_PROMPT:   read_value = {16'd0, dll_prompt};
      ADDR_DLL_LATE:     read_value = {16'd0, dll_late};
      ADDR_PASS_CYCLES:  read_value = {21'd0, pass_cycles};
      ADDR_TRACK_BASE: begin
        writable = 1'b1;
        read_value = {16'd0, track_base};
      end
      ADDR_MBIST_FAIL:   read_value = {17'd0, mbist_fail};
      ADDR_MBIST_STAT:   read_value = {30'd0, mbist_running, mbist_done};
      ADDR_MBIST_CYCLES: read_value = {12'd0, mbist_cycles};
      default: begin
        mapped = 1'b0;
        readable = 1'b0;
      end
    endcase
  end

  // commands
  assign is_cmd = write && (access_addr == ADDR_CMD);
  assign cmd_dwell = is_cmd && (access_wdata[3:0] == CMD_DWELL_START);
  assign cmd_track = is_cmd && (access_wdata[3:0] == CMD_TRACK_START);
  assign cmd_stop = is_cmd && (access_wdata[3:0] == CMD_STOP);
  assign cmd_commit = is_cmd && (access_wdata[3:0] == CMD_TBL_COMMIT);
  assign cmd_mbist = is_cmd && (access_wdata[3:0] == CMD_MBIST_START);
  assign cmd_known = cmd_dwell || cmd_track || cmd_stop || cmd_commit || cmd_mbist;
  assign cmd_ok = cmd_mbist ? mbist_accept : (cmd_known && pass_accept);

  // refusals
  assign write_err = !mapped || !writable || (is_cmd && !cmd_ok) ||
                     ((access_addr == ADDR_TBL_WHI) && !table_ok) ||
                     ((access_addr == ADDR_TBL_BLOCK) && (mode != MODE_IDLE));
  assign read_err = !mapped || !readable || ((access_addr == ADDR_TBL_RLO) && !table_ok);

  // code table access through the staging registers
  assign table_read = read && (access_addr == ADDR_TBL_RLO) && table_ok;
  assign tbl_write = write && (access_addr == ADDR_TBL_WHI) && table_ok;
  assign tbl_wen = tbl_write;
  assign tbl_ren = table_read;
  assign tbl_din = {access_wdata[15:0], stage_lo};
  assign tbl_block_we = write && (access_addr == ADDR_TBL_BLOCK) && (mode == MODE_IDLE);
  assign ingress_change = write && (access_addr == ADDR_CTRL) && (access_wdata[0] != ingress_en);

  // flags
  always_comb begin
    flag_set = 7'd0;
    flag_set[FLAG_OVERRUN] = set_overrun;
    flag_set[FLAG_START_REFUSED] = (cmd_dwell || cmd_track || cmd_commit) && !pass_accept;
    flag_set[FLAG_MBIST_REFUSED] = cmd_mbist && !mbist_accept;
    flag_set[FLAG_ABORTED] = set_aborted;
    flag_set[FLAG_ACQ_DONE] = set_acq_done;
    flag_set[FLAG_TBL_STALE] = set_stale;
    flag_set[FLAG_TRACK_DONE] = set_track_done;
    flag_clear = (write && access_addr == ADDR_FLAGS) ? access_wdata[6:0] : 7'd0;
  end

  assign overrun_flag = flags[FLAG_OVERRUN];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 7'd0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  // control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_en <= 1'b0;
      auto_track <= 1'b0;
    end else if (write && access_addr == ADDR_CTRL) begin
      ingress_en <= access_wdata[0];
      auto_track <= access_wdata[1];
    end
  end

  // DWELL_LEN
  clk_gate u_dwell_gate (
    .clk     (clk),
    .en      ((write && access_addr == ADDR_DWELL_LEN) || !rst_n),
    .test_en (scan_en),
    .gclk    (dwell_clk)
  );

  always_ff @(posedge dwell_clk) begin
    if (!rst_n) begin
      dwell_len <= DWELL_LEN_RESET;
    end else begin
      dwell_len <= access_wdata[7:0];
    end
  end

  // TBL_ADDR, written or stepped by a table access
  clk_gate u_table_addr_gate (
    .clk     (clk),
    .en      ((write && access_addr == ADDR_TBL_ADDR) || tbl_write || (read && access_addr == ADDR_TBL_RHI) || !rst_n),
    .test_en (scan_en),
    .gclk    (table_addr_clk)
  );

  always_ff @(posedge table_addr_clk) begin
    if (!rst_n) begin
      tbl_addr <= 8'd0;
    end else if (access_addr == ADDR_TBL_ADDR) begin
      tbl_addr <= access_wdata[7:0];
    end else begin
      tbl_addr <= tbl_addr + 8'd1;
    end
  end

  // TBL_WLO
  clk_gate u_stage_lo_gate (
    .clk     (clk),
    .en      ((write && access_addr == ADDR_TBL_WLO) || !rst_n),
    .test_en (scan_en),
    .gclk    (stage_lo_clk)
  );

  always_ff @(posedge stage_lo_clk) begin
    if (!rst_n) begin
      stage_lo <= 32'd0;
    end else begin
      stage_lo <= access_wdata;
    end
  end

  // TBL_WHI
  clk_gate u_stage_hi_gate (
    .clk     (clk),
    .en      (tbl_write || !rst_n),
    .test_en (scan_en),
    .gclk    (stage_hi_clk)
  );

  always_ff @(posedge stage_hi_clk) begin
    if (!rst_n) begin
      stage_hi <= 16'd0;
    end else begin
      stage_hi <= access_wdata[15:0];
    end
  end

  // TRACK_INDEX
  clk_gate u_track_gate (
    .clk     (clk),
    .en      ((write && access_addr == ADDR_TRACK_INDEX) || !rst_n),
    .test_en (scan_en),
    .gclk    (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (!rst_n) begin
      track_phase <= 10'd0;
      track_bin <= 4'd0;
    end else begin
      track_phase <= access_wdata[9:0];
      track_bin <= access_wdata[19:16];
    end
  end

  // TRACK_BASE
  clk_gate u_base_gate (
    .clk     (clk),
    .en      ((write && access_addr == ADDR_TRACK_BASE) || !rst_n),
    .test_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      track_base <= 16'd0;
    end else begin
      track_base <= access_wdata[15:0];
    end
  end

  // LOCK_THRESH
  clk_gate u_thresh_gate (
    .clk     (clk),
    .en      ((write && access_addr == ADDR_LOCK_THRESH) || !rst_n),
    .test_en (scan_en),
    .gclk    (thresh_clk)
  );

  always_ff @(posedge thresh_clk) begin
    if (!rst_n) begin
      lock_thresh <= LOCK_THRESH_RESET;
    end else begin
      lock_thresh <= access_wdata[15:0];
    end
  end

  // DLL_GAIN
  clk_gate u_gain_gate (
    .clk     (clk),
    .en      ((write && access_addr == ADDR_DLL_GAIN) || !rst_n),
    .test_en (scan_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (!rst_n) begin
      k1 <= K1_RESET;
      k2 <= K2_RESET;
    end else begin
      k1 <= access_wdata[3:0];
      k2 <= access_wdata[7:4];
    end
  end

  // response, three cycles later for a table read
  assign answer = read_pipe[2] || (access_valid && !table_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= 3'd0;
      access_done <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], table_read};
      access_done <= answer;
    end
  end

  // read data and refusal
  clk_gate u_answer_gate (
    .clk     (clk),
    .en      (answer || !rst_n),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      access_err <= 1'b0;
      access_rdata <= 32'd0;
    end else if (read_pipe[2]) begin
      access_err <= 1'b0;
      access_rdata <= tbl_dout[31:0];
    end else begin
      access_err <= access_we ? write_err : read_err;
      access_rdata <= (access_we || read_err) ? 32'd0 : read_value;
    end
  end

  // upper half of a table read
  clk_gate u_held_gate (
    .clk     (clk),
    .en      (read_pipe[2] || !rst_n),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_hi <= 16'd0;
    end else begin
      held_hi <= tbl_dout[47:32];
    end
  end

endmodule

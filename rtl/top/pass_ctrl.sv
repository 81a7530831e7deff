module pass_ctrl
  import potoo_pkg::*;
  import potoo_regs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cmd_dwell,
  input  logic             cmd_track,
  input  logic             cmd_stop,
  input  logic             cmd_commit,
  output logic             cmd_accept,
  input  logic             mbist_start,
  input  logic             mbist_busy,
  input  logic             ingress_change,
  input  logic             tbl_write,
  input  logic             tbl_block_we,
  input  logic [15:0]      tbl_block_wdata,
  input  logic [7:0]       dwell_len,
  input  logic             auto_track,
  input  logic [15:0]      lock_thresh,
  input  logic [9:0]       track_phase,
  input  logic [3:0]       track_bin,
  input  logic             blk_done,
  input  logic             blk_dropped,
  input  logic             blk_buf,
  input  logic [15:0]      blk_num,
  input  logic [15:0]      blk_count,
  output logic [1:0]       buf_hold,
  output logic             rd_en,
  output logic             rd_buf,
  output logic [8:0]       rd_addr,
  output logic             rd_pair,
  output logic             tbl_ren,
  output logic             tbl_wen,
  output logic [7:0]       tbl_addr,
  output logic [47:0]      tbl_din,
  output logic [3:0]       seed_load,
  output logic             ctl_start,
  output logic [3:0]       ctl_pass,
  output logic             ctl_first,
  output logic             ctl_last,
  output logic [1:0]       ctl_slip,
  input  logic [3:0]       seed_next_valid,
  input  logic [3:0][47:0] seed_next,
  input  logic             res_done,
  output logic             res_use_peak,
  output logic             res_final,
  output logic             res_use_dll,
  output logic             peak_clear,
  input  logic             peak_done,
  input  logic [15:0]      peak_power,
  input  logic [9:0]       peak_phase,
  input  logic [3:0]       peak_bin,
  output logic             loop_init,
  output logic [9:0]       loop_phase,
  output logic [3:0]       loop_bin,
  output logic             loop_stop,
  output logic             loop_pass_start,
  input  logic [3:0]       loop_pass,
  input  logic [1:0]       loop_slip,
  input  logic             loop_ready,
  output logic [1:0]       mode,
  output logic             tbl_valid,
  output logic             drain,
  output logic [15:0]      tbl_block,
  output logic [10:0]      pass_cycles,
  output logic             set_aborted,
  output logic             set_stale,
  output logic             set_track_done
);

  typedef enum logic [1:0] {
    WAIT_BLOCK,
    RUN,
    DRAIN
  } step_t;

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_READ,
    PASS_SEED,
    PASS_WRITE
  } pass_state_t;

  typedef struct packed {
    logic use_peak;
    logic final_pass;
    logic use_dll;
  } tag_t;

  localparam logic [10:0] READ_START = 11'd19;
  localparam logic [10:0] READ_END = 11'd1043;

  // write-backs wait for this pass_cycle to keep 16 cycles between the last pair and the next ctl_start
  localparam logic [10:0] WRITE_START = 11'd1050;

  step_t            step;
  logic             armed_track;
  logic             stop_pending;
  logic             abort_pending;
  logic [7:0]       dwell_blocks;
  logic [7:0]       block_index;
  logic [3:0]       pass_number;
  logic             current_buf;
  logic             ready;
  logic             ready_buf;

  pass_state_t      pass_state;
  logic [10:0]      pass_cycle;
  logic             read_active;
  logic [9:0]       read_index;
  logic [1:0]       write_index;
  logic [3:0]       seed_got;
  logic [3:0][47:0] seed_hold;

  logic [1:0]       tag_count;
  tag_t             tag_head;
  tag_t             tag_next;
  tag_t             tag_new;

  logic             start_ok;
  logic             commit_ok;
  logic             start_accept;
  logic             block_complete;
  logic             block_match;
  logic             overrun;
  logic             abort;
  logic             end_now;
  logic             claim;
  logic             pass_end;
  logic             block_end;
  logic             last_block;
  logic             push;
  logic             pop;
  logic             tags_clear;
  logic [15:0]      block_distance;
  logic             track_ok;

  logic             dwell_clk;
  logic             dwell_clk_en;
  logic             schedule_clk;
  logic             schedule_clk_en;
  logic             ctl_clk;
  logic             ctl_clk_en;

  // phases that the sixteen passes of a dwell cover
  localparam int SEARCH_PHASES = 16 * 4 * CORRELATORS;

  // command acceptance
  assign block_distance = blk_count - tbl_block;
  assign block_complete = !block_distance[15] && (block_distance != 16'd0);
  assign start_ok = (mode == MODE_IDLE) && !mbist_busy && tbl_valid && !block_complete && (dwell_len != 8'd0);
  assign track_ok = start_ok && ({1'b0, track_phase} < 11'(SEARCH_PHASES));
  assign commit_ok = (mode == MODE_IDLE) && !mbist_busy && !block_complete;
  assign start_accept = (cmd_dwell && start_ok) || (cmd_track && track_ok);

  always_comb begin
    if (cmd_dwell) begin
      cmd_accept = start_ok;
    end else if (cmd_track) begin
      cmd_accept = track_ok;
    end else if (cmd_commit) begin
      cmd_accept = commit_ok;
    end else begin
      cmd_accept = cmd_stop;
    end
  end

  // block hand-over and ending
  assign block_match = blk_done && !blk_dropped && (blk_num == tbl_block);
  assign overrun = blk_done && blk_dropped && (mode != MODE_IDLE);
  assign abort = overrun || (ingress_change && (mode != MODE_IDLE));
  assign last_block = (block_index == dwell_blocks - 8'd1);
  assign pass_end = (pass_state == PASS_WRITE) && (write_index == 2'd3);
  assign block_end = pass_end && ((mode == MODE_TRACK) || (pass_number == 4'd15));
  assign end_now = (mode != MODE_IDLE) && (cmd_stop || abort || stop_pending || abort_pending) &&
                   ((pass_state == PASS_IDLE) || pass_end);
  assign claim = ready && !end_now && ((mode == MODE_ARMED && (!armed_track || loop_ready)) ||
                                       (mode == MODE_ACQ && step == WAIT_BLOCK) ||
                                       (mode == MODE_TRACK && step == WAIT_BLOCK && loop_ready));
  assign tags_clear = cmd_stop || abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      step <= WAIT_BLOCK;
      stop_pending <= 1'b0;
      abort_pending <= 1'b0;
      tbl_valid <= 1'b0;
      buf_hold <= 2'b00;
      current_buf <= 1'b0;
      ready <= 1'b0;
      ready_buf <= 1'b0;
      peak_clear <= 1'b0;
      loop_init <= 1'b0;
      loop_stop <= 1'b0;
      loop_pass_start <= 1'b0;
      set_aborted <= 1'b0;
      set_stale <= 1'b0;
      set_track_done <= 1'b0;
    end else begin
      peak_clear <= 1'b0;
      loop_init <= 1'b0;
      loop_stop <= 1'b0;
      loop_pass_start <= 1'b0;
      set_aborted <= 1'b0;
      set_stale <= 1'b0;
      set_track_done <= 1'b0;

      // table state
      if (cmd_commit && commit_ok) begin
        tbl_valid <= 1'b1;
      end
      if (tbl_write || tbl_block_we || mbist_start || cmd_stop || end_now) begin
        tbl_valid <= 1'b0;
      end

      // the ingress renumbers or drops blocks when it starts or stops, so the states no longer match them
      if (ingress_change && tbl_valid) begin
        tbl_valid <= 1'b0;
        set_stale <= 1'b1;
      end

      // completed blocks
      if (blk_done) begin
        ready <= block_match;
        ready_buf <= blk_buf;
        if (block_match && mode != MODE_IDLE) begin
          buf_hold[blk_buf] <= 1'b1;
        end
      end

      // a running pass finishes before the channel stops
      if (cmd_stop && mode != MODE_IDLE) begin
        stop_pending <= 1'b1;
      end
      if (abort) begin
        abort_pending <= 1'b1;
      end

      if (end_now) begin
        mode <= MODE_IDLE;
        step <= WAIT_BLOCK;
        stop_pending <= 1'b0;
        abort_pending <= 1'b0;
        buf_hold <= 2'b00;
        ready <= 1'b0;
        if (mode == MODE_TRACK || (mode == MODE_ARMED && armed_track)) begin
          loop_stop <= 1'b1;
        end
        set_track_done <= (mode == MODE_TRACK);
        set_aborted <= abort || abort_pending;
      end else begin
        case (mode)
          MODE_IDLE: begin
            buf_hold <= 2'b00;
            if (start_accept) begin
              mode <= MODE_ARMED;
              stop_pending <= 1'b0;
              abort_pending <= 1'b0;
              peak_clear <= cmd_dwell;
              loop_init <= cmd_track;
            end else if (ready && !blk_done) begin
              ready <= 1'b0;
              if (tbl_valid) begin
                tbl_valid <= 1'b0;
                set_stale <= 1'b1;
              end
            end
          end

          MODE_ARMED, MODE_ACQ, MODE_TRACK: begin
            if (claim) begin
              ready <= 1'b0;
              current_buf <= ready_buf;
              buf_hold[ready_buf] <= 1'b1;
              step <= RUN;
              if (mode == MODE_ARMED) begin
                mode <= armed_track ? MODE_TRACK : MODE_ACQ;
              end
              loop_pass_start <= (mode == MODE_ARMED) ? armed_track : (mode == MODE_TRACK);
            end

            if (block_end) begin
              buf_hold[current_buf] <= 1'b0;
              if (mode == MODE_ACQ) begin
                step <= last_block ? DRAIN : WAIT_BLOCK;
              end else begin
                step <= WAIT_BLOCK;
              end
            end

            // results of the dwell, then idle or tracking at the peak
            if (mode == MODE_ACQ && step == DRAIN && peak_done) begin
              if (auto_track && peak_power >= lock_thresh) begin
                mode <= MODE_ARMED;
                loop_init <= 1'b1;
              end else begin
                mode <= MODE_IDLE;
                step <= WAIT_BLOCK;
              end
            end
          end

          default: begin
            mode <= MODE_IDLE;
          end
        endcase
      end
    end
  end

  // dwell setup, block count and lock target
  // Their own load conditions go through the start checks, end_now and the lock threshold, which
  // are too deep for a gate enable. The gate follows the events that can lead to a load instead.
  assign dwell_clk_en = !rst_n || tbl_block_we || pass_end ||
                        (mode == MODE_IDLE && (cmd_dwell || cmd_track)) ||
                        (mode == MODE_ACQ && step == DRAIN && peak_done);

  clk_gate u_dwell_gate (
    .clk     (clk),
    .en      (dwell_clk_en),
    .test_en (scan_en),
    .gclk    (dwell_clk)
  );

  always_ff @(posedge dwell_clk) begin
    if (!rst_n) begin
      armed_track <= 1'b0;
      tbl_block <= 16'd0;
      dwell_blocks <= 8'd1;
      block_index <= 8'd0;
      pass_cycles <= 11'd0;
      loop_phase <= 10'd0;
      loop_bin <= 4'd0;
    end else begin
      if (tbl_block_we) begin
        tbl_block <= tbl_block_wdata;
      end else if (block_end && !end_now) begin
        tbl_block <= tbl_block + 16'd1;
      end

      if (pass_end) begin
        if (pass_cycle + 11'd1 > pass_cycles) begin
          pass_cycles <= pass_cycle + 11'd1;
        end
      end

      if (!end_now) begin
        if (mode == MODE_IDLE) begin
          if (start_accept) begin
            armed_track <= cmd_track;
            dwell_blocks <= dwell_len;
            block_index <= 8'd0;
            pass_cycles <= 11'd0;
            loop_phase <= track_phase;
            loop_bin <= track_bin;
          end
        end else begin
          if (block_end && mode == MODE_ACQ) begin
            block_index <= block_index + 8'd1;
          end
          if (mode == MODE_ACQ && step == DRAIN && peak_done && auto_track && peak_power >= lock_thresh) begin
            armed_track <= 1'b1;
            loop_phase <= peak_phase;
            loop_bin <= peak_bin;
          end
        end
      end
    end
  end

  // pass schedule: seed reads, seed loads, start, sample pairs, write-backs
  // a claim needs ready and a running mode, which keeps end_now out of the enable
  assign schedule_clk_en = !rst_n || (pass_state != PASS_IDLE) || read_active || (ready && mode != MODE_IDLE) ||
                           (seed_next_valid != 4'd0);

  clk_gate u_schedule_gate (
    .clk     (clk),
    .en      (schedule_clk_en),
    .test_en (scan_en),
    .gclk    (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      pass_number <= 4'd0;
      pass_cycle <= 11'd0;
      read_active <= 1'b0;
      read_index <= 10'd0;
      write_index <= 2'd0;
      seed_got <= 4'd0;
    end else begin
      if (pass_state != PASS_IDLE && pass_cycle != 11'h7FF) begin
        pass_cycle <= pass_cycle + 11'd1;
      end

      for (int p = 0; p < 4; p++) begin
        if (seed_next_valid[p]) begin
          seed_got[p] <= 1'b1;
        end
      end

      if (read_active) begin
        read_index <= read_index + 10'd1;
        if (read_index == 10'd1023) begin
          read_active <= 1'b0;
        end
      end

      case (pass_state)
        PASS_IDLE: begin
          if (claim) begin
            pass_state <= PASS_READ;
            pass_number <= (mode == MODE_TRACK || (mode == MODE_ARMED && armed_track)) ? loop_pass : 4'd0;
            pass_cycle <= 11'd0;
            seed_got <= 4'd0;
          end
        end

        PASS_READ: begin
          if (pass_cycle == READ_START) begin
            read_active <= 1'b1;
            read_index <= 10'd0;
          end
          if (pass_cycle == READ_END) begin
            pass_state <= PASS_SEED;
          end
        end

        PASS_SEED: begin
          if (seed_got == 4'hF && pass_cycle >= WRITE_START) begin
            pass_state <= PASS_WRITE;
            write_index <= 2'd0;
          end
        end

        PASS_WRITE: begin
          write_index <= write_index + 2'd1;
          if (write_index == 2'd3) begin
            if (!block_end && !end_now) begin
              pass_state <= PASS_READ;
              pass_number <= pass_number + 4'd1;
              pass_cycle <= 11'd0;
              seed_got <= 4'd0;
            end else begin
              pass_state <= PASS_IDLE;
            end
          end
        end

        default: begin
          pass_state <= PASS_IDLE;
        end
      endcase
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_seed
    logic        seed_clk;
    logic [47:0] hold;

    // seed of partition p
    clk_gate u_seed_gate (
      .clk     (clk),
      .en      (seed_next_valid[p] || !rst_n),
      .test_en (scan_en),
      .gclk    (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      hold <= seed_next[p];
    end

    assign seed_hold[p] = hold;
  end

  // buffer and table access, into the wrapper pin registers
  assign rd_en = read_active;
  assign rd_buf = current_buf;
  assign rd_addr = read_index[9:1];
  assign rd_pair = read_index[0];
  assign tbl_ren = (pass_state == PASS_READ) && (pass_cycle < 11'd4);
  assign tbl_wen = (pass_state == PASS_WRITE);
  assign tbl_addr = tbl_wen ? {2'b00, pass_number, write_index} : {2'b00, pass_number, pass_cycle[1:0]};
  assign tbl_din = seed_hold[write_index];

  // partition control, loaded while the table's capture register holds entry 4q + p
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_load <= 4'd0;
      ctl_start <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        seed_load[p] <= (pass_state == PASS_READ) && (pass_cycle == 11'(2 + p));
      end
      ctl_start <= push;
    end
  end

  // pass flags
  assign ctl_clk_en = push || !rst_n;

  clk_gate u_ctl_gate (
    .clk     (clk),
    .en      (ctl_clk_en),
    .test_en (scan_en),
    .gclk    (ctl_clk)
  );

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      ctl_pass <= 4'd0;
      ctl_first <= 1'b0;
      ctl_last <= 1'b0;
      ctl_slip <= 2'd0;
    end else begin
      ctl_pass <= pass_number;
      ctl_first <= (mode == MODE_TRACK) || (block_index == 8'd0);
      ctl_last <= (mode == MODE_TRACK) || last_block;
      ctl_slip <= (mode == MODE_TRACK) ? loop_slip : 2'd0;
    end
  end

  // result tags, one for each pass whose bins are not yet summed
  assign push = (pass_state == PASS_READ) && (pass_cycle == 11'd6);
  assign pop = res_done && (tag_count != 2'd0);
  assign tag_new.use_peak = (mode == MODE_ACQ) && last_block && !stop_pending && !abort_pending;
  assign tag_new.final_pass = (mode == MODE_ACQ) && last_block && (pass_number == 4'd15);
  assign tag_new.use_dll = (mode == MODE_TRACK) && !stop_pending && !abort_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_count <= 2'd0;
      tag_head <= '0;
      tag_next <= '0;
    end else begin
      case ({push, pop})
        2'b10: begin
          if (tag_count == 2'd0) begin
            tag_head <= tag_new;
          end else begin
            tag_next <= tag_new;
          end
          tag_count <= tag_count + 2'd1;
        end
        2'b01: begin
          tag_head <= tag_next;
          tag_count <= tag_count - 2'd1;
        end
        2'b11: begin
          if (tag_count == 2'd1) begin
            tag_head <= tag_new;
          end else begin
            tag_head <= tag_next;
            tag_next <= tag_new;
          end
        end
        default: begin
        end
      endcase
      if (tags_clear) begin
        tag_head.use_peak <= 1'b0;
        tag_head.use_dll <= 1'b0;
        tag_next.use_peak <= 1'b0;
        tag_next.use_dll <= 1'b0;
      end
    end
  end

  assign drain = (tag_count != 2'd0);
  assign res_use_peak = drain && tag_head.use_peak;
  assign res_final = drain && tag_head.final_pass;
  assign res_use_dll = drain && tag_head.use_dll;

  a_tag_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> (tag_count != 2'd2 || pop));

endmodule

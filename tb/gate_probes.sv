`timescale 1ns/1ps

// nothing is judged before the first core reset
module probe_armed (
  input  logic clk,
  input  logic core_rst_n,
  output logic armed = 1'b0
);

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      armed <= 1'b1;
    end
  end

endmodule

module corr_probes (
  input logic         clk,
  input logic         core_rst_n,
  input logic         test_en,
  input logic         code_clk,
  input logic         corr_clk,
  input logic         fft_clk,
  input logic         pass_active,
  input logic         start,
  input logic [5:0]   start_flags,
  input logic [5:0]   sequencer_flags,
  input logic         seed_load,
  input logic         stored,
  input logic         fft_busy,
  input logic         mul_active,
  input logic         y_done,
  input logic [51:0]  operands,
  input logic         energy_valid,
  input logic [33:0]  energy,
  input logic [3:0]   reads,
  input logic [3:0]   strobes,
  input logic [191:0] captures
);

  logic armed;

  probe_armed u_armed (.clk(clk), .core_rst_n(core_rst_n), .armed(armed));

  // idle from each unit's own work; the test enable and the core reset open every gate
  logic running;
  logic code_idle = 1'b0;
  logic corr_idle = 1'b0;
  logic fft_idle = 1'b0;

  assign running = armed && core_rst_n && !test_en;

  always @(posedge clk) begin
    code_idle <= running && !pass_active && !start && !seed_load;
    corr_idle <= running && !pass_active;
    fft_idle <= running && !stored && !fft_busy;
  end

  // An edge of a gated clock leaves it high for the rest of the clk high phase, so "idle" is
  // registered at the clk edge and the gated clock is read at the falling edge after it.
  a_code_clk_idle: assert property (@(negedge clk) code_idle |-> !code_clk)
    else $error("PROBE FAIL code_clk %m: edge while the code generator is idle");

  a_corr_clk_idle: assert property (@(negedge clk) corr_idle |-> !corr_clk)
    else $error("PROBE FAIL corr_clk %m: edge outside a pass");

  a_fft_clk_idle: assert property (@(negedge clk) fft_idle |-> !fft_clk)
    else $error("PROBE FAIL fft_clk %m: edge while the transform is idle");

  // Between sets of Y values the multiplier's operands stand still: the twiddle index rests at 0,
  // so the held Y value and the twiddle that it selects do not change. The operands loaded after
  // two cycles with neither a set in the multiplier nor a new set arriving equal those before.
  logic [51:0] operands_q;
  logic mul_idle_q = 1'b0;
  logic mul_still = 1'b0;

  always @(negedge clk) begin
    mul_still <= mul_idle_q && running && !mul_active && !y_done;
    mul_idle_q <= running && !mul_active && !y_done;
    operands_q <= operands;
  end

  a_operands_still: assert property (@(negedge clk) mul_still |-> operands === operands_q)
    else $error("PROBE FAIL operands %m: the multiplier's operands moved between sets of Y values");

  // a bin's energy stays below 2^30, so bit 30 of the saturation test never sets
  a_energy_range: assert property (@(posedge clk) disable iff (!armed) energy_valid |-> energy[33:30] == 4'd0)
    else $error("PROBE FAIL energy %m: 0x%0h reaches bit 30", energy);

  // Capture registers keep their values in reset. A read that reached its macro before the reset
  // may still land at the first reset edge, so the rule holds from the second edge on.
  logic [191:0] captures_q;
  logic capture_hold = 1'b0;
  logic core_rst_prev = 1'b1;

  always @(posedge clk) begin
    captures_q <= captures;
    capture_hold <= armed && core_rst_n === 1'b0 && core_rst_prev === 1'b0;
    core_rst_prev <= core_rst_n;
  end

  a_capture_in_reset: assert property (@(negedge clk) capture_hold |-> captures === captures_q)
    else $error("PROBE FAIL capture %m: an SRAM capture register changed in reset");

  // The capture strobes clear at the first reset edge. A strobe left set loads its register at the
  // second edge, which the value rule misses when the macro returns the word already captured.
  logic strobe_hold = 1'b0;

  always @(posedge clk) begin
    strobe_hold <= armed && core_rst_n === 1'b0;
  end

  a_strobe_in_reset: assert property (@(negedge clk) strobe_hold |-> strobes === 4'b0)
    else $error("PROBE FAIL strobe %m: capture strobes %b (bank 1, bank 0, store B, store A) set in reset", strobes);

  // The pass sequencer takes ctl_pass, ctl_first and ctl_last with ctl_start alone, so its copies
  // hold the values presented with the start until the next one, through a core reset too.
  logic [5:0] flags_loaded;
  logic flags_valid = 1'b0;
  longint flag_starts = 0;
  longint flag_changes = 0;
  longint first_changes = 0;

  always @(posedge clk) begin
    if (armed && start === 1'b1) begin
      flags_loaded <= start_flags;
      flags_valid <= 1'b1;
      flag_starts++;
      flag_changes += (!$isunknown(sequencer_flags) && start_flags !== sequencer_flags);
      first_changes += (!$isunknown(sequencer_flags[1]) && start_flags[1] !== sequencer_flags[1]);
    end
  end

  a_sequencer_flags: assert property (@(negedge clk) flags_valid |-> sequencer_flags === flags_loaded)
    else $error("PROBE FAIL sequencer %m: pass flags 0x%0h differ from 0x%0h presented with the start",
                sequencer_flags, flags_loaded);

  // counts for the summary
  longint code_idle_cycles = 0;
  longint corr_idle_cycles = 0;
  longint fft_idle_cycles = 0;
  longint code_edges = 0;
  longint corr_edges = 0;
  longint fft_edges = 0;
  longint bin_count = 0;
  longint still_cycles = 0;
  longint energy_max = 0;
  int resets = 0;
  longint reset_cycles = 0;
  int resets_in_transform = 0;
  int resets_in_multiply = 0;
  int resets_with_read0 = 0;
  int resets_with_read1 = 0;
  int resets_with_store_read = 0;
  longint strobe_cycles = 0;
  longint flag_cycles = 0;

  always @(negedge clk) begin
    code_idle_cycles += (code_idle === 1'b1);
    corr_idle_cycles += (corr_idle === 1'b1);
    fft_idle_cycles += (fft_idle === 1'b1);
    reset_cycles += (capture_hold === 1'b1);
    still_cycles += (mul_still === 1'b1);
    strobe_cycles += (strobe_hold === 1'b1);
    flag_cycles += (flags_valid === 1'b1);
  end

  always @(posedge code_clk) if (armed) code_edges++;
  always @(posedge corr_clk) if (armed) corr_edges++;
  always @(posedge fft_clk) if (armed) fft_edges++;

  always @(posedge clk) begin
    if (armed && energy_valid === 1'b1) begin
      bin_count++;
      if (!$isunknown(energy) && longint'(energy) > energy_max) begin
        energy_max = longint'(energy);
      end
    end

    // the first edge of each core reset, with what it cuts
    if (armed && core_rst_prev === 1'b1 && core_rst_n === 1'b0) begin
      resets++;
      resets_in_transform += (fft_busy === 1'b1);
      resets_in_multiply += (mul_active === 1'b1);
      resets_with_read0 += (reads[2] === 1'b1);
      resets_with_read1 += (reads[3] === 1'b1);
      resets_with_store_read += (reads[1:0] !== 2'b00);
    end
  end

  final begin
    $display("PROBE %m idle_cycles code %0d corr %0d fft %0d gated_edges code %0d corr %0d fft %0d",
             code_idle_cycles, corr_idle_cycles, fft_idle_cycles, code_edges, corr_edges, fft_edges);
    $display("PROBE %m energy_max %0d bins %0d", energy_max, bin_count);
    $display("PROBE %m operands still_cycles %0d", still_cycles);
    $display("PROBE %m resets %0d held %0d in_transform %0d in_multiply %0d with_read bank0 %0d bank1 %0d store %0d strobes_checked %0d",
             resets, reset_cycles, resets_in_transform, resets_in_multiply, resets_with_read0, resets_with_read1,
             resets_with_store_read, strobe_cycles);
    $display("PROBE %m sequencer starts %0d changed %0d first_changed %0d held_cycles %0d",
             flag_starts, flag_changes, first_changes, flag_cycles);
  end

endmodule

module loop_probe (
  input logic clk,
  input logic core_rst_n,
  input logic test_en,
  input logic gclk,
  input logic settled,
  input logic loop_init,
  input logic loop_stop,
  input logic pass_start,
  input logic result
);

  logic armed;

  probe_armed u_armed (.clk(clk), .core_rst_n(core_rst_n), .armed(armed));

  // the loop filter works through a sequence of states after each event it takes
  logic idle = 1'b0;

  always @(posedge clk) begin
    idle <= armed && core_rst_n && !test_en && settled && !loop_init && !loop_stop && !pass_start && !result;
  end

  a_loop_clk_idle: assert property (@(negedge clk) idle |-> !gclk)
    else $error("PROBE FAIL loop_clk %m: edge between updates");

  longint idle_cycles = 0;
  longint edges = 0;

  always @(negedge clk) idle_cycles += (idle === 1'b1);
  always @(posedge gclk) if (armed) edges++;

  final begin
    $display("PROBE %m idle_cycles loop %0d gated_edges loop %0d", idle_cycles, edges);
  end

endmodule

// At the top, the flags of a pass stay as loaded: pass_ctrl changes ctl_pass, ctl_first and
// ctl_last only with ctl_start, so a pass sequencer that also took them in other cycles would read
// the same values. A core reset ends the pass and the rule with it, until the next start. The
// partition bench drives other flags between starts, so this binds at the top alone.
module flag_probes (
  input logic       clk,
  input logic       core_rst_n,
  input logic [3:0] start,
  input logic [5:0] flags [4]
);

  logic armed;

  probe_armed u_armed (.clk(clk), .core_rst_n(core_rst_n), .armed(armed));

  logic [5:0] loaded [4];
  logic [3:0] valid = 4'b0;
  longint starts = 0;
  longint held_cycles = 0;

  for (genvar k = 0; k < 4; k++) begin : g_part
    always @(posedge clk) begin
      if (core_rst_n !== 1'b1) begin
        valid[k] <= 1'b0;
      end else if (armed && start[k] === 1'b1) begin
        loaded[k] <= flags[k];
        valid[k] <= 1'b1;
        starts++;
      end else if (armed && valid[k]) begin
        held_cycles++;
        if (flags[k] !== loaded[k]) begin
          $error("PROBE FAIL flags %m: partition %0d's pass flags 0x%0h differ from 0x%0h loaded at its start",
                 k, flags[k], loaded[k]);
        end
      end
    end
  end

  final begin
    $display("PROBE %m starts %0d held_cycles %0d", starts, held_cycles);
  end

endmodule

// The register port's housekeeping side samples the core acknowledge at each hk_clk edge. An
// acknowledge that fell one clk cycle later would be seen only where an hk_clk edge comes within
// one clk period after the fall. In an ordinary transfer the request falls at an hk_clk edge, and
// the margin from each fall of the acknowledge to the next hk_clk edge must exceed the clk period.
// A fall that the core reset makes is not judged, nor one after a housekeeping reset, which drops
// the request between hk_clk edges; their margins are counted apart.
module port_probe (
  input logic clk,
  input logic hk_clk,
  input logic core_rst_n,
  input logic hk_rst_n,
  input logic ack_core
);

  logic armed;

  probe_armed u_armed (.clk(clk), .core_rst_n(core_rst_n), .armed(armed));

  realtime last_clk = 0;
  realtime clk_period = 0;
  realtime fell_at = 0;
  int kind = 0;                // 0 none, 1 ordinary, 2 after a housekeeping reset, 3 by the core reset
  logic hk_reset_seen = 1'b0;
  longint falls [1:3] = '{0, 0, 0};
  longint close [1:3] = '{0, 0, 0};
  realtime least [1:3] = '{0, 0, 0};

  always @(posedge clk) begin
    if (last_clk > 0) begin
      clk_period = $realtime - last_clk;
    end
    last_clk = $realtime;
  end

  always @(negedge hk_rst_n) hk_reset_seen = 1'b1;
  always @(posedge ack_core) hk_reset_seen = (hk_rst_n !== 1'b1);

  always @(negedge ack_core) begin
    if (armed && clk_period > 0) begin
      fell_at = $realtime;
      kind = core_rst_n !== 1'b1 ? 3 : hk_reset_seen ? 2 : 1;
    end
  end

  always @(posedge hk_clk) begin
    if (kind != 0 && $realtime > fell_at) begin
      falls[kind]++;
      if (falls[kind] == 1 || $realtime - fell_at < least[kind]) begin
        least[kind] = $realtime - fell_at;
      end
      if ($realtime - fell_at <= clk_period) begin
        close[kind]++;
        if (kind == 1) begin
          $error("PROBE FAIL ack %m: hk_clk edge %0.3f ns after the core acknowledge fell, within the clk period of %0.3f ns",
                 $realtime - fell_at, clk_period);
        end
      end
      kind = 0;
    end
  end

  final begin
    $display("PROBE %m acks %0d least_margin_ps %0d clk_period_ps %0d after_hk_reset %0d close %0d by_core_reset %0d close %0d",
             falls[1], longint'(least[1] * 1000.0), longint'(clk_period * 1000.0), falls[2], close[2], falls[3], close[3]);
  end

endmodule

// One clock gate against the load condition of the registers behind it, which its unit's probe
// derives from the unit's own registers and ports. The gate must pass an edge wherever they load,
// none where nothing can load, and an edge at every clk edge taken in core reset. Where a gate
// follows a superset of the loads, can_load gives the superset's own events, and elsewhere it is
// the load condition itself. Each unit that gates a clock has a probe module, bound as
// u_probe_gates, with one gate_probe named after each of its gates.
module gate_probe #(
  parameter string NAME = "",
  parameter bit RESET_HOLDS = 1'b0
) (
  input logic clk,
  input logic core_rst_n,
  input logic test_en,
  input logic gclk,
  input logic load,
  input logic can_load
);

  logic armed;

  probe_armed u_armed (.clk(clk), .core_rst_n(core_rst_n), .armed(armed));

  logic in_reset = 1'b0;
  logic loading = 1'b0;
  logic idle = 1'b0;
  logic unknown = 1'b0;

  always @(posedge clk) begin
    in_reset <= armed && core_rst_n === 1'b0;
    loading <= armed && core_rst_n === 1'b1 && load === 1'b1;
    idle <= armed && core_rst_n === 1'b1 && test_en === 1'b0 && can_load === 1'b0;
    unknown <= armed && core_rst_n === 1'b1 && ($isunknown(load) || $isunknown(can_load));
  end

  a_gate_idle: assert property (@(negedge clk) idle |-> !gclk)
    else $error("PROBE FAIL %s_clk %m: edge with nothing to load", NAME);

  a_gate_load: assert property (@(negedge clk) loading |-> gclk)
    else $error("PROBE FAIL %s_load %m: no edge where its registers load", NAME);

  a_gate_known: assert property (@(negedge clk) !unknown)
    else $error("PROBE FAIL %s_known %m: load condition unknown", NAME);

  // a gate whose registers hold through the core reset passes no edge in it
  if (RESET_HOLDS) begin : g_reset_holds
    a_gate_reset: assert property (@(negedge clk) in_reset |-> gclk === 1'b0)
      else $error("PROBE FAIL %s_reset %m: edge in core reset, where its registers hold", NAME);
  end else begin : g_reset_opens
    a_gate_reset: assert property (@(negedge clk) in_reset |-> gclk === 1'b1)
      else $error("PROBE FAIL %s_reset %m: no edge in core reset", NAME);
  end

  // counts for the summary
  longint clk_edges = 0;
  longint open_edges = 0;
  longint load_cycles = 0;
  longint idle_cycles = 0;
  longint reset_cycles = 0;

  always @(posedge clk) if (armed) clk_edges++;
  always @(posedge gclk) if (armed) open_edges++;

  always @(negedge clk) begin
    load_cycles += (loading === 1'b1);
    idle_cycles += (idle === 1'b1);
    reset_cycles += (in_reset === 1'b1);
  end

  // the gate's own path, without the unit probe's instance
  string gate;

  initial begin
    string probe;
    string unit_probe;

    probe = $sformatf("%m");
    unit_probe = ".u_probe_gates";
    gate = probe;
    for (int index = probe.len() - unit_probe.len(); index >= 0; index--) begin
      if (probe.substr(index, index + unit_probe.len() - 1) == unit_probe) begin
        gate = {probe.substr(0, index - 1), probe.substr(index + unit_probe.len(), probe.len() - 1)};
        break;
      end
    end
  end

  final begin
    $display("PROBE gate %s clk_edges %0d open %0d loads %0d idle %0d reset %0d",
             gate, clk_edges, open_edges, load_cycles, idle_cycles, reset_cycles);
    $display("note: gate %s open at %0.2f%% of clk edges (%0d of %0d, %0d in core reset)",
             gate, 100.0 * open_edges / (clk_edges > 0 ? clk_edges : 1), open_edges, clk_edges, reset_cycles);
  end

endmodule

// The dump registers load at the last pair of each segment. The pass is followed here from the
// sequencer's inputs, so that the segment ends do not come from the counter behind the enable.
module dump_probe (
  input logic clk,
  input logic core_rst_n,
  input logic test_en,
  input logic dump_clk,
  input logic start,
  input logic smp_valid
);

  logic active = 1'b0;
  logic [9:0] pairs = '0;
  logic segment_end;

  assign segment_end = active && smp_valid && &pairs[5:0];

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      active <= 1'b0;
      pairs <= '0;
    end else if (start === 1'b1) begin
      active <= 1'b1;
      pairs <= '0;
    end else if (active && smp_valid === 1'b1) begin
      pairs <= pairs + 10'd1;
      if (&pairs) begin
        active <= 1'b0;
      end
    end
  end

  gate_probe #(.NAME("dump")) u_dump_gate (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .test_en    (test_en),
    .gclk       (dump_clk),
    .load       (segment_end),
    .can_load   (segment_end)
  );

endmodule

// A bin takes four stages to reach p_valid, and every fourth bin writes its word one cycle later.
// The stages are followed here from x_valid, so that no stage valid behind the gates is read.
module accum_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       test_en,
  input logic       x_valid,
  input logic [3:0] x_bin,
  input logic       last,
  input logic       pipe_clk,
  input logic       word_clk,
  input logic       old_clk,
  input logic       res_clk
);

  logic [3:0] valid = '0;
  logic [1:0] lane [4];
  logic       pending = 1'b0;
  logic [1:0] left = '0;
  logic       stages;
  logic       old_load;
  logic       results;

  assign stages = x_valid || valid != 4'd0;
  assign old_load = valid[3] && lane[3] == 2'd2;
  assign results = pending || left != 2'd0;

  always @(posedge clk) begin
    lane <= '{x_bin[1:0], lane[0], lane[1], lane[2]};
    if (rst_n !== 1'b1) begin
      valid <= '0;
      pending <= 1'b0;
      left <= '0;
    end else begin
      valid <= {valid[2:0], x_valid};
      pending <= valid[3] && lane[3] == 2'd3;
      if (pending && last) begin
        left <= 2'd3;
      end else if (left != 2'd0) begin
        left <= left - 2'd1;
      end
    end
  end

  // stages, bin word, old word, result words
  gate_probe #(.NAME("pipe")) u_pipe_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (pipe_clk),
    .load       (stages),
    .can_load   (stages)
  );

  gate_probe #(.NAME("word")) u_word_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (word_clk),
    .load       (valid[3]),
    .can_load   (valid[3])
  );

  gate_probe #(.NAME("old")) u_old_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (old_clk),
    .load       (old_load),
    .can_load   (old_load)
  );

  gate_probe #(.NAME("res")) u_res_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (res_clk),
    .load       (results),
    .can_load   (results)
  );

endmodule

// An MBIST run lasts from its start until done rises, and the engine holds while idle.
module mbist_probe (
  input logic clk,
  input logic rst_n,
  input logic test_en,
  input logic gclk,
  input logic start,
  input logic done
);

  logic started = 1'b0;
  logic busy;

  assign busy = start || (started && !done);

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      started <= 1'b0;
    end else if (start === 1'b1) begin
      started <= 1'b1;
    end
  end

  gate_probe #(.NAME("mbist")) u_clk_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (gclk),
    .load       (busy),
    .can_load   (busy)
  );

endmodule

// Pass control's gates follow the pass schedule, which the probe runs as its own copy from the
// unit's inputs and its ungated state (mode, step, ready and the pending stop and abort), so that
// no register behind one of these gates is read. The dwell and schedule gates follow supersets of
// their loads: each is held to its own events for the clk rule and to the loads for the load rule.
module pass_probe #(
  parameter logic [10:0] READ_START = 11'd0,
  parameter logic [10:0] READ_END = 11'd0,
  parameter logic [10:0] WRITE_START = 11'd0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        test_en,
  input logic        mode_idle,
  input logic        mode_armed,
  input logic        mode_acq,
  input logic        mode_track,
  input logic        step_wait,
  input logic        step_drain,
  input logic        ready,
  input logic        stop_pending,
  input logic        abort_pending,
  input logic        tbl_valid,
  input logic        cmd_dwell,
  input logic        cmd_track,
  input logic        cmd_stop,
  input logic        mbist_busy,
  input logic        ingress_change,
  input logic        tbl_block_we,
  input logic [15:0] tbl_block_wdata,
  input logic [7:0]  dwell_len,
  input logic        auto_track,
  input logic [15:0] lock_thresh,
  input logic [9:0]  track_phase,
  input logic [3:0]  track_bin,
  input logic        blk_done,
  input logic        blk_dropped,
  input logic [15:0] blk_count,
  input logic [3:0]  seed_next_valid,
  input logic        peak_done,
  input logic [15:0] peak_power,
  input logic [9:0]  peak_phase,
  input logic [3:0]  peak_bin,
  input logic [9:0]  loop_phase,
  input logic [3:0]  loop_bin,
  input logic [3:0]  loop_pass,
  input logic        loop_ready,
  input logic        dwell_clk,
  input logic        schedule_clk,
  input logic [3:0]  seed_clk,
  input logic        ctl_clk
);

  localparam int SEARCH_PHASES = 16 * 4 * potoo_pkg::CORRELATORS;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    SEED,
    WRITE
  } phase_t;

  // copy of the schedule
  phase_t      phase = IDLE;
  logic [10:0] cycle = '0;
  logic        reading = 1'b0;
  logic [9:0]  index = '0;
  logic [1:0]  writes = '0;
  logic [3:0]  got = '0;
  logic [3:0]  number = '0;

  // copies of dwell registers that the conditions read
  logic        armed_track = 1'b0;
  logic [15:0] tbl_block = '0;
  logic [10:0] longest = '0;

  logic        pass_end;
  logic        block_end;
  logic        abort;
  logic        end_now;
  logic        claim;
  logic [15:0] distance;
  logic        start_ok;
  logic        start_accept;
  logic        lock;
  logic        stalled;

  assign pass_end = phase == WRITE && writes == 2'd3;
  assign block_end = pass_end && (mode_track || number == 4'd15);
  assign abort = (blk_done && blk_dropped && !mode_idle) || (ingress_change && !mode_idle);
  assign end_now = !mode_idle && (cmd_stop || abort || stop_pending || abort_pending) && (phase == IDLE || pass_end);
  assign claim = ready && !end_now && ((mode_armed && (!armed_track || loop_ready)) || (mode_acq && step_wait) ||
                                       (mode_track && step_wait && loop_ready));
  assign distance = blk_count - tbl_block;
  assign start_ok = mode_idle && !mbist_busy && tbl_valid && (distance[15] || distance == 16'd0) && dwell_len != 8'd0;
  assign start_accept = start_ok && (cmd_dwell || (cmd_track && track_phase < 10'(SEARCH_PHASES)));
  assign lock = mode_acq && step_drain && peak_done && auto_track && peak_power >= lock_thresh && !end_now;

  // a seed wait with pass_cycle at its limit changes nothing until a seed arrives
  assign stalled = phase == SEED && cycle == 11'h7FF && got != 4'hF;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      phase <= IDLE;
      cycle <= '0;
      reading <= 1'b0;
      index <= '0;
      writes <= '0;
      got <= '0;
      number <= '0;
      armed_track <= 1'b0;
      tbl_block <= '0;
      longest <= '0;
    end else begin
      if (phase != IDLE && cycle != 11'h7FF) begin
        cycle <= cycle + 11'd1;
      end
      got <= got | seed_next_valid;
      if (reading) begin
        index <= index + 10'd1;
        if (index == 10'd1023) begin
          reading <= 1'b0;
        end
      end

      case (phase)
        IDLE: begin
          if (claim) begin
            phase <= READ;
            number <= (mode_track || (mode_armed && armed_track)) ? loop_pass : 4'd0;
            cycle <= '0;
            got <= '0;
          end
        end

        READ: begin
          if (cycle == READ_START) begin
            reading <= 1'b1;
            index <= '0;
          end
          if (cycle == READ_END) begin
            phase <= SEED;
          end
        end

        SEED: begin
          if (got == 4'hF && cycle >= WRITE_START) begin
            phase <= WRITE;
            writes <= '0;
          end
        end

        WRITE: begin
          writes <= writes + 2'd1;
          if (writes == 2'd3) begin
            if (!block_end && !end_now) begin
              phase <= READ;
              number <= number + 4'd1;
              cycle <= '0;
              got <= '0;
            end else begin
              phase <= IDLE;
            end
          end
        end
      endcase

      if (tbl_block_we) begin
        tbl_block <= tbl_block_wdata;
      end else if (block_end && !end_now) begin
        tbl_block <= tbl_block + 16'd1;
      end
      if (pass_end && cycle + 11'd1 > longest) begin
        longest <= cycle + 11'd1;
      end
      if (start_accept) begin
        armed_track <= cmd_track;
        longest <= '0;
      end
      if (lock) begin
        armed_track <= 1'b1;
      end
    end
  end

  // dwell setup, block count and lock target
  logic dwell_load;
  logic dwell_events;

  assign dwell_load = tbl_block_we || (block_end && !end_now) || (pass_end && cycle + 11'd1 > longest) ||
                      start_accept || lock;
  assign dwell_events = tbl_block_we || pass_end || (mode_idle && (cmd_dwell || cmd_track)) ||
                        (mode_acq && step_drain && peak_done);

  gate_probe #(.NAME("pass_dwell")) u_dwell_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (dwell_clk),
    .load       (dwell_load),
    .can_load   (dwell_events)
  );

  // pass schedule
  logic schedule_load;
  logic schedule_events;

  assign schedule_load = (phase == IDLE && claim) || (phase != IDLE && !stalled) || reading ||
                         (seed_next_valid & ~got) != 4'd0;
  assign schedule_events = (ready && !mode_idle) || phase != IDLE || reading || seed_next_valid != 4'd0;

  gate_probe #(.NAME("pass_schedule")) u_schedule_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (schedule_clk),
    .load       (schedule_load),
    .can_load   (schedule_events)
  );

  // seed holds
  localparam string SEED_NAMES [4] = '{"pass_seed0", "pass_seed1", "pass_seed2", "pass_seed3"};

  for (genvar p = 0; p < 4; p++) begin : g_seed
    gate_probe #(.NAME(SEED_NAMES[p])) u_seed_gate (
      .clk        (clk),
      .core_rst_n (rst_n),
      .test_en    (test_en),
      .gclk       (seed_clk[p]),
      .load       (seed_next_valid[p]),
      .can_load   (seed_next_valid[p])
    );
  end

  // pass flags, with ctl_start
  logic push;

  assign push = phase == READ && cycle == 11'd6;

  gate_probe #(.NAME("pass_ctl")) u_ctl_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (ctl_clk),
    .load       (push),
    .can_load   (push)
  );

  // Tracking starts at the phase and bin of TRACK_INDEX, or at the peak's with AUTO_TRACK. The
  // loop's start registers take them at an accepted start or a lock alone, and hold them through
  // the passes that follow, so that the loop filter reads the right ones whenever it starts. After
  // a failure the copy follows the registers, so that each departure is reported once.
  logic [13:0] start_point = '0;
  logic        start_known = 1'b0;
  longint      start_loads = 0;
  longint      lock_loads = 0;
  longint      start_cycles = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      start_point <= '0;
      start_known <= 1'b1;
    end else if (rst_n === 1'b1 && start_accept) begin
      start_point <= {track_phase, track_bin};
      start_loads++;
    end else if (rst_n === 1'b1 && lock) begin
      start_point <= {peak_phase, peak_bin};
      lock_loads++;
    end else if (start_known && {loop_phase, loop_bin} !== start_point) begin
      start_point <= {loop_phase, loop_bin};
    end
  end

  a_loop_start: assert property (@(negedge clk) start_known |-> {loop_phase, loop_bin} === start_point)
    else $error("PROBE FAIL loop_start %m: loop start at phase %0d bin %0d, not at phase %0d bin %0d of the last start or lock",
                loop_phase, loop_bin, start_point[13:4], start_point[3:0]);

  always @(negedge clk) start_cycles += (start_known === 1'b1);

  final begin
    $display("PROBE %m loop_start starts %0d locks %0d held_cycles %0d", start_loads, lock_loads, start_cycles);
  end

endmodule

// The register file's gates load on writes to their own addresses, decoded here from the access
// port, and on the table accesses. The response pipeline of a table read is followed from the
// accepted read, without the unit's read_pipe.
module file_probe #(
  parameter logic [7:0] DWELL_LEN = 8'd0,
  parameter logic [7:0] TBL_ADDR = 8'd0,
  parameter logic [7:0] TBL_WLO = 8'd0,
  parameter logic [7:0] TBL_WHI = 8'd0,
  parameter logic [7:0] TBL_RLO = 8'd0,
  parameter logic [7:0] TBL_RHI = 8'd0,
  parameter logic [7:0] TRACK_INDEX = 8'd0,
  parameter logic [7:0] TRACK_BASE = 8'd0,
  parameter logic [7:0] LOCK_THRESH = 8'd0,
  parameter logic [7:0] DLL_GAIN = 8'd0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       test_en,
  input logic       access_valid,
  input logic       access_we,
  input logic [7:0] access_addr,
  input logic       table_free,
  input logic       dwell_clk,
  input logic       table_addr_clk,
  input logic       stage_lo_clk,
  input logic       stage_hi_clk,
  input logic       track_clk,
  input logic       base_clk,
  input logic       thresh_clk,
  input logic       gain_clk,
  input logic       answer_clk,
  input logic       held_clk
);

  logic       write;
  logic       read;
  logic       table_write;
  logic       table_read;
  logic       table_step;
  logic       answer;
  logic [2:0] pipe = '0;

  assign write = access_valid && access_we;
  assign read = access_valid && !access_we;
  assign table_write = write && access_addr == TBL_WHI && table_free;
  assign table_read = read && access_addr == TBL_RLO && table_free;
  assign table_step = (write && access_addr == TBL_ADDR) || table_write || (read && access_addr == TBL_RHI);
  assign answer = pipe[2] || (access_valid && !table_read);

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      pipe <= '0;
    end else begin
      pipe <= {pipe[1:0], table_read};
    end
  end

  gate_probe #(.NAME("file_dwell")) u_dwell_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (dwell_clk),
    .load       (write && access_addr == DWELL_LEN),
    .can_load   (write && access_addr == DWELL_LEN)
  );

  gate_probe #(.NAME("file_table_addr")) u_table_addr_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (table_addr_clk),
    .load       (table_step),
    .can_load   (table_step)
  );

  gate_probe #(.NAME("file_stage_lo")) u_stage_lo_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (stage_lo_clk),
    .load       (write && access_addr == TBL_WLO),
    .can_load   (write && access_addr == TBL_WLO)
  );

  gate_probe #(.NAME("file_stage_hi")) u_stage_hi_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (stage_hi_clk),
    .load       (table_write),
    .can_load   (table_write)
  );

  gate_probe #(.NAME("file_track")) u_track_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (track_clk),
    .load       (write && access_addr == TRACK_INDEX),
    .can_load   (write && access_addr == TRACK_INDEX)
  );

  gate_probe #(.NAME("file_base")) u_base_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (base_clk),
    .load       (write && access_addr == TRACK_BASE),
    .can_load   (write && access_addr == TRACK_BASE)
  );

  gate_probe #(.NAME("file_thresh")) u_thresh_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (thresh_clk),
    .load       (write && access_addr == LOCK_THRESH),
    .can_load   (write && access_addr == LOCK_THRESH)
  );

  gate_probe #(.NAME("file_gain")) u_gain_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (gain_clk),
    .load       (write && access_addr == DLL_GAIN),
    .can_load   (write && access_addr == DLL_GAIN)
  );

  gate_probe #(.NAME("file_answer")) u_answer_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (answer_clk),
    .load       (answer),
    .can_load   (answer)
  );

  gate_probe #(.NAME("file_held")) u_held_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (held_clk),
    .load       (pipe[2]),
    .can_load   (pipe[2])
  );

endmodule

// The register port's answer loads when the register file answers an access in flight, which is
// followed here from the access that the port raises. The answer holds through a core reset, so
// the gate passes no edge in one.
module port_answer_probe (
  input logic clk,
  input logic rst_n,
  input logic test_en,
  input logic gclk,
  input logic access_valid,
  input logic access_done
);

  logic busy = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      busy <= 1'b0;
    end else if (access_valid) begin
      busy <= 1'b1;
    end else if (access_done) begin
      busy <= 1'b0;
    end
  end

  gate_probe #(.NAME("port_answer"), .RESET_HOLDS(1'b1)) u_answer_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (gclk),
    .load       (busy && access_done),
    .can_load   (busy && access_done)
  );

endmodule

// An MBIST run of the controller lasts from an accepted start until every engine's done has been
// seen low and then high. The probe keeps its own copy of the run, so a refused start, which
// leaves the run state as it is, must pass no edge.
module mbist_ctrl_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       test_en,
  input logic       gclk,
  input logic       cmd_mbist,
  input logic       mode_idle,
  input logic       drain,
  input logic       ingress_en,
  input logic [4:0] engine_done
);

  logic       running = 1'b0;
  logic [4:0] seen_low = '0;
  logic       launch;

  assign launch = cmd_mbist && mode_idle && !drain && !ingress_en && !running;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      running <= 1'b0;
      seen_low <= '0;
    end else if (launch) begin
      running <= 1'b1;
      seen_low <= '0;
    end else if (running) begin
      seen_low <= seen_low | ~engine_done;
      if (&(seen_low & engine_done)) begin
        running <= 1'b0;
      end
    end
  end

  gate_probe #(.NAME("mbist_run")) u_run_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (gclk),
    .load       (launch || running),
    .can_load   (launch || running)
  );

endmodule

// The peak search's stages are followed from res_valid, and the running maximum is kept here
// from res_power, so that the compare that decides a load of the maximum reads no gated register.
// The maximum's gate opens for every row, the superset that its clk rule is held to.
module search_probe (
  input logic             clk,
  input logic             rst_n,
  input logic             test_en,
  input logic             clear,
  input logic             res_valid,
  input logic [3:0][15:0] res_power,
  input logic             res_done,
  input logic             res_use,
  input logic             res_final,
  input logic             pair_clk,
  input logic             row_clk,
  input logic             max_clk,
  input logic             peak_clk
);

  logic        pair_valid = 1'b0;
  logic        pair_done = 1'b0;
  logic [15:0] low_power = '0;
  logic [15:0] high_power = '0;
  logic        row_valid = 1'b0;
  logic        row_done = 1'b0;
  logic [15:0] row_power = '0;
  logic        max_done = 1'b0;
  logic        have = 1'b0;
  logic [15:0] max_power = '0;
  logic        pair_load;
  logic        max_load;

  assign pair_load = res_valid && res_use;
  assign max_load = row_valid && !clear && !max_done && (!have || row_power > max_power);

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      pair_valid <= 1'b0;
      pair_done <= 1'b0;
      low_power <= '0;
      high_power <= '0;
      row_valid <= 1'b0;
      row_done <= 1'b0;
      row_power <= '0;
      max_done <= 1'b0;
      have <= 1'b0;
      max_power <= '0;
    end else begin
      pair_valid <= pair_load;
      pair_done <= res_done && res_use && res_final;
      row_valid <= pair_valid;
      row_done <= pair_done;
      max_done <= row_done;
      if (pair_load) begin
        low_power <= (res_power[1] > res_power[0]) ? res_power[1] : res_power[0];
        high_power <= (res_power[3] > res_power[2]) ? res_power[3] : res_power[2];
      end
      if (pair_valid) begin
        row_power <= (high_power > low_power) ? high_power : low_power;
      end
      if (clear || max_done) begin
        have <= 1'b0;
      end else if (row_valid) begin
        have <= 1'b1;
      end
      if (max_load) begin
        max_power <= row_power;
      end
    end
  end

  gate_probe #(.NAME("search_pair")) u_pair_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (pair_clk),
    .load       (pair_load),
    .can_load   (pair_load)
  );

  gate_probe #(.NAME("search_row")) u_row_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (row_clk),
    .load       (pair_valid),
    .can_load   (pair_valid)
  );

  gate_probe #(.NAME("search_max")) u_max_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (max_clk),
    .load       (max_load),
    .can_load   (row_valid)
  );

  gate_probe #(.NAME("search_peak")) u_peak_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (peak_clk),
    .load       (max_done),
    .can_load   (max_done)
  );

endmodule

// Each part of the result row loads with its own partition's valid, partition 0's part also with
// the pass, correlator and bin. The partitions run in lockstep, so the four load conditions are
// equal in every run and a failure is told apart by the gate that reports it.
module capture_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       test_en,
  input logic [3:0] gclk,
  input logic [3:0] res_valid
);

  localparam string ROW_NAMES [4] = '{"capture_row0", "capture_row1", "capture_row2", "capture_row3"};

  for (genvar p = 0; p < 4; p++) begin : g_row
    gate_probe #(.NAME(ROW_NAMES[p])) u_row_gate (
      .clk        (clk),
      .core_rst_n (rst_n),
      .test_en    (test_en),
      .gclk       (gclk[p]),
      .load       (res_valid[p]),
      .can_load   (res_valid[p])
    );
  end

endmodule

// The sample ingress takes a sample at each valid port cycle while enabled, and counts the 2,048
// samples of a block from the enable. The probe follows both from the unit's inputs. The slot and
// word registers must load at a sample and at a clear that changes them, and the gate may open at
// each fall of ingress_en, also where they are already clear.
module ingress_probe (
  input logic clk,
  input logic rst_n,
  input logic test_en,
  input logic smp_valid,
  input logic ingress_en,
  input logic sample_clk,
  input logic slot_clk,
  input logic count_clk,
  input logic block_clk
);

  logic        port_valid = 1'b0;
  logic        enabled = 1'b0;
  logic [10:0] samples = '0;
  logic        take;
  logic        block_end;
  logic        slot_load;
  logic        slot_events;
  logic        count_load;

  assign take = port_valid && ingress_en;
  assign block_end = take && samples == 11'h7FF;
  assign slot_load = take || (!ingress_en && samples != 11'd0);
  assign slot_events = take || (enabled && !ingress_en);
  assign count_load = (ingress_en && !enabled) || block_end;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      port_valid <= 1'b0;
      enabled <= 1'b0;
      samples <= '0;
    end else begin
      port_valid <= smp_valid;
      enabled <= ingress_en;
      if (!ingress_en) begin
        samples <= '0;
      end else if (take) begin
        samples <= samples + 11'd1;
      end
    end
  end

  gate_probe #(.NAME("ingress_sample")) u_sample_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (sample_clk),
    .load       (take),
    .can_load   (take)
  );

  gate_probe #(.NAME("ingress_slot")) u_slot_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (slot_clk),
    .load       (slot_load),
    .can_load   (slot_events)
  );

  gate_probe #(.NAME("ingress_count")) u_count_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (count_clk),
    .load       (count_load),
    .can_load   (count_load)
  );

  gate_probe #(.NAME("ingress_block")) u_block_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (block_clk),
    .load       (block_end),
    .can_load   (block_end)
  );

endmodule

// A bind that names a signal the design no longer has would otherwise get an implicit net, held
// unknown, and leave its probe silently off, so the binds are compiled without implicit nets.
`default_nettype none

bind potoo_corr corr_probes u_probes (
  .clk             (clk),
  .core_rst_n      (core_rst_n),
  .test_en         (scan_en),
  .code_clk        (code_clk),
  .corr_clk        (corr_clk),
  .fft_clk         (fft_clk),
  .pass_active     (u_pass_sequencer.active),
  .start           (u_ingress.ctl_start_q),
  .start_flags     ({ctl_pass_q, ctl_first_q, ctl_last_q}),
  .sequencer_flags ({u_pass_sequencer.pass, u_pass_sequencer.first, u_pass_sequencer.last}),
  .seed_load       (u_ingress.seed_load_q),
  .stored          (u_seg_store.stored),
  .fft_busy        (u_fft.busy),
  .mul_active      (u_fft.mul_active),
  .y_done          (u_fft.y_done),
  .operands        ({u_fft.sel_y_re, u_fft.sel_y_im, u_fft.sel_t_re, u_fft.sel_t_im}),
  .energy_valid    (u_power_accum.low_valid),
  .energy          (u_power_accum.energy),
  .reads           ({u_bank1.read_issue_q, u_bank0.read_issue_q, u_seg.b_read_issue_q, u_seg.a_read_issue_q}),
  .strobes         ({u_bank1.read_done_q, u_bank0.read_done_q, u_seg.b_read_done_q, u_seg.a_read_done_q}),
  .captures        ({u_bank1.dout, u_bank0.dout, u_seg.b_dout, u_seg.a_dout})
);

bind code_dll loop_probe u_probe (
  .clk        (clk),
  .core_rst_n (rst_n),
  .test_en    (scan_en),
  .gclk       (u_clk_gate.gclk),
  .settled    (state == IDLE || state == WAIT),
  .loop_init  (loop_init),
  .loop_stop  (loop_stop),
  .pass_start (pass_start),
  .result     (res_use && (res_valid || res_done))
);

bind potoo_rng flag_probes u_probe_flags (
  .clk        (clk),
  .core_rst_n (u_corr0.core_rst_n),
  .start      ({u_corr3.u_ingress.ctl_start_q, u_corr2.u_ingress.ctl_start_q,
                u_corr1.u_ingress.ctl_start_q, u_corr0.u_ingress.ctl_start_q}),
  .flags      ('{{u_corr0.ctl_pass_q, u_corr0.ctl_first_q, u_corr0.ctl_last_q},
                {u_corr1.ctl_pass_q, u_corr1.ctl_first_q, u_corr1.ctl_last_q},
                {u_corr2.ctl_pass_q, u_corr2.ctl_first_q, u_corr2.ctl_last_q},
                {u_corr3.ctl_pass_q, u_corr3.ctl_first_q, u_corr3.ctl_last_q}})
);

bind reg_port port_probe u_probe_port (
  .clk        (clk),
  .hk_clk     (hk_clk),
  .core_rst_n (rst_n),
  .hk_rst_n   (hk_rst_n),
  .ack_core   (ack_core)
);

bind potoo_corr dump_probe u_probe_gates (
  .clk        (clk),
  .core_rst_n (core_rst_n),
  .test_en    (scan_en),
  .dump_clk   (dump_clk),
  .start      (ctl_start_q),
  .smp_valid  (smp_valid_q)
);

bind power_accum accum_probe u_probe_gates (
  .clk      (clk),
  .rst_n    (rst_n),
  .test_en  (test_en),
  .x_valid  (x_valid),
  .x_bin    (x_bin),
  .last     (last),
  .pipe_clk (pipe_clk),
  .word_clk (word_clk),
  .old_clk  (old_clk),
  .res_clk  (res_clk)
);

bind mbist_engine mbist_probe u_probe_gates (
  .clk     (clk),
  .rst_n   (rst_n),
  .test_en (test_en),
  .gclk    (gclk),
  .start   (start),
  .done    (done)
);

bind pass_ctrl pass_probe #(
  .READ_START  (READ_START),
  .READ_END    (READ_END),
  .WRITE_START (WRITE_START)
) u_probe_gates (
  .clk             (clk),
  .rst_n           (rst_n),
  .test_en         (scan_en),
  .mode_idle       (mode == MODE_IDLE),
  .mode_armed      (mode == MODE_ARMED),
  .mode_acq        (mode == MODE_ACQ),
  .mode_track      (mode == MODE_TRACK),
  .step_wait       (step == WAIT_BLOCK),
  .step_drain      (step == DRAIN),
  .ready           (ready),
  .stop_pending    (stop_pending),
  .abort_pending   (abort_pending),
  .tbl_valid       (tbl_valid),
  .cmd_dwell       (cmd_dwell),
  .cmd_track       (cmd_track),
  .cmd_stop        (cmd_stop),
  .mbist_busy      (mbist_busy),
  .ingress_change  (ingress_change),
  .tbl_block_we    (tbl_block_we),
  .tbl_block_wdata (tbl_block_wdata),
  .dwell_len       (dwell_len),
  .auto_track      (auto_track),
  .lock_thresh     (lock_thresh),
  .track_phase     (track_phase),
  .track_bin       (track_bin),
  .blk_done        (blk_done),
  .blk_dropped     (blk_dropped),
  .blk_count       (blk_count),
  .seed_next_valid (seed_next_valid),
  .peak_done       (peak_done),
  .peak_power      (peak_power),
  .peak_phase      (peak_phase),
  .peak_bin        (peak_bin),
  .loop_phase      (loop_phase),
  .loop_bin        (loop_bin),
  .loop_pass       (loop_pass),
  .loop_ready      (loop_ready),
  .dwell_clk       (dwell_clk),
  .schedule_clk    (schedule_clk),
  .seed_clk        ({g_seed[3].seed_clk, g_seed[2].seed_clk, g_seed[1].seed_clk, g_seed[0].seed_clk}),
  .ctl_clk         (ctl_clk)
);

bind reg_file file_probe #(
  .DWELL_LEN   (ADDR_DWELL_LEN),
  .TBL_ADDR    (ADDR_TBL_ADDR),
  .TBL_WLO     (ADDR_TBL_WLO),
  .TBL_WHI     (ADDR_TBL_WHI),
  .TBL_RLO     (ADDR_TBL_RLO),
  .TBL_RHI     (ADDR_TBL_RHI),
  .TRACK_INDEX (ADDR_TRACK_INDEX),
  .TRACK_BASE  (ADDR_TRACK_BASE),
  .LOCK_THRESH (ADDR_LOCK_THRESH),
  .DLL_GAIN    (ADDR_DLL_GAIN)
) u_probe_gates (
  .clk            (clk),
  .rst_n          (rst_n),
  .test_en        (scan_en),
  .access_valid   (access_valid),
  .access_we      (access_we),
  .access_addr    (access_addr),
  .table_free     (mode == MODE_IDLE && !mbist_running),
  .dwell_clk      (dwell_clk),
  .table_addr_clk (table_addr_clk),
  .stage_lo_clk   (stage_lo_clk),
  .stage_hi_clk   (stage_hi_clk),
  .track_clk      (track_clk),
  .base_clk       (base_clk),
  .thresh_clk     (thresh_clk),
  .gain_clk       (gain_clk),
  .answer_clk     (answer_clk),
  .held_clk       (held_clk)
);

bind reg_port port_answer_probe u_probe_gates (
  .clk          (clk),
  .rst_n        (rst_n),
  .test_en      (scan_en),
  .gclk         (answer_clk),
  .access_valid (access_valid),
  .access_done  (access_done)
);

bind mbist_ctrl mbist_ctrl_probe u_probe_gates (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_en     (scan_en),
  .gclk        (run_clk),
  .cmd_mbist   (cmd_mbist),
  .mode_idle   (mode == MODE_IDLE),
  .drain       (drain),
  .ingress_en  (ingress_en),
  .engine_done (engine_done)
);

bind peak_search search_probe u_probe_gates (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_en   (scan_en),
  .clear     (clear),
  .res_valid (res_valid),
  .res_power (res_power),
  .res_done  (res_done),
  .res_use   (res_use),
  .res_final (res_final),
  .pair_clk  (pair_clk),
  .row_clk   (row_clk),
  .max_clk   (max_clk),
  .peak_clk  (peak_clk)
);

bind res_capture capture_probe u_probe_gates (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_en   (scan_en),
  .gclk      ({g_row[3].u_row_gate.gclk, g_row[2].u_row_gate.gclk, g_row[1].u_row_gate.gclk,
                g_row[0].u_row_gate.gclk}),
  .res_valid (res_valid)
);

bind smp_ingress ingress_probe u_probe_gates (
  .clk        (clk),
  .rst_n      (rst_n),
  .test_en    (scan_en),
  .smp_valid  (smp_valid),
  .ingress_en (ingress_en),
  .sample_clk (sample_clk),
  .slot_clk   (slot_clk),
  .count_clk  (count_clk),
  .block_clk  (block_clk)
);

`default_nettype wire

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
// derives from the unit's own registers and ports. The gate must pass an edge exactly where they
// load, and an edge at every clk edge taken in core reset. Each unit that gates a clock has a probe
// module, bound as u_probe_gates, with one gate_probe named after each of its gates.
module gate_probe #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic core_rst_n,
  input logic test_en,
  input logic gclk,
  input logic load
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
    idle <= armed && core_rst_n === 1'b1 && test_en === 1'b0 && load === 1'b0;
    unknown <= armed && core_rst_n === 1'b1 && $isunknown(load);
  end

  a_gate_idle: assert property (@(negedge clk) idle |-> !gclk)
    else $error("PROBE FAIL %s_clk %m: edge with nothing to load", NAME);

  a_gate_load: assert property (@(negedge clk) loading |-> gclk)
    else $error("PROBE FAIL %s_load %m: no edge where its registers load", NAME);

  a_gate_known: assert property (@(negedge clk) !unknown)
    else $error("PROBE FAIL %s_known %m: load condition unknown", NAME);

  a_gate_reset: assert property (@(negedge clk) in_reset |-> gclk === 1'b1)
    else $error("PROBE FAIL %s_reset %m: no edge in core reset", NAME);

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
    int gate_dot;
    int unit_dot;

    probe = $sformatf("%m");
    gate_dot = -1;
    unit_dot = -1;
    for (int index = 0; index < probe.len(); index++) begin
      if (probe[index] == ".") begin
        unit_dot = gate_dot;
        gate_dot = index;
      end
    end
    gate = {probe.substr(0, unit_dot - 1), probe.substr(gate_dot, probe.len() - 1)};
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
    .load       (active && smp_valid && &pairs[5:0])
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
    .load       (x_valid || valid != 4'd0)
  );

  gate_probe #(.NAME("word")) u_word_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (word_clk),
    .load       (valid[3])
  );

  gate_probe #(.NAME("old")) u_old_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (old_clk),
    .load       (valid[3] && lane[3] == 2'd2)
  );

  gate_probe #(.NAME("res")) u_res_gate (
    .clk        (clk),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .gclk       (res_clk),
    .load       (pending || left != 2'd0)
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
    .load       (start || (started && !done))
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

`default_nettype wire

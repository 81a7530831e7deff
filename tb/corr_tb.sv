`timescale 1ns/1ps

module corr_tb;

  logic clk;
  logic rst_n;
  logic smp_valid;
  logic [3:0] smp_i0;
  logic [3:0] smp_q0;
  logic [3:0] smp_i1;
  logic [3:0] smp_q1;
  logic seed_load;
  logic [47:0] seed_state;
  wire [47:0] seed_next;
  wire seed_next_valid;
  logic ctl_start;
  logic [3:0] ctl_pass;
  logic ctl_first;
  logic ctl_last;
  logic [1:0] ctl_slip;
  wire res_valid;
  wire [15:0] res_power;
  wire [3:0] res_pass;
  wire [3:0] res_corr;
  wire [3:0] res_bin;
  wire res_done;
  logic bist_start;
  wire bist_done;
  wire [2:0] bist_fail;
  logic [71:0] tlm_in;
  wire [71:0] tlm_out;
  logic scan_en;
  logic scan_mode;
  logic [9:0] scan_in;
  wire [9:0] scan_out;

  potoo_corr dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_i0(smp_i0),
    .smp_q0(smp_q0),
    .smp_i1(smp_i1),
    .smp_q1(smp_q1),
    .seed_load(seed_load),
    .seed_state(seed_state),
    .seed_next(seed_next),
    .seed_next_valid(seed_next_valid),
    .ctl_start(ctl_start),
    .ctl_pass(ctl_pass),
    .ctl_first(ctl_first),
    .ctl_last(ctl_last),
    .ctl_slip(ctl_slip),
    .res_valid(res_valid),
    .res_power(res_power),
    .res_pass(res_pass),
    .res_corr(res_corr),
    .res_bin(res_bin),
    .res_done(res_done),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .tlm_in(tlm_in),
    .tlm_out(tlm_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam int C = potoo_pkg::CORRELATORS;
  localparam int PAIRS = 1024;
  localparam int BINS_PER_PASS = 16 * C;
  localparam int MAX_BLOCKS = 16;
  localparam int MAX_PASSES = 64;
  localparam int MAX_RESULTS = 16 * 16 * 16 * 16;
  localparam int RESULT_DEADLINE = 1088;
  localparam int SEED_DEADLINE = 64;
  localparam int PASS_GAP = 16;
  localparam int RESET_CYCLES = 12;
  localparam int RESET_PAIR = 300;
  localparam int RESET_SETTLE = 3;
  localparam int BIST_GRACE = 4;
  localparam int MBIST_LIMIT = 60000;

  localparam int RANDOM_GAPS = 1;
  localparam int RESET_IN_PASS = 1;
  localparam int MBIST_BEFORE = 2;

  // run state
  string test_name;
  string vectors;
  int unsigned cycle;
  int unsigned watchdog_limit;
  int failures;

  task automatic fail(string message);
    $display("BENCH FAIL: %s (test %s, cycle %0d, time %0t)", message, test_name, cycle, $time);
    failures++;
    $finish;
  endtask

  // clock
  real period_ns;
  real clk_high;
  real clk_low;

  initial begin
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = period_ns - clk_high;
    clk = 0;
    forever begin
      #(clk_low);
      clk = 1;
      #(clk_high);
      clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watchdog_limit != 0 && cycle > watchdog_limit) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
      $finish;
    end
  end

  // reset as the partition samples it
  logic reset_seen;
  logic [2:0] rst_history;
  int reset_edges;

  initial begin
    reset_seen = 0;
    reset_edges = 0;
    rst_history = '1;
  end

  always @(posedge clk) begin
    rst_history <= {rst_history[1:0], rst_n};
    reset_edges <= (rst_n === 1'b1) ? 0 : reset_edges + 1;
    if (rst_n === 1'b0) begin
      reset_seen <= 1;
    end
  end

  // The partition registers rst_n, its SRAM wrappers clear the enables one edge later and the
  // BIST enables one more edge later, so the SRAM models check every enable from the fifth edge on.
  always @(posedge clk) begin
    sram_model_pkg::reset_settled <= (rst_n !== 1'b1) && reset_edges >= RESET_SETTLE;
  end

  // the design's assertions and the models' checks wait for the first reset, because a random start state can break them before it
  initial begin
    $assertoff;
    wait (sram_model_pkg::reset_settled === 1'b1);
    sram_model_pkg::reset_seen = 1;
    $asserton;
  end

  int model_failures;

  initial begin
    model_failures = 0;
  end

  always @(posedge clk) begin
    if (sram_model_pkg::failures != model_failures) begin
      model_failures = sram_model_pkg::failures;
      fail("reported by an SRAM model above");
    end
  end

  // vectors
  logic [31:0] config_words [0:3];
  logic [15:0] pairs [0:MAX_BLOCKS*PAIRS-1];
  logic [111:0] passes [0:MAX_PASSES-1];
  logic [15:0] results [0:MAX_RESULTS-1];
  int pass_count;
  int result_count;

  task automatic load_vectors();
    $readmemh({vectors, "/config.hex"}, config_words);
    if ($isunknown(config_words[0]) || $isunknown(config_words[3])) begin
      fail($sformatf("no config.hex in %s", vectors));
    end
    if (config_words[0] != C) begin
      fail($sformatf("vectors are for %0d correlators, the partition has %0d", config_words[0], C));
    end
    pass_count = config_words[2];
    result_count = config_words[3];
    if (config_words[1] > MAX_BLOCKS || pass_count > MAX_PASSES || result_count > MAX_RESULTS) begin
      fail("vectors larger than the bench's memories");
    end

    // A two-state simulator reads a missing word as 0, so the memories are filled with ones first
    // and a short file shows as ones in its last word.
    foreach (pairs[i]) pairs[i] = '1;
    foreach (passes[i]) passes[i] = '1;
    foreach (results[i]) results[i] = '1;
    $readmemh({vectors, "/pairs.hex"}, pairs, 0, config_words[1] * PAIRS - 1);
    $readmemh({vectors, "/passes.hex"}, passes, 0, pass_count - 1);
    $readmemh({vectors, "/results.hex"}, results, 0, result_count - 1);
    if ((&pairs[config_words[1] * PAIRS - 1]) !== 1'b0 || (&passes[pass_count - 1]) !== 1'b0
        || (&results[result_count - 1]) !== 1'b0) begin
      fail($sformatf("vector files in %s are short", vectors));
    end
  endtask

  // expected events, filled by the driver and taken by the monitors
  bit seed_pending;
  logic [47:0] seed_expected;
  int unsigned seed_deadline;
  int seed_pulses;
  int unsigned seed_start_cycle;
  int unsigned last_pair_cycle;

  int pending_pass[$];
  bit pending_last[$];
  int pending_base[$];
  int unsigned pending_deadline[$];
  int bin_count;
  int result_total;
  int done_total;

  int bins_dropped;

  // a reset drops what is still in flight
  task automatic flush_expected();
    foreach (pending_last[i]) begin
      if (pending_last[i]) begin
        bins_dropped += BINS_PER_PASS - (i == 0 ? bin_count : 0);
      end
    end
    seed_pending = 0;
    pending_pass.delete();
    pending_last.delete();
    pending_base.delete();
    pending_deadline.delete();
    bin_count = 0;
  endtask

  // event checks pause while a reset edge may still be on its way through the boundary registers
  wire checking = reset_seen && (rst_history === 3'b111) && (rst_n === 1'b1);
  wire in_reset = reset_seen && (rst_history[2:1] === 2'b00);

  // generator state
  always @(posedge clk) begin
    if (checking) begin
      if (seed_next_valid !== 1'b0 && seed_next_valid !== 1'b1) begin
        fail("seed_next_valid unknown");
      end else if (seed_next_valid) begin
        if (!seed_pending) begin
          fail("seed_next_valid outside its one pulse of a pass");
        end else if (seed_next !== seed_expected) begin
          fail($sformatf("seed_next %012h, expected %012h", seed_next, seed_expected));
        end
        seed_pending = 0;
        seed_pulses++;
        if (seed_pulses == 1) begin
          $display("note: first seed_next_valid %0d cycles after ctl_start", cycle - seed_start_cycle);
        end
      end else if (seed_pending && seed_deadline != 0 && cycle > seed_deadline) begin
        fail($sformatf("no seed_next_valid within %0d cycles of the last pair", SEED_DEADLINE));
      end
    end
  end

  // result stream and pass done
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({res_valid, res_done})) begin
        fail($sformatf("res_valid %b, res_done %b", res_valid, res_done));
      end
      if (res_valid) begin
        if (pending_pass.size() == 0) begin
          fail("res_valid with no pass pending");
        end else if (!pending_last[0]) begin
          fail($sformatf("res_valid for pass %0d, started without ctl_last", pending_pass[0]));
        end else if (bin_count >= BINS_PER_PASS) begin
          fail($sformatf("more than %0d bins for pass %0d", BINS_PER_PASS, pending_pass[0]));
        end else begin
          if (res_pass !== 4'(pending_pass[0]) || res_corr !== 4'(bin_count / 16) || res_bin !== 4'(bin_count % 16)
              || res_power !== results[pending_base[0] + bin_count]) begin
            fail($sformatf("bin %0d of pass %0d: pass %0d corr %0d bin %0d power %0d, expected pass %0d corr %0d bin %0d power %0d",
                           bin_count, pending_pass[0], res_pass, res_corr, res_bin, res_power,
                           pending_pass[0], bin_count / 16, bin_count % 16, results[pending_base[0] + bin_count]));
          end
          bin_count++;
          result_total++;
        end
      end
      if (res_done) begin
        if (pending_pass.size() == 0) begin
          fail("res_done with no pass pending");
        end else begin
          if (pending_last[0] && bin_count != BINS_PER_PASS) begin
            fail($sformatf("res_done after %0d of %0d bins of pass %0d", bin_count, BINS_PER_PASS, pending_pass[0]));
          end
          void'(pending_pass.pop_front());
          void'(pending_last.pop_front());
          void'(pending_base.pop_front());
          void'(pending_deadline.pop_front());
          bin_count = 0;
          done_total++;
        end
      end else if (pending_pass.size() != 0 && cycle > pending_deadline[0]) begin
        fail($sformatf("no res_done for pass %0d in time", pending_pass[0]));
      end
    end
  end

  // MBIST status
  typedef enum int {BIST_CLEAR, BIST_RUNNING, BIST_DONE} bist_phase_t;
  bist_phase_t bist_phase;
  int bist_grace;
  int unsigned bist_start_cycle;
  int unsigned bist_cycles;

  always @(posedge clk) begin
    if (in_reset) begin
      bist_phase = BIST_CLEAR;
      bist_grace = 0;
    end else if (checking) begin
      if ($isunknown({bist_done, bist_fail})) begin
        fail($sformatf("bist_done %b, bist_fail %b", bist_done, bist_fail));
      end
      if (bist_grace > 0) begin
        bist_grace = bist_grace - 1;
      end else begin
        case (bist_phase)
          BIST_CLEAR: begin
            if (bist_done || bist_fail != 0) begin
              fail($sformatf("bist_done %b, bist_fail %b before any MBIST", bist_done, bist_fail));
            end
          end
          BIST_RUNNING: begin
            if (bist_done) begin
              bist_cycles = cycle - bist_start_cycle;
              if (bist_fail != 0) begin
                fail($sformatf("MBIST failed, bist_fail %b", bist_fail));
              end
              bist_phase = BIST_DONE;
            end
          end
          BIST_DONE: begin
            if (!bist_done || bist_fail != 0) begin
              fail($sformatf("bist_done %b, bist_fail %b not held after MBIST", bist_done, bist_fail));
            end
          end
        endcase
      end
    end
  end

  // Only the strobes and the MBIST status are checked in reset, because the data registers
  // behind seed_next and res_* hold their last value.
  always @(posedge clk) begin
    if (in_reset) begin
      if ({seed_next_valid, res_valid, res_done, bist_done, bist_fail} !== '0) begin
        fail($sformatf("outputs not cleared in reset: seed_next_valid %b res_valid %b res_done %b bist_done %b bist_fail %b",
                       seed_next_valid, res_valid, res_done, bist_done, bist_fail));
      end
    end
  end

  // telemetry station and scan outputs
  logic [71:0] tlm_previous;

  always @(posedge clk) begin
    tlm_previous <= tlm_in;
    if (scan_out !== '0) begin
      fail($sformatf("scan_out %h", scan_out));
    end
    if (reset_seen && rst_history[0] !== 1'bx) begin
      if (rst_history[1:0] === 2'b00) begin
        if (tlm_out !== '0) begin
          fail($sformatf("tlm_out %h in reset", tlm_out));
        end
      end else if (rst_history[1:0] === 2'b11) begin
        if (tlm_out !== tlm_previous) begin
          fail($sformatf("tlm_out %h, expected %h", tlm_out, tlm_previous));
        end
      end else if (tlm_out !== '0 && tlm_out !== tlm_previous) begin
        fail($sformatf("tlm_out %h at a reset edge, expected 0 or %h", tlm_out, tlm_previous));
      end
    end
  end

  // drive on the falling edge, random values wherever an input is not defined
  always @(negedge clk) begin
    tlm_in <= {$urandom, $urandom, $urandom};
  end

  task automatic idle_inputs();
    smp_valid = 0;
    {smp_i0, smp_q0, smp_i1, smp_q1} = 16'($urandom);
    seed_load = 0;
    seed_state = {$urandom, $urandom};
    ctl_start = 0;
    {ctl_pass, ctl_first, ctl_last, ctl_slip} = 8'($urandom);
    bist_start = 0;
  endtask

  task automatic reset_partition();
    @(negedge clk);
    rst_n = 0;
    flush_expected();
    seed_loaded_early = 0;
    repeat (RESET_CYCLES) begin
      idle_inputs();
      @(negedge clk);
    end
    rst_n = 1;
    idle_inputs();

    // the boundary register holds the partition in reset for one more edge
    repeat (RESET_SETTLE) begin
      @(negedge clk);
      idle_inputs();
    end
  endtask

  task automatic wait_drained();
    int unsigned limit;
    limit = cycle + 2 * RESULT_DEADLINE;
    while (pending_pass.size() != 0 || seed_pending) begin
      if (cycle > limit) begin
        fail("results still pending");
      end
      @(negedge clk);
      idle_inputs();
    end
  endtask

  task automatic run_mbist();
    wait_drained();
    repeat (PASS_GAP) begin
      @(negedge clk);
      idle_inputs();
    end
    bist_start = 1;
    bist_start_cycle = cycle;
    bist_phase = BIST_RUNNING;
    bist_grace = BIST_GRACE;
    @(negedge clk);
    idle_inputs();
    repeat (BIST_GRACE + 1) begin
      @(negedge clk);
      idle_inputs();
    end
    if (bist_done !== 1'b0) begin
      fail("bist_done not cleared by bist_start");
    end
    while (bist_phase != BIST_DONE) begin
      if (cycle > bist_start_cycle + MBIST_LIMIT) begin
        fail($sformatf("MBIST not done in %0d cycles", MBIST_LIMIT));
      end
      @(negedge clk);
      idle_inputs();
    end
    $display("note: MBIST done after %0d cycles", bist_cycles);
    repeat (PASS_GAP) begin
      @(negedge clk);
      idle_inputs();
    end
  endtask

  bit seed_loaded_early;
  int early_loads;

  function automatic bit loads_early(int index);
    return index < pass_count && index % 3 == 2 && passes[index][97:96] == 0;
  endfunction

  task automatic run_pass(int index, inout int result_base);
    logic [111:0] line;
    int block;
    bit gaps;
    int event_code;
    int unsigned wait_until;
    line = passes[index];
    block = line[111:108];
    gaps = line[99:98] == RANDOM_GAPS;
    event_code = line[97:96];

    if (event_code == MBIST_BEFORE) begin
      run_mbist();
    end

    // seed once the previous pass has returned its state, unless it came during that pass
    if (!seed_loaded_early) begin
      while (seed_pending) begin
        @(negedge clk);
        idle_inputs();
      end
      seed_load = 1;
      seed_state = line[95:48];
      repeat ($urandom_range(1, 3)) begin
        @(negedge clk);
        idle_inputs();
      end
    end
    seed_loaded_early = 0;

    // the start comes at least 16 cycles after the last pair of the previous pass
    wait_until = last_pair_cycle + PASS_GAP;
    while (cycle < wait_until) begin
      @(negedge clk);
      idle_inputs();
    end
    ctl_start = 1;
    {ctl_pass, ctl_first, ctl_last, ctl_slip} = line[107:100];
    seed_expected = line[47:0];
    seed_deadline = 0;
    seed_pending = 1;
    seed_start_cycle = cycle;
    repeat (PASS_GAP + (gaps ? $urandom_range(0, 4) : 0)) begin
      @(negedge clk);
      idle_inputs();
    end

    // the pairs, with gaps of up to 3 cycles and now and then a long one
    for (int n = 0; n < PAIRS; n++) begin
      if (gaps) begin
        int idle;
        idle = ($urandom_range(0, 99) < 3) ? $urandom_range(8, 40) : $urandom_range(0, 1) * $urandom_range(1, 3);
        repeat (idle) begin
          @(negedge clk);
          idle_inputs();
        end
      end
      smp_valid = 1;
      {smp_q1, smp_i1, smp_q0, smp_i0} = pairs[block * PAIRS + n];
      if (n == PAIRS / 2 && loads_early(index + 1)) begin
        seed_load = 1;
        seed_state = passes[index + 1][95:48];
        seed_loaded_early = 1;
        early_loads++;
      end
      @(negedge clk);
      idle_inputs();
      if (event_code == RESET_IN_PASS && n == RESET_PAIR) begin
        reset_partition();
        last_pair_cycle = cycle;
        return;
      end
    end
    last_pair_cycle = cycle - 1;
    seed_deadline = last_pair_cycle + SEED_DEADLINE;

    // a pass still summing may take until the end of this one
    foreach (pending_deadline[i]) begin
      if (pending_deadline[i] < cycle + PASS_GAP) begin
        pending_deadline[i] = cycle + PASS_GAP;
      end
    end
    pending_pass.push_back(line[107:104]);
    pending_last.push_back(line[102]);
    pending_base.push_back(result_base);
    pending_deadline.push_back(last_pair_cycle + RESULT_DEADLINE);
    if (line[102]) begin
      result_base += BINS_PER_PASS;
    end
  endtask

  // passes from the vectors, two MBIST runs, resets at the start, in a pass and at the end
  task automatic passes_test();
    int result_base;
    load_vectors();
    result_base = 0;
    for (int index = 0; index < pass_count; index++) begin
      run_pass(index, result_base);
    end
    wait_drained();
    if (result_base != result_count || result_total + bins_dropped != result_count) begin
      fail($sformatf("%0d bins checked and %0d dropped of %0d in results.hex", result_total, bins_dropped, result_count));
    end
    run_mbist();
    reset_partition();
    repeat (RESULT_DEADLINE) begin
      @(negedge clk);
      idle_inputs();
    end
    $display("note: %0d passes, %0d seeds loaded in the pass before, %0d res_done, %0d seed_next_valid, %0d bins checked, %0d dropped by the reset",
             pass_count, early_loads, done_total, seed_pulses, result_total, bins_dropped);
  endtask

  initial begin
    failures = 0;
    cycle = 0;
    watchdog_limit = 400000;
    result_total = 0;
    bins_dropped = 0;
    done_total = 0;
    seed_pulses = 0;
    last_pair_cycle = 0;
    bist_phase = BIST_CLEAR;
    bist_grace = 0;
    seed_loaded_early = 0;
    early_loads = 0;
    flush_expected();
    rst_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    idle_inputs();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "passes";
    end
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/corr";
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    repeat (RESET_SETTLE) @(negedge clk);

    case (test_name)
      "passes": passes_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

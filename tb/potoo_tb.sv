`timescale 1ns/1ps

module potoo_tb;

  logic clk;
  logic hk_clk;
  logic rst_n;
  logic hk_rst_n;
  logic smp_valid;
  logic [3:0] smp_i;
  logic [3:0] smp_q;
  wire rng_valid;
  wire [15:0] rng_epoch;
  wire [15:0] rng_chip;
  wire [15:0] rng_frac;
  wire rng_lock;
  wire [1:0] rng_mode;
  wire rng_overrun;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;
  logic [71:0] tlm_in;
  wire [71:0] tlm_out;
  logic scan_en;
  logic scan_mode;
  logic [47:0] scan_in;
  wire [47:0] scan_out;

  potoo_rng dut (
    .clk(clk),
    .hk_clk(hk_clk),
    .rst_n(rst_n),
    .hk_rst_n(hk_rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .rng_valid(rng_valid),
    .rng_epoch(rng_epoch),
    .rng_chip(rng_chip),
    .rng_frac(rng_frac),
    .rng_lock(rng_lock),
    .rng_mode(rng_mode),
    .rng_overrun(rng_overrun),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .tlm_in(tlm_in),
    .tlm_out(tlm_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] CMD = 8'h02;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] FLAGS = 8'h04;
  localparam logic [7:0] DWELL_LEN = 8'h05;
  localparam logic [7:0] BLK_COUNT = 8'h06;
  localparam logic [7:0] TBL_BLOCK = 8'h07;
  localparam logic [7:0] TBL_ADDR = 8'h08;
  localparam logic [7:0] TBL_WLO = 8'h09;
  localparam logic [7:0] TBL_WHI = 8'h0A;
  localparam logic [7:0] TBL_RLO = 8'h0B;
  localparam logic [7:0] TBL_RHI = 8'h0C;
  localparam logic [7:0] PEAK_POWER = 8'h10;
  localparam logic [7:0] PEAK_INDEX = 8'h11;
  localparam logic [7:0] TRACK_INDEX = 8'h12;
  localparam logic [7:0] LOCK_THRESH = 8'h13;
  localparam logic [7:0] DLL_GAIN = 8'h14;
  localparam logic [7:0] RNG_EPOCH = 8'h15;
  localparam logic [7:0] RNG_DELAY = 8'h16;
  localparam logic [7:0] DLL_EARLY = 8'h17;
  localparam logic [7:0] DLL_PROMPT = 8'h18;
  localparam logic [7:0] DLL_LATE = 8'h19;
  localparam logic [7:0] PASS_CYCLES = 8'h1A;
  localparam logic [7:0] TRACK_BASE = 8'h1B;
  localparam logic [7:0] MBIST_FAIL = 8'h20;
  localparam logic [7:0] MBIST_STAT = 8'h21;
  localparam logic [7:0] MBIST_CYCLES = 8'h22;

  localparam logic [31:0] DWELL_START = 1;
  localparam logic [31:0] TRACK_START = 2;
  localparam logic [31:0] STOP = 3;
  localparam logic [31:0] TBL_COMMIT = 4;
  localparam logic [31:0] MBIST_START = 5;

  localparam int OVERRUN = 0;
  localparam int START_REFUSED = 1;
  localparam int MBIST_REFUSED = 2;
  localparam int ABORTED = 3;
  localparam int ACQ_DONE = 4;
  localparam int TBL_STALE = 5;
  localparam int TRACK_DONE = 6;

  localparam int MODE_IDLE = 0;
  localparam int MODE_ARMED = 1;
  localparam int MODE_ACQUIRE = 2;
  localparam int MODE_TRACK = 3;

  localparam int BLOCK = 2048;
  localparam int RESET_SETTLE = 3;

  // run state
  string test_name;
  int unsigned cycle;
  int unsigned watchdog_limit;
  int failures;
  int max_failures;
  int seed;

  task automatic fail(string message);
    $display("BENCH FAIL: %s (test %s, cycle %0d, time %0t)", message, test_name, cycle, $time);
    failures++;
    if (failures >= max_failures) begin
      $finish;
    end
  endtask

  task automatic check(string what, logic [63:0] got, logic [63:0] wanted);
    if (got !== wanted) begin
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, wanted, got));
    end
  endtask

  // clocks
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

  // hk_clk edges sit off the clk grid, so no bench drive meets an edge of the other clock
  real hk_period_ns;
  real hk_phase_ns;
  real hk_stretch_ns;

  // first_transfer lengthens one low phase while hk_rst_n holds the port in reset, to move hk_clk
  // against clk. The stretch is read at the end of the low phase, never at the edge that sets it.
  initial begin
    hk_period_ns = 40.0;
    hk_phase_ns = 3.001;
    hk_stretch_ns = 0.0;
    void'($value$plusargs("hk_period_ns=%f", hk_period_ns));
    void'($value$plusargs("hk_phase_ns=%f", hk_phase_ns));
    hk_clk = 0;
    #(hk_phase_ns);
    forever begin
      hk_clk = 1;
      #(hk_period_ns / 2.0);
      hk_clk = 0;
      #(hk_period_ns / 2.0);
      if (hk_stretch_ns > 0.0) begin
        if (hk_rst_n !== 1'b0) begin
          fail("hk_clk stretched outside the housekeeping reset");
        end
        #(hk_stretch_ns);
        hk_stretch_ns = 0.0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watchdog_limit != 0 && cycle > watchdog_limit) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
      $finish;
    end
  end

  // core reset as the two synchronizer flops see it
  logic reset_sync1;
  logic reset_sync2;
  logic reset_edge;
  logic core_was_reset;

  // the mirror starts released, so that a random start state cannot make it judge the outputs before the design's own synchronizer has reset them
  initial begin
    core_was_reset = 0;
    reset_sync1 = 1'b1;
    reset_sync2 = 1'b1;
    reset_edge = 1'b0;
  end

  always @(posedge clk) begin
    reset_sync1 <= rst_n;
    reset_sync2 <= reset_sync1;
    reset_edge <= (reset_sync2 !== 1'b1);
    if (reset_sync2 === 1'b0) begin
      core_was_reset <= 1;
    end
  end

  // The SRAM enables clear at the first reset edge, one edge later in a partition, and the BIST
  // enables one edge after that, so the SRAM models check every enable from the fifth edge on.
  int reset_edges;

  initial begin
    reset_edges = 0;
  end

  always @(posedge clk) begin
    reset_edges <= (reset_sync2 === 1'b1) ? 0 : reset_edges + 1;
    sram_model_pkg::reset_settled <= (reset_sync2 !== 1'b1) && reset_edges >= RESET_SETTLE;
  end

  // the design's assertions and the models' checks wait for the first reset, because a random start state can break them before it
  initial begin
    $assertoff;
    wait (sram_model_pkg::reset_settled === 1'b1);
    sram_model_pkg::reset_seen = 1;
    $asserton;
  end

  // a failure that an SRAM model reports counts as one of the bench's own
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

  // outputs while and after the core is reset
  logic [48:0] rng_last;
  logic rng_valid_last;
  logic [1:0] mode_last;
  int rng_valid_count;

  always @(posedge clk) begin
    if (core_was_reset) begin
      if (reset_edge) begin
        if ({rng_valid, rng_mode, rng_overrun, rng_lock, rng_epoch, rng_chip, rng_frac} !== '0) begin
          fail($sformatf("rng outputs not cleared by the core reset: valid %b mode %0d overrun %b lock %b epoch %0h chip %0h frac %0h",
                         rng_valid, rng_mode, rng_overrun, rng_lock, rng_epoch, rng_chip, rng_frac));
        end
      end else begin
        // rng_lock is a level and may fall when tracking ends
        if (!rng_valid && ({rng_epoch, rng_chip, rng_frac} !== rng_last[47:0]
                           || (rng_lock !== rng_last[48] && (rng_lock || (rng_mode == MODE_TRACK && mode_last == MODE_TRACK))))) begin
          fail($sformatf("rng_lock, rng_epoch, rng_chip, rng_frac changed without rng_valid from %b %0h %0h %0h to %b %0h %0h %0h",
                         rng_last[48], rng_last[47:32], rng_last[31:16], rng_last[15:0], rng_lock, rng_epoch, rng_chip, rng_frac));
        end
        if (rng_valid && rng_valid_last) begin
          fail("rng_valid high for more than one cycle");
        end
        if (rng_mode !== mode_last) begin
          case ({mode_last, rng_mode})
            {2'd0, 2'd1}, {2'd1, 2'd0}, {2'd1, 2'd2}, {2'd1, 2'd3}, {2'd2, 2'd0}, {2'd2, 2'd1}, {2'd2, 2'd3}, {2'd3, 2'd0}: ;
            default: fail($sformatf("rng_mode went from %0d to %0d", mode_last, rng_mode));
          endcase
        end
      end
      if ($isunknown({rng_valid, rng_mode, rng_overrun, rng_lock})) begin
        fail("rng control output unknown after reset");
      end
    end
    rng_last <= {rng_lock, rng_epoch, rng_chip, rng_frac};
    rng_valid_last <= rng_valid;
    mode_last <= rng_mode;
  end

  // set while no block may start a dwell or tracking
  bit hold_idle;

  always @(posedge clk) begin
    if (hold_idle && rng_mode !== 2'(MODE_IDLE)) begin
      hold_idle <= 0;
      fail($sformatf("rng_mode %0d where the channel must stay idle", rng_mode));
    end
  end

  // expected range measurements, in order, and the ones seen
  logic [127:0] track_expect [0:63];
  logic [48:0] track_seen [0:63];
  bit track_unmodelled;
  // set in random traffic, whose updates only the port rules judge
  bit updates_unmodelled;
  int track_expect_count;
  int track_expect_next;

  // rng_lock of each update: the vectors' bit, or the bench's own where a test moves LOCK_THRESH
  logic lock_expect [0:63];
  string lock_reason [0:63];
  int run_updates;

  function automatic string lock_what(string what, int index);
    return (lock_reason[index] == "") ? $sformatf("%s of update %0d", what, index)
                                      : $sformatf("%s of update %0d (%s)", what, index, lock_reason[index]);
  endfunction

  always @(posedge clk) begin
    // a tracking run begins when rng_mode enters tracking, and its first update never sets rng_lock
    if (rng_mode !== 2'(MODE_TRACK)) begin
      run_updates <= 0;
    end else if (core_was_reset && !reset_edge && rng_valid === 1'b1) begin
      if (run_updates == 0 && rng_lock !== 1'b0) begin
        fail($sformatf("rng_lock set by the first update of a tracking run (epoch %0d)", rng_epoch));
      end
      run_updates <= run_updates + 1;
    end

    if (core_was_reset && !reset_edge && rng_valid === 1'b1 && !updates_unmodelled) begin
      rng_valid_count <= rng_valid_count + 1;
      if (track_expect_next < 64) begin
        track_seen[track_expect_next] <= {rng_lock, rng_epoch, rng_chip, rng_frac};
      end
      if (track_expect_next >= track_expect_count) begin
        fail($sformatf("unexpected rng_valid, epoch %0d chip %0d frac %0d", rng_epoch, rng_chip, rng_frac));
      end else if (track_unmodelled) begin
        check($sformatf("rng_epoch of update %0d", track_expect_next), rng_epoch, 16'(track_expect_next));
      end else begin
        check($sformatf("rng_epoch of update %0d", track_expect_next), rng_epoch, track_expect[track_expect_next][127:112]);
        check($sformatf("rng_chip of update %0d", track_expect_next), rng_chip, track_expect[track_expect_next][111:96]);
        check($sformatf("rng_frac of update %0d", track_expect_next), rng_frac, track_expect[track_expect_next][95:80]);
        check(lock_what("rng_lock", track_expect_next), rng_lock, lock_expect[track_expect_next]);
      end
      track_expect_next <= track_expect_next + 1;
    end
  end

  // telemetry: random words in, six stations out
  logic [71:0] station_top [0:5];
  logic [71:0] station_late [0:5];
  logic [71:0] tlm_history [0:15];
  int tlm_known;
  int tlm_clean;
  int tlm_latency;
  int tlm_match [0:15];

  always @(posedge clk) begin
    tlm_in <= {$urandom, $urandom, $urandom};
  end

  // a partition may register its reset input, so its station may clear one edge later
  always @(posedge clk) begin
    if (core_was_reset && tlm_known > 7) begin
      if (tlm_out !== station_top[5] && tlm_out !== station_late[5]) begin
        fail($sformatf("tlm_out 0x%0h is not tlm_in of 6 cycles before, 0x%0h after the core reset (0x%0h without it)",
                       tlm_out, station_top[5], tlm_history[5]));
      end
    end
    for (int j = 5; j > 0; j--) begin
      station_top[j] <= (reset_sync2 !== 1'b1) ? '0 : station_top[j-1];
      station_late[j] <= ((j == 5) ? (reset_sync2 !== 1'b1) : reset_edge) ? '0 : station_late[j-1];
    end
    station_top[0] <= (reset_sync2 !== 1'b1) ? '0 : tlm_in;
    station_late[0] <= (reset_sync2 !== 1'b1) ? '0 : tlm_in;
    for (int j = 15; j > 0; j--) begin
      tlm_history[j] <= tlm_history[j-1];
    end
    tlm_history[0] <= tlm_in;
    tlm_clean <= (reset_sync2 === 1'b1 && !reset_edge) ? tlm_clean + 1 : 0;
    tlm_known <= core_was_reset ? tlm_known + 1 : 0;
    if (tlm_clean > 20 && tlm_latency < 0) begin
      for (int delay = 0; delay < 16; delay++) begin
        if (tlm_out === tlm_history[delay]) begin
          tlm_match[delay] = tlm_match[delay] + 1;
        end
      end
      if (tlm_clean == 84) begin
        tlm_latency = 99;
        for (int delay = 15; delay >= 0; delay--) begin
          if (tlm_match[delay] == 64) begin
            tlm_latency = delay + 1;
          end
        end
      end
    end
  end

  // samples
  logic [63:0] sample_words [0:8191];
  int stream_left;
  int stream_index;
  int stream_interval;
  int stream_gap;
  int unsigned stream_phase;

  always @(posedge clk) begin
    logic [7:0] sample;
    bit send;
    send = 0;
    if (stream_left > 0) begin
      if (stream_interval == 0) begin
        stream_phase = stream_phase + 6138;
        if (stream_phase >= 115000) begin
          stream_phase = stream_phase - 115000;
          send = 1;
        end
      end else begin
        stream_gap = stream_gap + 1;
        if (stream_gap >= stream_interval) begin
          stream_gap = 0;
          send = 1;
        end
      end
    end
    if (send) begin
      sample = sample_words[stream_index / 8][8 * (stream_index % 8) +: 8];
      smp_valid <= 1;
      smp_i <= sample[3:0];
      smp_q <= sample[7:4];
      stream_index = stream_index + 1;
      stream_left = stream_left - 1;
    end else begin
      smp_valid <= 0;
      smp_i <= 4'($urandom);
      smp_q <= 4'($urandom);
    end
  end

  task automatic stream(int first, int count, int interval);
    @(negedge clk);
    stream_index = first;
    stream_left = count;
    stream_interval = interval;
    stream_gap = 0;
    stream_phase = 0;
  endtask

  task automatic stream_stop();
    @(negedge clk);
    stream_left = 0;
  endtask

  task automatic stream_wait();
    while (stream_left > 0) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hk(int count);
    repeat (count) @(posedge hk_clk);
  endtask

  // register port master: it drives at the falling edge of hk_clk, and the monitor samples at the rising edge
  logic ack_seen;
  logic req_seen;
  logic hk_was_reset;

  initial begin
    hk_was_reset = 0;
  end

  // outputs are judged from the edge after the first one in reset, which a random start needs
  always @(posedge hk_clk) begin
    if (hk_rst_n === 1'b0) begin
      hk_was_reset <= 1;
    end
    if (hk_was_reset && hk_rst_n === 1'b0) begin
      if ({reg_ack, reg_err, reg_rdata} !== '0) begin
        fail($sformatf("during the housekeeping reset reg_ack %b, reg_err %b, reg_rdata 0x%0h, expected 0", reg_ack, reg_err, reg_rdata));
      end
    end else if (hk_was_reset && core_was_reset) begin
      if (reg_ack === 1'b1 && ack_seen === 1'b0 && req_seen === 1'b0) begin
        fail("reg_ack rose without a request");
      end
      if (reg_ack === 1'b0 && ack_seen === 1'b1 && req_seen === 1'b1) begin
        fail("reg_ack fell before the request");
      end
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
    end
    ack_seen <= reg_ack;
    req_seen <= reg_req;
  end

  always @(negedge hk_rst_n) begin
    #1;
    if (hk_was_reset && {reg_ack, reg_err, reg_rdata} !== '0) begin
      fail($sformatf("at once in the housekeeping reset reg_ack %b, reg_err %b, reg_rdata 0x%0h, expected 0", reg_ack, reg_err, reg_rdata));
    end
  end

  int unsigned transfer_start;
  int unsigned longest_transfer;

  function automatic logic [31:0] named_bits(logic [7:0] address);
    case (address)
      ID, TBL_WLO, TBL_RLO, RNG_DELAY: return 32'hFFFF_FFFF;
      CTRL, MBIST_STAT: return 32'h3;
      STATUS: return 32'h3F;
      FLAGS: return 32'h7F;
      DWELL_LEN, TBL_ADDR, DLL_GAIN: return 32'hFF;
      BLK_COUNT, TBL_BLOCK, TBL_WHI, TBL_RHI, PEAK_POWER, LOCK_THRESH, RNG_EPOCH, DLL_EARLY, DLL_PROMPT, DLL_LATE,
      TRACK_BASE:
        return 32'hFFFF;
      PEAK_INDEX, TRACK_INDEX: return 32'h000F_03FF;
      PASS_CYCLES: return 32'h7FF;
      MBIST_FAIL: return 32'h7FFF;
      MBIST_CYCLES: return 32'hF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  // one process carries out every transfer, and each test runs in a process of its own, because
  // the build inlines tasks at every call and the inlined transfers took half an hour to compile
  event server_start;
  event server_finished;
  bit server_write;
  logic [7:0] server_address;
  logic [31:0] server_data;
  bit server_immediate;
  logic [31:0] server_rdata;
  bit server_err;
  bit server_done;

  initial begin
    forever begin
      @(server_start);
      carry_out(server_write, server_address, server_data, server_rdata, server_err, server_done, server_immediate);
      ->server_finished;
    end
  end

  // done is 0 when a housekeeping reset cut the transfer off
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit err, output bit done, input bit immediate = 0);
    server_write = write;
    server_address = address;
    server_data = data;
    server_immediate = immediate;
    ->server_start;
    @(server_finished);
    rdata = server_rdata;
    err = server_err;
    done = server_done;
  endtask

  task automatic carry_out(input bit write, input logic [7:0] address, input logic [31:0] data,
                           output logic [31:0] rdata, output bit err, output bit done, input bit immediate);
    int waited;
    done = 0;
    err = 0;
    rdata = 0;
    waited = 0;
    if (!immediate) begin
      while (reg_ack !== 1'b0 || hk_rst_n !== 1'b1) begin
        @(negedge hk_clk);
        waited++;
        if (waited > 400) begin
          fail("reg_ack did not fall before a new request");
          return;
        end
      end
      @(negedge hk_clk);
    end
    reg_addr <= address;
    reg_we <= write;
    reg_wdata <= write ? data : 32'($urandom);
    reg_req <= 1;
    transfer_start = cycle;
    waited = 0;
    do begin
      @(negedge hk_clk);
      waited++;
      if (hk_rst_n !== 1'b1) begin
        return;
      end
      if (waited > 80) begin
        fail($sformatf("no reg_ack for address 0x%0h", address));
        reg_req <= 0;
        return;
      end
    end while (reg_ack !== 1'b1);
    err = reg_err;
    rdata = reg_rdata;
    if ($isunknown(err) || (!write && !err && $isunknown(rdata))) begin
      fail($sformatf("unknown reg_err or reg_rdata for address 0x%0h", address));
    end

    // a refused read reads no field and returns 0
    if (!write && err && rdata !== '0) begin
      fail($sformatf("read of 0x%0h answered with reg_err and reg_rdata 0x%0h, expected 0", address, rdata));
    end
    if (!write && !err && (rdata & ~named_bits(address)) !== '0) begin
      fail($sformatf("read of 0x%0h gave 0x%0h, set in bits that no field names", address, rdata));
    end
    reg_req <= 0;
    waited = 0;
    do begin
      @(negedge hk_clk);
      if (hk_rst_n !== 1'b1) begin
        return;
      end
      if (reg_ack === 1'b1 && (reg_err !== err || (!write && reg_rdata !== rdata))) begin
        fail($sformatf("reg_err or reg_rdata changed while reg_ack was high, address 0x%0h", address));
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("reg_ack stuck high for address 0x%0h", address));
        return;
      end
    end while (reg_ack !== 1'b0);
    done = 1;
    if (cycle - transfer_start > longest_transfer) begin
      longest_transfer = cycle - transfer_start;
    end
  endtask

  task automatic write_reg(logic [7:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit done;
    transfer(1, address, data, rdata, err, done);
    if (done && err) begin
      fail($sformatf("write of 0x%0h to 0x%0h refused", data, address));
    end
  endtask

  task automatic write_refused(logic [7:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit done;
    transfer(1, address, data, rdata, err, done);
    if (done && !err) begin
      fail($sformatf("write of 0x%0h to 0x%0h accepted, expected reg_err", data, address));
    end
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    bit err;
    bit done;
    transfer(0, address, 0, data, err, done);
    if (done && err) begin
      fail($sformatf("read of 0x%0h refused", address));
    end
  endtask

  task automatic read_refused(logic [7:0] address);
    logic [31:0] data;
    bit err;
    bit done;
    transfer(0, address, 0, data, err, done);
    if (done && !err) begin
      fail($sformatf("read of 0x%0h accepted, expected reg_err", address));
    end
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] value, string what = "");
    logic [31:0] data;
    read_reg(address, data);
    check(what == "" ? $sformatf("register 0x%0h", address) : what, data, value);
  endtask

  task automatic command(logic [31:0] code);
    write_reg(CMD, code);
  endtask

  task automatic command_refused(logic [31:0] code);
    write_refused(CMD, code);
  endtask

  task automatic clear_flags();
    write_reg(FLAGS, 32'h7F);
  endtask

  task automatic expect_flags(logic [6:0] value, string when);
    logic [31:0] data;
    read_reg(FLAGS, data);
    check($sformatf("FLAGS %s", when), data, {25'd0, value});
  endtask

  // STATUS against rng_mode, which may move while the read is on its way
  task automatic read_status(output logic [31:0] data);
    logic [1:0] mode_before;
    mode_before = rng_mode;
    read_reg(STATUS, data);
    if (data[1:0] !== mode_before && data[1:0] !== rng_mode) begin
      fail($sformatf("STATUS.MODE %0d while rng_mode went from %0d to %0d", data[1:0], mode_before, rng_mode));
    end
    if (data[31:6] !== '0) begin
      fail($sformatf("STATUS reserved bits set: 0x%0h", data));
    end
  endtask

  task automatic expect_status(logic [5:0] value, logic [5:0] mask, string when);
    logic [31:0] data;
    read_status(data);
    check($sformatf("STATUS %s", when), data[5:0] & mask, value & mask);
  endtask

  task automatic wait_flag(int flag, int limit, string what);
    logic [31:0] data;
    int start;
    start = cycle;
    do begin
      read_reg(FLAGS, data);
      if (cycle - start > limit) begin
        fail($sformatf("%s not seen within %0d cycles", what, limit));
        return;
      end
    end while (!data[flag]);
  endtask

  task automatic wait_mode(int mode, int limit, string what);
    int start;
    start = cycle;
    while (rng_mode !== 2'(mode)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: rng_mode not %0d within %0d cycles", what, mode, limit));
        return;
      end
    end
  endtask

  // code table
  logic [47:0] table_words [0:511];
  logic [47:0] table_shadow [0:255];

  task automatic write_entry(int entry, logic [47:0] state);
    write_reg(TBL_ADDR, entry);
    write_reg(TBL_WLO, state[31:0]);
    write_reg(TBL_WHI, {16'd0, state[47:32]});
    table_shadow[entry] = state;
  endtask

  task automatic load_entries(int first, int count, int source);
    write_reg(TBL_ADDR, first);
    for (int i = 0; i < count; i++) begin
      write_reg(TBL_WLO, table_words[source + i][31:0]);
      write_reg(TBL_WHI, {16'd0, table_words[source + i][47:32]});
      table_shadow[first + i] = table_words[source + i];
    end
  endtask

  task automatic read_entry(input int entry, output logic [47:0] state);
    logic [31:0] low;
    logic [31:0] high;
    write_reg(TBL_ADDR, entry);
    read_reg(TBL_RLO, low);
    read_reg(TBL_RHI, high);
    if (high[31:16] !== '0) begin
      fail($sformatf("TBL_RHI reserved bits set: 0x%0h", high));
    end
    state = {high[15:0], low};
  endtask

  task automatic check_entries(int first, int count);
    logic [31:0] low;
    logic [31:0] high;
    write_reg(TBL_ADDR, first);
    for (int i = first; i < first + count; i++) begin
      read_reg(TBL_RLO, low);
      read_reg(TBL_RHI, high);
      check($sformatf("table entry %0d", i), {high, low}, {16'd0, table_shadow[i]});
    end
  endtask

  // scenario files
  logic [31:0] config_words [0:15];
  logic [47:0] peak_words [0:15];
  logic [47:0] final_words [0:127];
  int correlators;
  string cases_dir;

  // ID from release 1.2
  localparam logic [7:0] ID_VERSION = 8'h02;

  function automatic logic [31:0] id_word();
    return {16'h504F, ID_VERSION, 8'(correlators)};
  endfunction

  task automatic load_scenario(string name);
    string folder;
    folder = {cases_dir, name, "/"};
    for (int i = 0; i < 16; i++) begin
      config_words[i] = 'x;
      peak_words[i] = 'x;
    end
    for (int i = 0; i < 64; i++) begin
      lock_reason[i] = "";
    end
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "samples.hex"}, sample_words);
    $readmemh({folder, "table.hex"}, table_words);
    if (config_words[10] != 0) begin
      $readmemh({folder, "peaks.hex"}, peak_words);
    end
    if (config_words[9] != 0) begin
      $readmemh({folder, "track.hex"}, track_expect);
      $readmemh({folder, "final.hex"}, final_words);
      for (int i = 0; i < 64; i++) begin
        lock_expect[i] = track_expect[i][0];
      end
    end
    if ($isunknown(config_words[0]) || config_words[0] != 32'(correlators)) begin
      fail($sformatf("vectors in %s are for %0d correlators, the design has %0d; regenerate them with the model",
                     folder, config_words[0], correlators));
    end
  endtask

  task automatic expect_peak(int index, string what);
    expect_reg(PEAK_POWER, {16'd0, peak_words[index][47:32]}, {"PEAK_POWER ", what});
    expect_reg(PEAK_INDEX, peak_words[index][31:0], {"PEAK_INDEX ", what});
  endtask

  task automatic expect_tracking(int first, int count);
    @(negedge clk);
    track_expect_count = first + count;
    track_expect_next = first;
  endtask

  // registers of the last update against the expected one
  task automatic check_update(int index);
    logic [127:0] row;
    logic [31:0] status;
    row = track_expect[index];
    expect_reg(RNG_EPOCH, {16'd0, row[127:112]}, $sformatf("RNG_EPOCH of update %0d", index));
    expect_reg(RNG_DELAY, {row[111:96], row[95:80]}, $sformatf("RNG_DELAY of update %0d", index));
    expect_reg(DLL_EARLY, {16'd0, row[79:64]}, $sformatf("DLL_EARLY of update %0d", index));
    expect_reg(DLL_PROMPT, {16'd0, row[63:48]}, $sformatf("DLL_PROMPT of update %0d", index));
    expect_reg(DLL_LATE, {16'd0, row[47:32]}, $sformatf("DLL_LATE of update %0d", index));
    read_status(status);
    check(lock_what("STATUS.LOCK", index), status[5], lock_expect[index]);
  endtask

  task automatic wait_updates(int count, int limit);
    int start;
    start = cycle;
    while (track_expect_next < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d range updates within %0d cycles, expected %0d", track_expect_next, limit, count));
        return;
      end
    end
  endtask

  // the table after tracking: the tracked pass moved on by 1023, 1024 or 1025 chips a block
  task automatic check_final_entries(int first, int count);
    for (int e = first; e < first + count; e++) begin
      table_shadow[e] = final_words[e];
    end
    check_entries(first, count);
  endtask

  task automatic wait_blocks(int count, int limit);
    logic [31:0] data;
    int start;
    start = cycle;
    do begin
      wait_hk(40);
      read_reg(BLK_COUNT, data);
      if (cycle - start > limit) begin
        fail($sformatf("BLK_COUNT not %0d within %0d cycles", count, limit));
        return;
      end
    end while (data < count);
  endtask

  int pass_cycles_figure;
  int mbist_cycles_figure;

  task automatic check_pass_cycles(string when);
    logic [31:0] data;
    read_reg(PASS_CYCLES, data);
    if (data > 1088 || data < 1024) begin
      fail($sformatf("PASS_CYCLES %0d %s, outside 1024 to 1088", data, when));
    end
    if (int'(data) > pass_cycles_figure) begin
      pass_cycles_figure = data;
    end
  endtask

  // resets
  // rst_n moves at the falling edge of clk, like the other bench drives
  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n <= 0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1;
  endtask

  // 4 hk_clk cycles in clk cycles, rounded up
  function automatic int core_reset_cycles();
    return $rtoi(4.0 * hk_period_ns / period_ns) + 1;
  endfunction

  task automatic wait_core_out_of_reset();
    while (reset_edge !== 1'b0 || reset_sync2 !== 1'b1) begin
      @(posedge clk);
    end
    wait_hk(3);
  endtask

  // common sequences
  task automatic commit_table(int block);
    write_reg(TBL_BLOCK, block);
    command(TBL_COMMIT);
  endtask

  // the ingress starts first, so that block 0 is the next one to complete
  task automatic dwell_on_block_zero(int blocks);
    write_reg(CTRL, 1);
    load_entries(0, 64, 0);
    commit_table(0);
    write_reg(DWELL_LEN, blocks);
    command(DWELL_START);
    expect_status(6'b000101, 6'b001111, "after DWELL_START");
  endtask

  task automatic run_mbist(logic [14:0] expect_fail, string when, bit restart = 0);
    logic [31:0] data;
    int start;
    int elapsed;
    command(MBIST_START);
    start = cycle;
    expect_reg(MBIST_STAT, 2, {"MBIST_STAT running ", when});
    expect_status(6'b001000, 6'b001111, {"during MBIST ", when});
    // a restart carried out anyway would shorten MBIST_CYCLES
    if (restart) begin
      wait_cycles(2000);
      command_refused(MBIST_START);
      expect_flags(7'b0000100, {"after MBIST_START while MBIST runs ", when});
      expect_reg(MBIST_STAT, 2, {"MBIST_STAT after a refused restart ", when});
      write_reg(TBL_BLOCK, 32'h0005);
      expect_reg(TBL_BLOCK, 32'h0005, {"TBL_BLOCK written during MBIST ", when});
      clear_flags();
    end
    do begin
      wait_hk(20);
      read_reg(MBIST_STAT, data);
      if (cycle - start > 30000) begin
        fail({"MBIST not done within 30000 cycles ", when});
        return;
      end
    end while (data[0] !== 1'b1);
    elapsed = cycle - start;
    check({"MBIST_STAT done ", when}, data, 1);
    expect_reg(MBIST_FAIL, {17'd0, expect_fail}, {"MBIST_FAIL ", when});
    read_reg(MBIST_CYCLES, data);
    if (data < 10240 || data > 25000 || int'(data) > elapsed + 40) begin
      fail($sformatf("MBIST_CYCLES %0d %s, outside 10240 to 25000 or above the %0d cycles seen", data, when, elapsed));
    end
    if (restart && int'(data) + 300 < elapsed) begin
      fail($sformatf("MBIST_CYCLES %0d %s, short of the %0d cycles since the accepted start", data, when, elapsed));
    end
    mbist_cycles_figure = data;
    expect_status(6'b000000, 6'b001111, {"after MBIST ", when});
  endtask

  // a: sustained acquisition at the stated sample rate, then automatic tracking
  task automatic test_workload();
    watchdog_limit = 420000;
    load_scenario("workload");

    // one block
    dwell_on_block_zero(1);
    stream(0, config_words[1] * BLOCK, config_words[2]);
    wait_flag(ACQ_DONE, 80000, "ACQ_DONE of the one-block dwell");
    expect_peak(0, "after one block");
    check_pass_cycles("after one block");
    expect_reg(TBL_BLOCK, 1, "TBL_BLOCK after one block");
    expect_status(6'b000100, 6'b011111, "after one block");
    expect_flags(7'b0010000, "after one block");
    clear_flags();

    // three more blocks on the table that the first dwell advanced
    expect_reg(BLK_COUNT, 1, "BLK_COUNT before the second dwell");
    write_reg(DWELL_LEN, config_words[3]);
    write_reg(CTRL, 3);
    expect_tracking(0, config_words[9]);
    command(DWELL_START);
    wait_blocks(3, 3 * 40000);
    expect_peak(0, "while the three-block dwell runs");
    expect_flags(7'b0000000, "while the three-block dwell runs");
    wait_flag(ACQ_DONE, 3 * 40000, "ACQ_DONE of the three-block dwell");
    expect_peak(6, "after three blocks");
    if (peak_words[6][47:32] <= peak_words[0][47:32] || peak_words[6][31:0] != peak_words[0][31:0]) begin
      fail("vectors: the longer dwell must grow the same peak");
    end
    check_pass_cycles("after three blocks");
    expect_reg(TBL_BLOCK, config_words[8], "TBL_BLOCK after three blocks");
    if (rng_mode !== MODE_ARMED && rng_mode !== MODE_TRACK) begin
      fail($sformatf("rng_mode %0d after a dwell with AUTO_TRACK above LOCK_THRESH", rng_mode));
    end

    // the tracked blocks
    for (int i = 0; i < config_words[9]; i++) begin
      wait_updates(i + 1, 50000);
      check_update(i);
    end
    expect_status(6'b000111, 6'b001111, "while tracking");
    command(STOP);
    wait_cycles(2500);
    expect_status(6'b000000, 6'b001111, "after STOP of tracking");
    expect_flags(7'b1010000, "after STOP of tracking");
    command_refused(DWELL_START);
    write_reg(CTRL, 0);
    check_final_entries(0, 64);

    // the three blocks again with the table's halves swapped, so that the peak accumulates in bank 1
    write_reg(CTRL, 1);
    load_entries(0, 32, 64 + 32);
    load_entries(32, 32, 64);
    commit_table(0);
    write_reg(DWELL_LEN, config_words[3]);
    clear_flags();
    command(DWELL_START);

    // a sample every 10 cycles fills a block in 20,480 cycles, after the 16 passes on the one before
    stream(BLOCK, config_words[3] * BLOCK, 10);
    wait_flag(ACQ_DONE, 3 * 21000 + 20000, "ACQ_DONE of the dwell in bank 1");
    expect_peak(7, "of the dwell in bank 1");
    if (peak_words[7][47:32] != peak_words[6][47:32] || peak_words[7][9:0] != peak_words[6][9:0] + 8 * 4 * correlators) begin
      fail("vectors: the swapped table must move the peak by eight passes");
    end
    expect_reg(TBL_BLOCK, config_words[3], "TBL_BLOCK after the dwell in bank 1");
    expect_status(6'b000100, 6'b011111, "after the dwell in bank 1");
    for (int e = 0; e < 64; e++) begin
      table_shadow[e] = table_words[4 * 64 + (e + 32) % 64];
    end
    write_reg(CTRL, 0);
    check_entries(0, 64);
  endtask

  // The tracking scenario's code arrives 0.3 half-chip after the phase of TRACK_INDEX at the first
  // sample of block 0 and drifts 0.3 half-chip a block (model/stimulus.py), so a range update must
  // give the delay at the middle of block rng_epoch. The first half of the run is the loop's pull-in.
  localparam real TRACK_OFFSET_HALF_CHIPS = 0.3;
  localparam real TRACK_DRIFT_HALF_CHIPS = 0.3;

  task automatic check_delay_truth(int first, int count, real start_half_chips, real drift_half_chips = TRACK_DRIFT_HALF_CHIPS);
    real drift;
    real truth;
    real seen;
    real error;
    real worst;
    drift = ((drift_half_chips < 0.0) ? -drift_half_chips : drift_half_chips) / 2.0;
    worst = 0.0;
    for (int i = first; i < first + count; i++) begin
      truth = (start_half_chips + drift_half_chips * (real'(track_seen[i][47:32]) + 0.5)) / 2.0;
      seen = real'(track_seen[i][31:0]) / 65536.0;
      // modulo 2^16 chips, so that a delay across the wrap compares as its neighbour
      error = seen - truth;
      error = error - 65536.0 * $floor(error / 65536.0 + 0.5);
      worst = (error > worst || -error > worst) ? ((error < 0.0) ? -error : error) : worst;
      if (track_seen[i][48] !== 1'b1) begin
        fail($sformatf("range update %0d (block %0d) without rng_lock", i, track_seen[i][47:32]));
        return;
      end
      if (error > drift / 4.0 || error < -drift / 4.0) begin
        fail($sformatf("range update %0d (block %0d) gives %0.4f chips, the code's delay in the middle of the block is %0.4f chips (error %0.4f, limit %0.4f)",
                       i, track_seen[i][47:32], seen, truth, error, drift / 4.0));
        return;
      end
    end
    $display("note: range updates %0d to %0d within %0.4f chip of the injected delay", first, first + count - 1, worst);
  endtask

  // long code of the plan, forwards and backwards
  function automatic logic [47:0] code_step(logic [47:0] state);
    return {state[46:0], state[47] ^ state[46] ^ state[20] ^ state[19]};
  endfunction

  function automatic logic [47:0] code_back(logic [47:0] state);
    return {state[0] ^ state[47] ^ state[21] ^ state[20], state[47:1]};
  endfunction

  function automatic int round_away(real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(-value + 0.5);
  endfunction

  // A clean code whose delay falls from 3.3 half-chips by 0.3 a block, so that the window slips
  // below phase 0 first and the delay itself passes 0 in block 10. The samples are made here,
  // because the model writes no scenario for it.
  localparam int WRAP_BLOCKS = 24;
  localparam int WRAP_CHIPS_BEFORE = 64;

  task automatic tracking_across_zero();
    logic [47:0] reference;
    logic [47:0] state;
    bit chips [0:WRAP_BLOCKS * 1024 + 2 * WRAP_CHIPS_BEFORE];
    real start_half_chips;
    real drift_half_chips;
    int phase;
    start_half_chips = 3.3;
    drift_half_chips = -0.3;
    phase = 3;
    reference = 48'h7A3C_19E5_4D21;

    state = reference;
    for (int j = 0; j < WRAP_CHIPS_BEFORE; j++) begin
      state = code_back(state);
    end
    foreach (chips[j]) begin
      chips[j] = state[47];
      state = code_step(state);
    end
    for (int s = 0; s < WRAP_BLOCKS * BLOCK; s++) begin
      real delay;
      real part;
      real value;
      int whole;
      int now;
      int late;
      delay = start_half_chips + drift_half_chips * real'(s) / real'(BLOCK);
      whole = $rtoi($floor(delay));
      part = delay - real'(whole);
      now = 1 - 2 * chips[WRAP_CHIPS_BEFORE + $rtoi($floor(real'(s - whole) / 2.0))];
      late = 1 - 2 * chips[WRAP_CHIPS_BEFORE + $rtoi($floor(real'(s - whole - 1) / 2.0))];
      value = 2.5 * ((1.0 - part) * real'(now) + part * real'(late));
      sample_words[s / 8][8 * (s % 8) +: 8] = {4'(round_away(value * $sin(0.7))), 4'(round_away(value * $cos(0.7)))};
    end

    // entry p of pass 0 is the reference stepped back by (C p + C) / 2 chips
    write_reg(CTRL, 0);
    write_reg(CTRL, 1);
    write_reg(TBL_ADDR, 0);
    for (int p = 0; p < 4; p++) begin
      state = reference;
      for (int j = 0; j < (correlators * p + correlators) / 2; j++) begin
        state = code_back(state);
      end
      write_reg(TBL_WLO, state[31:0]);
      write_reg(TBL_WHI, {16'd0, state[47:32]});
    end
    commit_table(0);
    write_reg(DLL_GAIN, 32'h31);
    write_reg(LOCK_THRESH, 32'h400);
    write_reg(TRACK_INDEX, phase);
    @(negedge clk);
    track_unmodelled = 1;
    expect_tracking(0, WRAP_BLOCKS);
    command(TRACK_START);
    stream(0, WRAP_BLOCKS * BLOCK, 1);
    wait_updates(WRAP_BLOCKS, WRAP_BLOCKS * BLOCK + 4000);
    command(STOP);
    wait_mode(MODE_IDLE, 2500, "STOP of tracking across delay 0");
    write_reg(CTRL, 0);
    clear_flags();
    @(negedge clk);
    track_unmodelled = 0;
    if (track_seen[0][31] !== 1'b0 || track_seen[WRAP_BLOCKS - 1][31] !== 1'b1) begin
      fail($sformatf("rng_chip 0x%0h at the first update and 0x%0h at the last, so the delay did not pass 0",
                     track_seen[0][31:16], track_seen[WRAP_BLOCKS - 1][31:16]));
    end
    check_delay_truth(WRAP_BLOCKS / 2, WRAP_BLOCKS - WRAP_BLOCKS / 2, start_half_chips, drift_half_chips);
  endtask

  // the tracking scenario again with TRACK_BASE, so that the loop's delay crosses 2^31 in block 9
  task automatic tracking_across_wrap();
    int phase;
    int pass;
    load_scenario("wrap");
    phase = config_words[7][9:0];
    pass = phase / (4 * correlators);
    write_reg(CTRL, 0);
    write_reg(CTRL, 1);
    load_entries(4 * pass, 4, 4 * pass);
    commit_table(0);
    write_reg(DLL_GAIN, config_words[6]);
    write_reg(LOCK_THRESH, config_words[5]);
    write_reg(TRACK_INDEX, config_words[7]);
    write_reg(TRACK_BASE, config_words[12]);
    expect_reg(TRACK_BASE, config_words[12] & 32'hFFFF, "TRACK_BASE of the wrap scenario");
    expect_tracking(0, config_words[9]);
    command(TRACK_START);
    stream(0, config_words[1] * BLOCK, 1);
    for (int i = 0; i < config_words[9]; i++) begin
      wait_updates(i + 1, 4 * BLOCK);
      check_update(i);
    end
    command(STOP);
    wait_mode(MODE_IDLE, 2500, "STOP of tracking across 2^31");
    if (track_seen[0][31] !== 1'b0 || track_seen[config_words[9] - 1][31] !== 1'b1) begin
      fail($sformatf("rng_chip 0x%0h at the first update and 0x%0h at the last, so the delay did not pass 2^15 chips",
                     track_seen[0][31:16], track_seen[config_words[9] - 1][31:16]));
    end
    check_delay_truth(config_words[9] / 2, config_words[9] - config_words[9] / 2,
                      2.0 * real'(config_words[12]) + phase + TRACK_OFFSET_HALF_CHIPS);
    check_final_entries(4 * pass, 4);
    write_reg(TRACK_BASE, 0);
    write_reg(CTRL, 0);
    clear_flags();
  endtask

  // LOCK_THRESH of each update of a tracking run on the tracking scenario's blocks
  logic [15:0] thresh_at [0:63];

  // rng_lock of each update by the rule of release 1.2, from the prompt powers in track.hex, and
  // in met each update's own comparison, which release 1.1's rule took for the lock
  task automatic rule_locks(input int count, output logic [63:0] met, output logic [63:0] ruled);
    met = '0;
    ruled = '0;
    for (int i = 0; i < count; i++) begin
      met[i] = track_expect[i][63:48] >= thresh_at[i];
      ruled[i] = met[i] && (i > 0) && met[i - 1];
      lock_expect[i] = ruled[i];
    end
  endtask

  // the updates of a started tracking run, each checked, with LOCK_THRESH written for the next one
  // before it comes
  task automatic updates_with_thresholds(int count, int limit);
    for (int i = 0; i < count; i++) begin
      wait_updates(i + 1, limit);
      check_update(i);
      if (i + 1 < count) begin
        write_reg(LOCK_THRESH, thresh_at[i + 1]);
        if (track_expect_next != i + 1) begin
          fail($sformatf("LOCK_THRESH for update %0d written after that update", i + 1));
          return;
        end
      end
    end
  endtask

  // LOCK_THRESH moved between the 24 updates of the tracking scenario, then tracking started again after STOP
  localparam int LOCK_UPDATES = 24;

  task automatic tracking_lock_rule();
    logic [15:0] prompt [0:LOCK_UPDATES-1];
    logic [63:0] met;
    logic [63:0] ruled;
    int phase;
    int pass;
    load_scenario("tracking");
    phase = config_words[7][9:0];
    pass = phase / (4 * correlators);
    for (int i = 0; i < LOCK_UPDATES; i++) begin
      prompt[i] = track_expect[i][63:48];
    end

    // each threshold is set from the prompt power that its own update will bring: far above it
    // (0x400 or 0), one above it, at it, one below it, or far below it (0xFFFF)
    thresh_at[0] = 16'h400;
    lock_reason[0] = "first update after TRACK_START";
    thresh_at[1] = 16'h400;
    lock_reason[1] = "second update in a row at or above LOCK_THRESH";
    thresh_at[2] = prompt[2] + 1;
    lock_reason[2] = "prompt power one below LOCK_THRESH";
    thresh_at[3] = prompt[3];
    lock_reason[3] = "at LOCK_THRESH after an update below it";
    thresh_at[4] = prompt[4];
    lock_reason[4] = "at LOCK_THRESH twice in a row";
    thresh_at[5] = prompt[5];
    lock_reason[5] = "at LOCK_THRESH three times in a row";
    thresh_at[6] = prompt[5] + 1;
    lock_reason[6] = "LOCK_THRESH raised above the prompt power of the update before, which met its own";
    thresh_at[7] = prompt[7] + 1;
    lock_reason[7] = "prompt power one below LOCK_THRESH";
    thresh_at[8] = (prompt[7] < prompt[8]) ? prompt[7] : prompt[8];
    lock_reason[8] = "LOCK_THRESH lowered to the prompt power of the update before, which missed its own";
    thresh_at[9] = 16'h400;
    lock_reason[9] = "second update in a row at or above LOCK_THRESH";
    thresh_at[10] = prompt[10];
    lock_reason[10] = "at LOCK_THRESH after an update above it";
    thresh_at[11] = prompt[11] + 1;
    lock_reason[11] = "one below LOCK_THRESH after an update at it";
    thresh_at[12] = prompt[12] + 1;
    lock_reason[12] = "one below LOCK_THRESH twice in a row";
    thresh_at[13] = 16'hFFFF;
    lock_reason[13] = "LOCK_THRESH 0xFFFF after an update one below";
    thresh_at[14] = 16'hFFFF;
    lock_reason[14] = "LOCK_THRESH 0xFFFF twice in a row";
    thresh_at[15] = prompt[15] - 1;
    lock_reason[15] = "one above LOCK_THRESH after an update far below it";
    thresh_at[16] = 16'hFFFF;
    lock_reason[16] = "LOCK_THRESH 0xFFFF after a single update above it";
    thresh_at[17] = prompt[17];
    lock_reason[17] = "at LOCK_THRESH after an update far below it";
    thresh_at[18] = 16'hFFFF;
    lock_reason[18] = "LOCK_THRESH 0xFFFF after an update at it";
    thresh_at[19] = prompt[19] + 1;
    lock_reason[19] = "one below LOCK_THRESH after an update far below it";
    thresh_at[20] = prompt[20] - 1;
    lock_reason[20] = "one above LOCK_THRESH after an update one below it";
    thresh_at[21] = 16'hFFFF;
    lock_reason[21] = "LOCK_THRESH 0xFFFF after an update one above it";
    thresh_at[22] = 16'h0;
    lock_reason[22] = "LOCK_THRESH 0 after an update far below it";
    thresh_at[23] = prompt[23];
    lock_reason[23] = "at LOCK_THRESH after an update above it";

    // the vectors must still give the comparisons and the locks that the reasons describe
    rule_locks(LOCK_UPDATES, met, ruled);
    if (met[LOCK_UPDATES-1:0] !== 24'hD2877B || ruled[LOCK_UPDATES-1:0] !== 24'h800672 || prompt[6] <= prompt[5]) begin
      fail($sformatf("vectors: the tracking scenario's prompt powers give the comparisons %b and the locks %b, not %b and %b",
                     met[LOCK_UPDATES-1:0], ruled[LOCK_UPDATES-1:0], 24'hD2877B, 24'h800672));
      return;
    end

    write_reg(CTRL, 0);
    write_reg(CTRL, 1);
    load_entries(4 * pass, 4, 4 * pass);
    commit_table(0);
    write_reg(DLL_GAIN, config_words[6]);
    write_reg(LOCK_THRESH, thresh_at[0]);
    write_reg(TRACK_INDEX, config_words[7]);
    expect_tracking(0, LOCK_UPDATES);
    command(TRACK_START);
    stream(0, LOCK_UPDATES * BLOCK, 1);
    updates_with_thresholds(LOCK_UPDATES, 3 * BLOCK);
    command(STOP);
    wait_mode(MODE_IDLE, 2500, "STOP of tracking with LOCK_THRESH moved");
    if (rng_lock !== 1'b0) begin
      fail("rng_lock still set after STOP ended tracking");
    end

    // a new run on the same blocks, after a run that ended locked, with both updates at LOCK_THRESH
    write_reg(CTRL, 0);
    write_reg(CTRL, 1);
    load_entries(4 * pass, 4, 4 * pass);
    commit_table(0);
    thresh_at[0] = prompt[0];
    lock_reason[0] = "first update after tracking was stopped and started again, at LOCK_THRESH";
    thresh_at[1] = prompt[1];
    lock_reason[1] = "second update after tracking was started again, at LOCK_THRESH";
    rule_locks(2, met, ruled);
    write_reg(LOCK_THRESH, thresh_at[0]);
    expect_tracking(0, 2);
    command(TRACK_START);
    stream(0, 2 * BLOCK, 1);
    updates_with_thresholds(2, 3 * BLOCK);
    command(STOP);
    wait_mode(MODE_IDLE, 2500, "STOP of the restarted tracking");
    write_reg(CTRL, 0);
    clear_flags();
    $display("note: lock rule checked over %0d updates with LOCK_THRESH moved, and on a restart", LOCK_UPDATES);
  endtask

  // b: tracking a code with a rate offset, with window slips
  task automatic test_tracking();
    int phase;
    int pass;
    logic [47:0] spare;
    watchdog_limit = 380000;
    load_scenario("tracking");
    phase = config_words[7][9:0];
    pass = phase / (4 * correlators);
    spare = 48'h5EED_0000_0100;
    write_reg(CTRL, 1);
    write_entry(100, spare);
    load_entries(4 * pass, 4, 4 * pass);
    commit_table(0);
    write_reg(DLL_GAIN, config_words[6]);
    write_reg(LOCK_THRESH, config_words[5]);
    write_reg(TRACK_INDEX, config_words[7]);
    expect_tracking(0, config_words[9]);
    command(TRACK_START);
    expect_status(6'b000101, 6'b001111, "after TRACK_START");
    stream(0, config_words[1] * BLOCK, config_words[2]);
    for (int i = 0; i < config_words[9]; i++) begin
      wait_updates(i + 1, 4 * BLOCK * config_words[2]);
      check_update(i);
      if (i == 2) begin
        expect_status(6'b000111, 6'b001111, "while tracking");
        clear_flags();
        write_reg(TBL_ADDR, 100);
        write_reg(TBL_WLO, 32'h1234_5678);
        write_refused(TBL_WHI, 32'h9ABC);
        read_refused(TBL_RLO);
        expect_flags(7'b0000000, "after a refused table access in tracking");
        command_refused(DWELL_START);
        command_refused(TBL_COMMIT);
        expect_flags(7'b0000010, "after refused starts in tracking");
        command_refused(MBIST_START);
        expect_flags(7'b0000110, "after a refused MBIST_START in tracking");
        clear_flags();
      end
    end
    command(STOP);
    wait_cycles(2500);
    expect_status(6'b000000, 6'b001111, "after STOP of tracking");
    check_delay_truth(config_words[9] / 2, config_words[9] - config_words[9] / 2, phase + TRACK_OFFSET_HALF_CHIPS);
    check_pass_cycles("in tracking");
    check_entries(100, 1);
    check_final_entries(4 * pass, 4);
    expect_flags(7'b1000000, "after STOP of tracking");
    command_refused(TRACK_START);
    tracking_across_zero();
    tracking_across_wrap();
    tracking_lock_rule();
  endtask

  // c: reset values, access types, table port, refusals and flags
  typedef struct {
    logic [7:0] address;
    logic [31:0] reset;
    logic [31:0] mask;
    bit read_only;
  } register_t;

  register_t registers [$];

  task automatic add_register(logic [7:0] address, logic [31:0] reset, logic [31:0] mask, bit read_only);
    register_t entry;
    entry.address = address;
    entry.reset = reset;
    entry.mask = mask;
    entry.read_only = read_only;
    registers.push_back(entry);
  endtask

  task automatic list_registers();
    registers.delete();
    add_register(ID, id_word(), 0, 1);
    add_register(CTRL, 0, 32'h3, 0);
    add_register(STATUS, 0, 0, 1);
    add_register(FLAGS, 0, 0, 0);
    add_register(DWELL_LEN, 1, 32'hFF, 0);
    add_register(BLK_COUNT, 0, 0, 1);
    add_register(TBL_BLOCK, 0, 32'hFFFF, 0);
    add_register(TBL_ADDR, 0, 32'hFF, 0);
    add_register(TBL_WLO, 0, 32'hFFFF_FFFF, 0);
    add_register(PEAK_POWER, 0, 0, 1);
    add_register(PEAK_INDEX, 0, 0, 1);
    add_register(TRACK_INDEX, 0, 32'h000F_03FF, 0);
    add_register(LOCK_THRESH, 32'h100, 32'hFFFF, 0);
    add_register(DLL_GAIN, 32'h62, 32'hFF, 0);
    add_register(RNG_EPOCH, 0, 0, 1);
    add_register(RNG_DELAY, 0, 0, 1);
    add_register(DLL_EARLY, 0, 0, 1);
    add_register(DLL_PROMPT, 0, 0, 1);
    add_register(DLL_LATE, 0, 0, 1);
    add_register(PASS_CYCLES, 0, 0, 1);
    add_register(TRACK_BASE, 0, 32'hFFFF, 0);
    add_register(MBIST_FAIL, 0, 0, 1);
    add_register(MBIST_STAT, 0, 0, 1);
    add_register(MBIST_CYCLES, 0, 0, 1);
  endtask

  function automatic bit mapped(logic [7:0] address);
    return address <= 8'h0C || (address >= 8'h10 && address <= 8'h1B) || (address >= 8'h20 && address <= 8'h22);
  endfunction

  task automatic expect_reset_values(string when);
    list_registers();
    foreach (registers[i]) begin
      expect_reg(registers[i].address, registers[i].reset, $sformatf("reset value of 0x%0h %s", registers[i].address, when));
    end
    expect_reg(TBL_WHI, 0, {"reset value of TBL_WHI ", when});
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [47:0] state;
    watchdog_limit = 290000;
    load_scenario("workload");

    // reset values and access types
    expect_reset_values("after power-up");
    read_refused(CMD);
    foreach (registers[i]) begin
      if (registers[i].read_only) begin
        write_refused(registers[i].address, 32'hFFFF_FFFF);
        expect_reg(registers[i].address, registers[i].reset, $sformatf("read-only 0x%0h after a write", registers[i].address));
      end
    end
    write_refused(TBL_RLO, 32'hFFFF_FFFF);
    write_refused(TBL_RHI, 32'hFFFF_FFFF);
    expect_reg(TBL_ADDR, 0, "TBL_ADDR after writes to the read ports");
    foreach (registers[i]) begin
      if (!registers[i].read_only && registers[i].address != FLAGS && registers[i].address != CTRL) begin
        for (int p = 0; p < 4; p++) begin
          pattern = (p == 0) ? 32'hFFFF_FFFF : (p == 1) ? 32'hA5A5_5A5A : (p == 2) ? $urandom : 32'h0;
          write_reg(registers[i].address, pattern);
          expect_reg(registers[i].address, pattern & registers[i].mask, $sformatf("0x%0h after writing 0x%0h", registers[i].address, pattern));
        end
        write_reg(registers[i].address, registers[i].reset);
      end
    end
    write_reg(CTRL, 32'hFFFF_FFFC);
    expect_reg(CTRL, 0, "CTRL after writing its reserved bits");
    write_reg(CTRL, 2);
    expect_reg(CTRL, 2, "CTRL.AUTO_TRACK");
    write_reg(CTRL, 0);
    write_reg(TBL_WHI, 32'hFFFF_ABCD);
    expect_reg(TBL_WHI, 32'h0000_ABCD, "TBL_WHI staging bits");
    expect_reg(TBL_ADDR, 1, "TBL_ADDR after a TBL_WHI write");

    // every unmapped address
    for (int a = 0; a < 256; a++) begin
      if (!mapped(8'(a))) begin
        read_refused(8'(a));
        write_refused(8'(a), 32'hFFFF_FFFF);
      end
    end
    expect_reg(LOCK_THRESH, 32'h100, "LOCK_THRESH after unmapped writes");
    back_to_back_transfers();
    expect_reg(DLL_GAIN, 32'h62, "DLL_GAIN after unmapped writes");
    expect_reg(FLAGS, 0, "FLAGS after unmapped accesses");

    // all 256 entries, with TBL_ADDR wrapping
    write_reg(TBL_ADDR, 0);
    for (int e = 0; e < 256; e++) begin
      state = (e < 64) ? table_words[e] : {16'($urandom), 32'($urandom)};
      write_reg(TBL_WLO, state[31:0]);
      write_reg(TBL_WHI, {16'($urandom), state[47:32]});
      table_shadow[e] = state;
      if (e == 0 || e == 77) begin
        expect_reg(TBL_ADDR, e + 1, "TBL_ADDR after a table write");
        expect_reg(TBL_WLO, state[31:0], "TBL_WLO staging bits");
      end
    end
    expect_reg(TBL_ADDR, 0, "TBL_ADDR after 256 table writes");
    expect_status(6'b000000, 6'b001111, "after table writes");
    check_entries(0, 256);
    expect_reg(TBL_ADDR, 0, "TBL_ADDR after 256 table reads");
    write_reg(TBL_ADDR, 9);
    read_reg(TBL_RLO, data);
    expect_reg(TBL_ADDR, 9, "TBL_ADDR after TBL_RLO");
    expect_reg(TBL_RHI, {16'd0, table_shadow[9][47:32]}, "TBL_RHI after TBL_RLO");
    expect_reg(TBL_RHI, {16'd0, table_shadow[9][47:32]}, "TBL_RHI read twice");
    expect_reg(TBL_ADDR, 11, "TBL_ADDR after two TBL_RHI reads");

    // commands that are refused or unknown
    clear_flags();
    write_reg(DWELL_LEN, 1);
    command_refused(DWELL_START);
    expect_flags(7'b0000010, "after DWELL_START with the table invalid");
    command_refused(TRACK_START);
    clear_flags();
    for (int code = 0; code < 16; code++) begin
      if (code == 0 || code > 5) begin
        command_refused(code);
      end
    end
    expect_flags(7'b0000000, "after unknown commands");
    command(STOP);
    expect_status(6'b000000, 6'b001111, "after STOP while idle");
    commit_table(0);
    expect_status(6'b000100, 6'b001111, "after TBL_COMMIT");
    write_reg(DWELL_LEN, 0);
    command_refused(DWELL_START);
    expect_flags(7'b0000010, "after DWELL_START with DWELL_LEN 0");
    expect_status(6'b000100, 6'b001111, "after a refused DWELL_START");
    clear_flags();
    write_reg(TBL_ADDR, 200);
    write_reg(TBL_WLO, 32'h0);
    write_reg(TBL_WHI, 32'h0);
    table_shadow[200] = 0;
    expect_status(6'b000000, 6'b001111, "after a table write clears TBL_VALID");
    write_reg(CTRL, 1);
    commit_table(0);

    // a dwell on block 0 with a refused table write in the middle
    write_reg(DWELL_LEN, 1);
    command(DWELL_START);
    write_reg(TBL_ADDR, 201);
    write_reg(TBL_WLO, 32'hDEAD_BEEF);
    write_refused(TBL_WHI, 32'h1111);
    expect_status(6'b000101, 6'b001111, "armed after a refused table write");
    expect_flags(7'b0000000, "after a refused table write while armed");
    stream(0, BLOCK, 1);
    stream_wait();
    wait_mode(MODE_ACQUIRE, 200, "dwell on block 0");
    write_reg(TBL_ADDR, 5);
    write_refused(TBL_WHI, 32'h2222);
    read_refused(TBL_RLO);
    command_refused(TBL_COMMIT);
    command_refused(DWELL_START);
    expect_flags(7'b0000010, "after refused starts during a dwell");
    clear_flags();
    wait_flag(ACQ_DONE, 25000, "ACQ_DONE of the dwell on block 0");
    expect_peak(0, "of block 0");
    check_pass_cycles("of block 0");
    for (int e = 0; e < 64; e++) begin
      table_shadow[e] = table_words[64 + e];
    end
    check_entries(0, 66);
    check_entries(199, 3);
    expect_reg(TBL_BLOCK, 1, "TBL_BLOCK after the dwell");
    expect_status(6'b000100, 6'b001111, "after the dwell");
    clear_flags();

    // a change of INGRESS_EN while idle, stale table, late commit, block count
    expect_reg(BLK_COUNT, 1, "BLK_COUNT after one block");
    write_reg(CTRL, 0);
    expect_status(6'b000000, 6'b001111, "after clearing INGRESS_EN with the table valid");
    expect_flags(7'b0100000, "after clearing INGRESS_EN with the table valid");
    clear_flags();
    expect_reg(BLK_COUNT, 1, "BLK_COUNT with the ingress off");
    write_reg(CTRL, 1);
    expect_reg(BLK_COUNT, 0, "BLK_COUNT after INGRESS_EN");
    expect_flags(7'b0000000, "after setting INGRESS_EN with the table invalid");
    commit_table(1);
    expect_status(6'b000100, 6'b001111, "after TBL_COMMIT for block 1");
    stream(0, 2 * BLOCK, 1);
    stream_wait();
    expect_reg(BLK_COUNT, 2, "BLK_COUNT after two blocks");
    expect_flags(7'b0100000, "after block 1 completed unused");
    expect_status(6'b000000, 6'b001111, "after a stale table");
    command_refused(DWELL_START);
    write_reg(TBL_BLOCK, 1);
    command_refused(TBL_COMMIT);
    expect_status(6'b000000, 6'b001111, "after TBL_COMMIT for a complete block");
    expect_flags(7'b0100010, "after TBL_COMMIT for a complete block");
    write_reg(TBL_BLOCK, 2);
    command(TBL_COMMIT);
    expect_status(6'b000100, 6'b001111, "after TBL_COMMIT for the filling block");
    command_refused(MBIST_START);
    expect_flags(7'b0100110, "after MBIST_START with the ingress on");

    // write one to clear, bit by bit
    write_reg(FLAGS, 0);
    expect_flags(7'b0100110, "after writing 0 to FLAGS");
    write_reg(FLAGS, 1 << START_REFUSED);
    expect_flags(7'b0100100, "after clearing START_REFUSED");
    write_reg(FLAGS, 1 << MBIST_REFUSED);
    expect_flags(7'b0100000, "after clearing MBIST_REFUSED");
    write_reg(FLAGS, 32'hFFFF_FF80 | (1 << OVERRUN));
    expect_flags(7'b0100000, "after writing 1 to clear bits that are 0");
    write_reg(FLAGS, 1 << TBL_STALE);
    expect_flags(7'b0000000, "after clearing TBL_STALE");

    // a partly filled block is dropped with the ingress
    stream(0, 1000, 1);
    stream_wait();
    write_reg(CTRL, 0);
    expect_reg(BLK_COUNT, 2, "BLK_COUNT after stopping the ingress");
    expect_flags(7'b0100000, "after clearing INGRESS_EN in block 2");
    clear_flags();
    stream(0, 500, 1);
    stream_wait();
    write_reg(CTRL, 1);
    expect_reg(BLK_COUNT, 0, "BLK_COUNT after restarting the ingress");
    commit_table(2);
    stream(0, BLOCK - 1, 1);
    stream_wait();
    expect_reg(BLK_COUNT, 0, "BLK_COUNT one sample before the block ends");
    expect_status(6'b000100, 6'b001111, "while block 0 fills");
    stream(0, 1, 1);
    stream_wait();
    wait_cycles(8);
    expect_reg(BLK_COUNT, 1, "BLK_COUNT when the block ends");
    expect_status(6'b000100, 6'b001111, "the table stays valid for block 2");
    write_reg(CTRL, 0);
    expect_status(6'b000000, 6'b001111, "after clearing INGRESS_EN in block 1");
    expect_flags(7'b0100000, "after clearing INGRESS_EN in block 1");
    clear_flags();
    test_ingress_changes();
    test_block_writes();
  endtask

  // blocks that must pass without a dwell or tracking
  task automatic stream_idle(int first, int count, string when);
    @(negedge clk);
    hold_idle = 1;
    stream(first, count, 1);
    stream_wait();
    wait_cycles(100);
    if (!hold_idle) begin
      fail($sformatf("a block started processing %s", when));
    end
    hold_idle = 0;
  endtask

  // a change of INGRESS_EN while armed, in a dwell and in tracking
  task automatic test_ingress_changes();
    logic [31:0] count;
    int pass;

    // armed for block 5 at BLK_COUNT 3, the ingress cleared and set in block 4
    write_reg(CTRL, 1);
    stream(0, 3 * BLOCK, 1);
    stream_wait();
    expect_reg(BLK_COUNT, 3, "BLK_COUNT before arming for block 5");
    commit_table(5);
    write_reg(DWELL_LEN, 1);
    command(DWELL_START);
    expect_status(6'b000101, 6'b001111, "armed for block 5");
    stream(3 * BLOCK, BLOCK + BLOCK / 2, 1);
    stream_wait();
    expect_reg(BLK_COUNT, 4, "BLK_COUNT in block 4");
    write_reg(CTRL, 0);
    write_reg(CTRL, 1);
    expect_flags(7'b0101000, "after INGRESS_EN cleared and set while armed");
    expect_status(6'b000000, 6'b001111, "after INGRESS_EN cleared and set while armed");
    clear_flags();
    stream_idle(0, 6 * BLOCK, "after INGRESS_EN cleared and set while armed for block 5");
    expect_reg(BLK_COUNT, 6, "BLK_COUNT after six more blocks");
    expect_flags(7'b0000000, "after six blocks with nothing armed");
    expect_peak(0, "kept when the armed dwell was aborted");

    // armed with the ingress off, then set
    write_reg(CTRL, 0);
    commit_table(6);
    command(DWELL_START);
    expect_status(6'b000101, 6'b001111, "armed for block 6 with the ingress off");
    write_reg(CTRL, 1);
    expect_flags(7'b0101000, "after setting INGRESS_EN while armed");
    expect_status(6'b000000, 6'b001111, "after setting INGRESS_EN while armed");
    clear_flags();
    stream_idle(0, 6 * BLOCK, "after setting INGRESS_EN while armed for block 6");
    stream_idle(0, BLOCK, "in block 6 after setting INGRESS_EN while armed for it");

    // in a dwell: aborted after the running pass, no results
    write_reg(CTRL, 0);
    dwell_on_block_zero(2);
    stream(0, BLOCK, 1);
    stream_wait();
    wait_mode(MODE_ACQUIRE, 200, "dwell before INGRESS_EN is cleared");
    wait_cycles(2500);
    write_reg(CTRL, 0);
    wait_mode(MODE_IDLE, 1300, "dwell after INGRESS_EN is cleared");
    wait_cycles(1200);
    expect_flags(7'b0101000, "after clearing INGRESS_EN in a dwell");
    expect_status(6'b000000, 6'b011111, "after clearing INGRESS_EN in a dwell");
    clear_flags();
    write_reg(CTRL, 1);
    stream_idle(0, 2 * BLOCK, "after a dwell aborted by INGRESS_EN");
    expect_flags(7'b0000000, "after two blocks following the aborted dwell");
    expect_peak(0, "kept when a dwell was aborted");

    // in tracking: one update, then aborted, no further update
    load_scenario("tracking");
    pass = config_words[7][9:0] / (4 * correlators);
    write_reg(CTRL, 0);
    write_reg(CTRL, 1);
    load_entries(4 * pass, 4, 4 * pass);
    commit_table(0);
    write_reg(DLL_GAIN, config_words[6]);
    write_reg(LOCK_THRESH, config_words[5]);
    write_reg(TRACK_INDEX, config_words[7]);
    expect_tracking(0, 1);
    command(TRACK_START);
    stream(0, 2 * BLOCK, 1);
    wait_updates(1, 3 * BLOCK);
    check_update(0);
    write_refused(TBL_BLOCK, 9);
    expect_reg(TBL_BLOCK, 1, "TBL_BLOCK after a refused write in tracking");
    stream_wait();
    wait_mode(MODE_TRACK, 200, "tracking of block 1");
    wait_cycles(300);
    write_reg(CTRL, 0);
    wait_mode(MODE_IDLE, 2500, "tracking after INGRESS_EN is cleared");
    wait_cycles(2000);
    expect_flags(7'b1101000, "after clearing INGRESS_EN in tracking");
    expect_status(6'b000000, 6'b001111, "after clearing INGRESS_EN in tracking");
    clear_flags();
    write_reg(CTRL, 1);
    stream_idle(2 * BLOCK, 2 * BLOCK, "after tracking aborted by INGRESS_EN");
    read_reg(BLK_COUNT, count);
    check("BLK_COUNT after tracking was aborted", count, 2);
    write_reg(CTRL, 0);
    load_scenario("workload");
  endtask

  // TBL_BLOCK moved after a commit, while armed and while MBIST runs
  task automatic test_block_writes();
    clear_flags();
    write_reg(CTRL, 1);
    commit_table(2);
    expect_status(6'b000100, 6'b001111, "after TBL_COMMIT for block 2");
    write_reg(TBL_BLOCK, 3);
    expect_reg(TBL_BLOCK, 3, "TBL_BLOCK moved after a commit");
    expect_status(6'b000000, 6'b001111, "after TBL_BLOCK moved after a commit");
    command_refused(DWELL_START);
    command_refused(TRACK_START);
    expect_flags(7'b0000010, "after starts on a moved TBL_BLOCK");
    clear_flags();
    command(TBL_COMMIT);
    write_reg(DWELL_LEN, 1);
    command(DWELL_START);
    write_refused(TBL_BLOCK, 1);
    write_refused(TBL_BLOCK, 32'hFFFF);
    expect_reg(TBL_BLOCK, 3, "TBL_BLOCK after refused writes while armed");
    expect_status(6'b000101, 6'b001111, "armed after refused TBL_BLOCK writes");
    expect_flags(7'b0000000, "after refused TBL_BLOCK writes while armed");
    command(STOP);
    expect_status(6'b000000, 6'b001111, "after STOP of the armed dwell");
    write_reg(CTRL, 0);
  endtask

  // d: MBIST refusals, a full run, and an acquisition after it
  task automatic test_mbist();
    logic [31:0] data;
    int drain_tries;
    watchdog_limit = 110000;
    load_scenario("workload");

    write_reg(CTRL, 1);
    command_refused(MBIST_START);
    expect_flags(7'b0000100, "after MBIST_START with the ingress on");
    expect_reg(MBIST_STAT, 0, "MBIST_STAT after a refused start");
    write_reg(CTRL, 0);
    clear_flags();

    // refused in a pass and in the drain, with the ingress off; clearing it aborts the dwell after its pass
    dwell_on_block_zero(1);
    stream(0, BLOCK, 1);
    stream_wait();
    wait_mode(MODE_ACQUIRE, 200, "dwell on block 0");
    wait_cycles(3000);
    write_reg(CTRL, 0);
    command_refused(MBIST_START);
    drain_tries = 0;
    do begin
      read_status(data);
      if (data[4]) begin
        logic [31:0] rdata;
        bit err;
        bit done;
        transfer(1, CMD, MBIST_START, rdata, err, done);
        drain_tries++;

        // the drain may end between the STATUS read and the command, and only then may MBIST start
        if (done && !err) begin
          read_status(data);
          if (data[4] || drain_tries == 1) begin
            fail("MBIST_START accepted in the drain");
          end
          $display("note: MBIST_START accepted as the drain ended, after %0d refusals", drain_tries - 1);
          drain_tries--;
          do begin
            wait_hk(20);
            read_reg(MBIST_STAT, rdata);
          end while (rdata[0] !== 1'b1);
          break;
        end
      end
    end while (data[1:0] != MODE_IDLE || data[4]);
    if (drain_tries == 0) begin
      fail("STATUS.DRAIN never seen, MBIST_START in the drain not tried");
    end
    $display("note: MBIST_START tried %0d times with STATUS.DRAIN set", drain_tries);
    expect_flags(7'b0101100, "after the dwell that INGRESS_EN aborted, with MBIST_START in its pass and drain");
    expect_reg(PEAK_POWER, 0, "PEAK_POWER after an aborted dwell");
    clear_flags();

    // the run, with starts and table access refused while it runs
    command(MBIST_START);
    expect_status(6'b001000, 6'b001111, "while MBIST runs");
    command_refused(DWELL_START);
    command_refused(TBL_COMMIT);
    write_reg(TBL_ADDR, 3);
    write_refused(TBL_WHI, 32'h1);
    read_refused(TBL_RLO);
    expect_flags(7'b0000010, "after refused requests during MBIST");
    clear_flags();
    begin
      int start;
      start = cycle;
      do begin
        wait_hk(20);
        read_reg(MBIST_STAT, data);
      end while (data[0] !== 1'b1 && cycle - start < 30000);
      check("MBIST_STAT at the end", data, 1);
      expect_reg(MBIST_FAIL, 0, "MBIST_FAIL");
      read_reg(MBIST_CYCLES, data);
      if (data < 10240 || data > 25000 || int'(data) > cycle - start + 400) begin
        fail($sformatf("MBIST_CYCLES %0d, outside 10240 to 25000 or above the %0d cycles seen", data, cycle - start + 400));
      end
      mbist_cycles_figure = data;
    end
    expect_status(6'b000000, 6'b001111, "after MBIST");

    // the table is invalid: refused, not held
    command_refused(DWELL_START);
    expect_flags(7'b0000010, "after DWELL_START with the table invalid after MBIST");
    clear_flags();
    write_reg(CTRL, 1);
    load_entries(0, 64, 0);
    commit_table(0);
    wait_cycles(2000);
    expect_status(6'b000100, 6'b001111, "after reloading, no start was held");
    write_reg(CTRL, 0);

    // a dwell between two runs, so that the second starts with data in every capture register
    dwell_on_block_zero(1);
    stream(0, BLOCK, 1);
    stream_wait();
    wait_mode(MODE_ACQUIRE, 200, "dwell after MBIST");
    wait_cycles(1000);
    write_refused(TBL_BLOCK, 32'h7FFE);
    expect_reg(TBL_BLOCK, 0, "TBL_BLOCK after a refused write in a dwell");
    wait_flag(ACQ_DONE, 25000, "ACQ_DONE after MBIST");
    expect_peak(0, "of block 0 after MBIST");
    check_pass_cycles("after MBIST");
    expect_reg(TBL_BLOCK, 1, "TBL_BLOCK after the dwell");
    write_reg(CTRL, 0);
    clear_flags();
    run_mbist(0, "after a dwell", 1);
    expect_peak(0, "kept through MBIST");
  endtask

  // e: one stuck bit in the macro named by +fault_macro
  task automatic test_mbist_fault();
    int fault_expect;
    watchdog_limit = 40000;
    if (!$value$plusargs("fault_expect=%d", fault_expect)) begin
      fail("+fault_expect=N (the MBIST_FAIL bit of the macro) is needed");
      return;
    end
    run_mbist(15'(1 << fault_expect), "with a stuck bit");
  endtask

  // f: samples on every cycle during a dwell
  task automatic test_overrun();
    logic [31:0] data;
    int start;
    watchdog_limit = 40000;
    load_scenario("workload");
    dwell_on_block_zero(2);
    stream(0, 2 * BLOCK - 1, 1);
    stream_wait();
    wait_cycles(8);
    if (rng_overrun !== 1'b0) begin
      fail("rng_overrun before the second block ends");
    end
    expect_flags(7'b0000000, "before the overrun");
    stream(2 * BLOCK - 1, 1, 1);
    stream_wait();
    start = cycle;
    while (rng_overrun !== 1'b1 && cycle - start < 16) begin
      @(posedge clk);
    end
    if (rng_overrun !== 1'b1) begin
      fail("rng_overrun not set within 16 cycles of the dropped block");
    end
    expect_reg(BLK_COUNT, 2, "BLK_COUNT counts the dropped block");
    wait_mode(MODE_IDLE, 1300, "abort after the current pass");
    expect_flags(7'b0001001, "after the overrun");
    expect_status(6'b000000, 6'b001111, "after the overrun");
    stream(2 * BLOCK, BLOCK, 1);
    stream_wait();
    expect_reg(BLK_COUNT, 3, "BLK_COUNT after the next block");
    expect_reg(PEAK_POWER, 0, "PEAK_POWER after an abort");
    command_refused(DWELL_START);
    write_reg(FLAGS, 1 << OVERRUN);
    wait_cycles(4);
    if (rng_overrun !== 1'b0) begin
      fail("rng_overrun not cleared with FLAGS.OVERRUN");
    end
    expect_flags(7'b0001010, "after clearing OVERRUN");
    write_reg(CTRL, 0);
  endtask

  // g: core reset in each cycle of a table write, mid-dwell, mid-MBIST and held
  task automatic table_write_with_core_reset(int entry, logic [47:0] state, int offset, ref int refused_new);
    logic [31:0] rdata;
    bit err;
    bit done;
    logic [47:0] seen;
    logic [47:0] old;
    old = table_shadow[entry];
    write_reg(TBL_ADDR, entry);
    write_reg(TBL_WLO, state[31:0]);
    fork
      transfer(1, TBL_WHI, {16'd0, state[47:32]}, rdata, err, done);
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(posedge clk);
        core_reset_pulse(core_reset_cycles());
      end
    join
    wait_core_out_of_reset();
    read_entry(entry, seen);
    if (seen !== old && seen !== state) begin
      fail($sformatf("entry %0d is 0x%0h after a core reset %0d cycles into its write, neither old 0x%0h nor new 0x%0h",
                     entry, seen, offset, old, state));
    end
    if (!err && seen !== state) begin
      fail($sformatf("entry %0d write acknowledged without reg_err but not stored (reset at %0d)", entry, offset));
    end
    if (err && seen === state) begin
      refused_new++;
    end
    table_shadow[entry] = seen;
    check_entries(entry - 1, 1);
    check_entries(entry + 1, 1);
    check_entries(0, 1);
  endtask

  // a request with the core reset at a given offset: a refused answer, or the one the core gave before the reset
  task automatic request_with_core_reset(bit write, logic [7:0] address, logic [31:0] data, bit refused_always,
                                         logic [31:0] held, logic [31:0] cleared, int offset, ref int carried);
    logic [31:0] rdata;
    bit err;
    bit done;
    string what;
    what = "read of";
    if (write) begin
      what = "write to";
    end
    fork
      transfer(write, address, data, rdata, err, done);
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(posedge clk);
        core_reset_pulse(core_reset_cycles());
      end
    join
    wait_core_out_of_reset();
    if (done && !err && refused_always) begin
      fail($sformatf("%s 0x%0h with a core reset %0d cycles into it answered without reg_err, though refused in every state",
                     what, address, offset));
    end
    if (done && !err && !write && rdata !== held && rdata !== cleared) begin
      fail($sformatf("read of 0x%0h with a core reset %0d cycles into it answered without reg_err and 0x%0h, not 0x%0h or 0x%0h",
                     address, offset, rdata, held, cleared));
    end
    if (done && !err && !refused_always) begin
      carried++;
    end
  endtask

  task automatic test_resets_core();
    logic [31:0] data;
    logic [31:0] rdata;
    bit err;
    bit done;
    int refused_new;
    int carried;
    watchdog_limit = 460000;
    load_scenario("workload");
    write_reg(TBL_ADDR, 0);
    for (int e = 0; e < 256; e++) begin
      table_shadow[e] = (e < 64) ? table_words[e] : {16'($urandom), 32'($urandom)};
      write_reg(TBL_WLO, table_shadow[e][31:0]);
      write_reg(TBL_WHI, {16'd0, table_shadow[e][47:32]});
    end

    // in each cycle of a table write
    refused_new = 0;
    for (int offset = 0; offset < 48; offset++) begin
      table_write_with_core_reset(80 + 2 * offset, {16'($urandom), 32'($urandom)}, offset, refused_new);
    end
    if (refused_new != 0) begin
      $display("note: %0d table writes answered reg_err by the core reset were still stored", refused_new);
    end
    check_entries(0, 256);

    // in each cycle of a read and of requests that are always refused, with TBL_VALID at 0
    carried = 0;
    for (int offset = 0; offset < 48; offset++) begin
      request_with_core_reset(0, ID, 0, 0, id_word(), id_word(), offset, carried);
      write_reg(LOCK_THRESH, 32'h1234);
      request_with_core_reset(0, LOCK_THRESH, 0, 0, 32'h1234, 32'h0100, offset, carried);
      request_with_core_reset(0, 8'h30, 0, 1, 0, 0, offset, carried);
      request_with_core_reset(1, CMD, DWELL_START, 1, 0, 0, offset, carried);
    end
    if (carried == 0) begin
      fail("no read with a core reset was carried out before it: the offsets miss the transfer");
    end

    // held reset: every request refused, nothing carried out, no data left from the last read
    write_reg(LOCK_THRESH, 32'h1234);
    expect_reg(LOCK_THRESH, 32'h1234, "LOCK_THRESH before a held core reset");
    @(negedge clk);
    rst_n <= 0;
    wait_hk(8);
    read_refused(ID);
    read_refused(LOCK_THRESH);
    write_refused(LOCK_THRESH, 32'h4321);
    write_refused(CTRL, 1);
    write_refused(TBL_WHI, 32'h7777);
    @(negedge hk_clk);
    rst_n <= 1;
    transfer(0, ID, 0, rdata, err, done, 1);
    if (!err && rdata !== id_word()) begin
      fail($sformatf("ID read in the first cycle after the core reset gave 0x%0h", rdata));
    end
    $display("note: access in the first hk_clk cycle after rst_n rose answered with reg_err %b", err);
    wait_core_out_of_reset();
    expect_reset_values("after a held core reset");
    check_entries(0, 256);

    // mid-dwell, with samples still coming
    dwell_on_block_zero(2);
    stream(0, 2 * BLOCK, 10);
    while (stream_index < BLOCK + 700) begin
      @(posedge clk);
    end
    core_reset_pulse(core_reset_cycles());
    stream_stop();
    wait_core_out_of_reset();
    expect_reset_values("after a core reset in a dwell");
    for (int e = 0; e < 64; e++) begin
      logic [47:0] seen;
      read_entry(e, seen);
      if (seen !== table_words[e] && seen !== table_words[64 + e]) begin
        fail($sformatf("entry %0d is 0x%0h after a core reset in a dwell, neither block 0 nor block 1 state", e, seen));
      end
    end
    check_entries(64, 192);

    // mid-MBIST, then a clean run
    command(MBIST_START);
    wait_cycles(4000);
    core_reset_pulse(core_reset_cycles());
    wait_core_out_of_reset();
    expect_reset_values("after a core reset in MBIST");
    run_mbist(0, "after a core reset in MBIST");

    // an access in the first cycle after a minimum-length reset
    load_scenario("workload");
    load_entries(0, 64, 0);
    commit_table(0);
    @(negedge hk_clk);
    rst_n <= 0;
    repeat (4) @(negedge hk_clk);
    rst_n <= 1;
    transfer(1, LOCK_THRESH, 32'h0777, rdata, err, done, 1);
    wait_core_out_of_reset();
    expect_reg(LOCK_THRESH, err ? 32'h100 : 32'h0777, "LOCK_THRESH written in the first cycle after the core reset");
    expect_status(6'b000000, 6'b001111, "after a minimum-length core reset");
    check_entries(0, 64);

    // requests 3 hk_clk cycles after the core leaves reset
    for (int shift = 0; shift < 10; shift++) begin
      realtime released;
      realtime waited;
      wait_cycles(shift);
      core_reset_pulse(core_reset_cycles());
      repeat (3) @(posedge clk);
      released = $realtime;
      do begin
        @(negedge hk_clk);
      end while ($realtime - released < 3.0 * hk_period_ns);
      waited = $realtime - released;
      transfer(0, ID, 0, rdata, err, done, 1);
      if (!done || err || rdata !== id_word()) begin
        fail($sformatf("ID read %0.1f ns after the core left reset: done %b, reg_err %b, data 0x%0h",
                       waited, done, err, rdata));
      end
    end
    expect_reg(LOCK_THRESH, 32'h100, "LOCK_THRESH after the reset window checks");
    resets_in_drain_and_loop();
  endtask

  // one-block dwell on block 0 from a fresh ingress, against the model
  task automatic checked_dwell(string when);
    dwell_on_block_zero(1);
    stream(0, BLOCK, 1);
    wait_flag(ACQ_DONE, 25000, {"ACQ_DONE of the dwell ", when});
    expect_peak(0, when);
    check_pass_cycles(when);
    for (int e = 0; e < 64; e++) begin
      table_shadow[e] = table_words[64 + e];
    end
    check_entries(0, 64);
    clear_flags();
    write_reg(CTRL, 0);
  endtask

  // core reset in the transform drain after the last pass of a block, and between loop updates
  task automatic resets_in_drain_and_loop();
    logic [31:0] cycles;
    logic [63:0] met;
    logic [63:0] ruled;
    int pass;
    int cuts [3] = '{2, 60, 300};
    load_scenario("workload");
    checked_dwell("before the drain resets");
    read_reg(PASS_CYCLES, cycles);
    // the second block of the dwell adds to the banks, so the reset also meets bank reads in flight
    foreach (cuts[i]) begin
      dwell_on_block_zero(2);
      stream(0, 2 * BLOCK, 1);
      wait_mode(MODE_ACQUIRE, 3 * BLOCK, "dwell before a reset in its drain");
      wait_cycles(32 * cycles + cuts[i]);
      core_reset_pulse(core_reset_cycles());
      wait_core_out_of_reset();
      stream_stop();
      expect_reset_values($sformatf("after a core reset %0d cycles after the last pass", cuts[i]));
      checked_dwell($sformatf("after a core reset %0d cycles after the last pass", cuts[i]));
    end

    // two updates at LOCK_THRESH, then the reset while the loop waits for the next block
    load_scenario("tracking");
    pass = config_words[7][9:0] / (4 * correlators);
    write_reg(CTRL, 1);
    load_entries(4 * pass, 4, 4 * pass);
    commit_table(0);
    write_reg(DLL_GAIN, config_words[6]);
    thresh_at[0] = track_expect[0][63:48];
    lock_reason[0] = "first update at LOCK_THRESH before a core reset";
    thresh_at[1] = track_expect[1][63:48];
    lock_reason[1] = "second update at LOCK_THRESH before a core reset";
    rule_locks(2, met, ruled);
    write_reg(LOCK_THRESH, thresh_at[0]);
    write_reg(TRACK_INDEX, config_words[7]);
    expect_tracking(0, 2);
    command(TRACK_START);
    stream(0, 2 * BLOCK, 1);
    updates_with_thresholds(2, 4 * BLOCK);
    if (rng_lock !== 1'b1) begin
      fail("rng_lock not set by two updates at LOCK_THRESH before the core reset");
    end
    wait_cycles(100);
    core_reset_pulse(core_reset_cycles());
    stream_stop();
    wait_core_out_of_reset();
    if (rng_lock !== 1'b0) begin
      fail("rng_lock still set after a core reset between loop updates");
    end
    expect_reset_values("after a core reset between loop updates");

    // the same tracking again from its start, one above LOCK_THRESH and then at it, then a dwell
    write_reg(CTRL, 1);
    load_entries(4 * pass, 4, 4 * pass);
    commit_table(0);
    write_reg(DLL_GAIN, config_words[6]);
    thresh_at[0] = track_expect[0][63:48] - 1;
    lock_reason[0] = "first update after a core reset between loop updates, one above LOCK_THRESH";
    thresh_at[1] = track_expect[1][63:48];
    lock_reason[1] = "second update after a core reset between loop updates, at LOCK_THRESH";
    rule_locks(2, met, ruled);
    write_reg(LOCK_THRESH, thresh_at[0]);
    write_reg(TRACK_INDEX, config_words[7]);
    expect_tracking(0, 2);
    command(TRACK_START);
    stream(0, 2 * BLOCK, 1);
    updates_with_thresholds(2, 4 * BLOCK);
    command(STOP);
    wait_mode(MODE_IDLE, 2500, "STOP of tracking after the reset");
    write_reg(CTRL, 0);
    load_scenario("workload");
    checked_dwell("after a core reset between loop updates");
  endtask

  // g: housekeeping reset in each cycle of a transfer, and both resets together
  task automatic transfer_with_hk_reset(bit write, logic [7:0] address, logic [31:0] value, int offset,
                                        output bit err, output bit done);
                                          logic [31:0] rdata;
    fork
      transfer(write, address, value, rdata, err, done);
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(negedge hk_clk);
        hk_rst_n <= 0;
        reg_req <= 0;
        repeat (4) @(negedge hk_clk);
        hk_rst_n <= 1;
      end
    join
  endtask

  task automatic test_resets_hk();
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] first;
    logic [31:0] rdata;
    logic [47:0] seen;
    bit err;
    bit done;
    bit first_err;
    bit first_done;
    watchdog_limit = 400000;
    load_scenario("workload");
    write_reg(TBL_ADDR, 64);
    for (int e = 64; e < 128; e++) begin
      table_shadow[e] = {16'($urandom), 32'($urandom)};
      write_reg(TBL_WLO, table_shadow[e][31:0]);
      write_reg(TBL_WHI, {16'd0, table_shadow[e][47:32]});
    end

    // a dwell runs in the core meanwhile
    dwell_on_block_zero(1);
    stream(0, BLOCK, 3);
    old = 32'h100;
    for (int offset = 0; offset < 14; offset++) begin
      value = 32'($urandom) & 32'hFFFF;
      transfer_with_hk_reset(1, LOCK_THRESH, value, offset, err, done);
      transfer(0, LOCK_THRESH, 0, first, first_err, first_done, 1);
      if (!first_done || first_err) begin
        fail($sformatf("read in the first cycle after a housekeeping reset at %0d failed", offset));
      end
      if (first !== old && first !== value) begin
        fail($sformatf("LOCK_THRESH 0x%0h after a housekeeping reset %0d cycles into its write, neither 0x%0h nor 0x%0h",
                       first, offset, old, value));
      end
      if (done && !err && first !== value) begin
        fail($sformatf("write acknowledged but LOCK_THRESH not written (housekeeping reset at %0d)", offset));
      end
      expect_reg(LOCK_THRESH, first, "LOCK_THRESH read again");
      old = first;
    end
    for (int offset = 0; offset < 14; offset++) begin
      transfer_with_hk_reset(0, DLL_GAIN, 0, offset, err, done);
      expect_reg(DLL_GAIN, 32'h62, $sformatf("DLL_GAIN after a housekeeping reset %0d cycles into a read", offset));
    end
    for (int offset = 0; offset < 14; offset++) begin
      logic [47:0] state;
      logic [31:0] address;
      int entry;
      entry = 64 + 3 * offset;
      state = {16'($urandom), 32'($urandom)};
      wait_mode(MODE_IDLE, 30000, "idle before table writes");
      write_reg(TBL_ADDR, entry);
      write_reg(TBL_WLO, state[31:0]);
      transfer_with_hk_reset(1, TBL_WHI, {16'd0, state[47:32]}, offset, err, done);
      read_reg(TBL_ADDR, address);
      read_entry(entry, seen);
      if (!((seen === state && address == entry + 1) || (seen === table_shadow[entry] && address == entry))) begin
        fail($sformatf("entry %0d 0x%0h with TBL_ADDR %0d after a housekeeping reset %0d cycles into its write",
                       entry, seen, address, offset));
      end
      table_shadow[entry] = seen;
    end
    wait_flag(ACQ_DONE, 30000, "ACQ_DONE of the dwell under housekeeping resets");
    expect_peak(0, "of block 0 under housekeeping resets");
    check_entries(64, 64);

    // both together, from random traffic
    known_entries(64, 64);
    for (int round = 0; round < 6; round++) begin
      random_traffic(60 + $urandom_range(0, 40));
      @(negedge hk_clk);
      rst_n <= 0;
      hk_rst_n <= 0;
      reg_req <= 0;
      repeat (4) @(negedge hk_clk);
      rst_n <= 1;
      hk_rst_n <= 1;
      stream_stop();
      transfer(0, LOCK_THRESH, 0, rdata, err, done, 1);
      if (!done || (!err && rdata !== 32'h100)) begin
        fail($sformatf("LOCK_THRESH read in the first cycle after both resets: done %b err %b data 0x%0h", done, err, rdata));
      end
      wait_core_out_of_reset();
      updates_unmodelled = 0;
      expect_reset_values($sformatf("after both resets, round %0d", round));
      check_entries(64, 64);
    end
    traffic_note();

    // with the core held in reset the port answers at once, and the two synchronizer flops hold it
    // in reset over the first two hk_clk edges after hk_rst_n rises, so reg_ack must rise at the third
    @(negedge hk_clk);
    rst_n <= 0;
    wait_hk(4);
    for (int round = 0; round < 3; round++) begin
      int edges;
      @(negedge hk_clk);
      hk_rst_n <= 0;
      reg_req <= 0;
      repeat (4) @(negedge hk_clk);
      edges = 0;
      fork
        begin
          hk_rst_n <= 1;
          transfer(round == 1, round == 2 ? CMD : ID, 32'h1, rdata, err, done, 1);
        end
        begin
          while (reg_ack !== 1'b1 && edges < 8) begin
            @(posedge hk_clk);
            #1;
            edges++;
          end
        end
      join
      if (edges != 3) begin
        fail($sformatf("reg_ack after %0d hk_clk edges from the release of hk_rst_n with the core in reset, expected 3", edges));
      end
      if (!done || !err) begin
        fail($sformatf("request with the core in reset: done %b, reg_err %b", done, err));
      end
    end
    @(negedge hk_clk);
    rst_n <= 1;
    wait_core_out_of_reset();
    expect_reset_values("after housekeeping resets with the core in reset");
  endtask

  // g: first transfer after hk_rst_n, at each request cycle and clk phase
  localparam int RELEASE_CASES = 60;
  localparam int RELEASE_PHASES = 8;
  localparam int RELEASE_SPACING = 32;

  int unsigned hk_rises;
  realtime clk_rise;

  // Stretch of the next hk_clk low phase, in ps, that puts the rising edge `later` periods after
  // the next one at `phase_ps` before a clk rising edge. The stretch grows by 1 ps while any hk_clk
  // edge up to the next release would meet a clk edge, because such an edge is a race. `met_ps`
  // gives the phase that the edge then has.
  function automatic longint hk_stretch_ps(input longint phase_ps, input int later, output longint met_ps);
    longint clk_ps;
    longint high_ps;
    longint half_ps;
    longint next_rise;
    longint stretch;
    clk_ps = longint'(period_ns * 1000.0);
    high_ps = longint'(clk_high * 1000.0);
    half_ps = longint'(hk_period_ns * 500.0);
    next_rise = longint'(($realtime - clk_rise) * 1000.0) + half_ps;
    stretch = clk_ps - phase_ps - (next_rise + 2 * later * half_ps) % clk_ps;
    stretch = (stretch % clk_ps + clk_ps) % clk_ps;
    for (int tries = 0; tries < 100; tries++) begin
      bit clear;
      clear = 1;
      for (int edge_index = 0; edge_index < 2 * (RELEASE_SPACING + 16); edge_index++) begin
        longint at;
        at = (next_rise + stretch + edge_index * half_ps) % clk_ps;
        if (at == 0 || at == high_ps) begin
          clear = 0;
        end
      end
      if (clear) begin
        met_ps = clk_ps - (next_rise + stretch + 2 * later * half_ps) % clk_ps;
        return stretch;
      end
      stretch++;
    end
    met_ps = -1;
    return -1;
  endfunction

  task automatic test_first_transfer();
    real phases [0:RELEASE_CASES-1][0:RELEASE_PHASES-1];
    logic [47:0] entry_state;
    logic [31:0] lock_value;
    logic [31:0] rdata;
    bit err;
    bit done;
    int unsigned release_rise;
    real largest_gap;
    longint phase_wanted;
    int fewest;
    int most;
    bit sweep;
    sweep = 1;
    void'($value$plusargs("phase_sweep=%d", sweep));
    watchdog_limit = cycle + 150000;
    entry_state = {16'($urandom), 32'($urandom)};
    write_entry(5, entry_state);
    lock_value = 32'h100;
    release_rise = hk_rises + 8;
    largest_gap = 0;
    fewest = 99;
    most = 0;

    for (int round = 0; round < RELEASE_CASES * RELEASE_PHASES; round++) begin
      int case_index;
      int offset;
      int kind;
      int cut;
      int taking_edge;
      int ack_edge;
      logic [31:0] value;

      // request 0 to 4 cycles after the release, write, read or table read, and no cut or a cut
      case_index = round % RELEASE_CASES;
      offset = case_index % 5;
      kind = (case_index / 5) % 3;
      cut = case_index / 15;
      value = 32'($urandom) & 32'hFFFF;
      taking_edge = (offset + 1 > 3) ? offset + 1 : 3;
      release_rise = release_rise + RELEASE_SPACING;

      // entry 5 for the table reads, the cut one and the first
      if (kind == 2 || cut > 0) begin
        write_reg(TBL_ADDR, 5);
      end
      if (hk_rises >= release_rise - 5 - cut) begin
        fail($sformatf("round %0d set up too late for its release", round));
        return;
      end

      // The cut request is a table read, whose core access is the longest, raised 1 to 3 cycles
      // before the minimum reset, so the core acknowledge may still rise and fall in the reset.
      fork
        if (cut > 0) begin
          while (hk_rises < release_rise - 4 - cut) @(negedge hk_clk);
          transfer(0, TBL_RLO, 0, rdata, err, done, 1);
          if (done) begin
            fail($sformatf("table read %0d cycles before a housekeeping reset was not cut off", cut));
          end
        end
        // the reset, and one cycle into it the phase of the taking edge: the passes of a case an
        // eighth of the clk period apart, and each case at its own place within the eighth
        begin
          while (hk_rises < release_rise - 4) @(negedge hk_clk);
          hk_rst_n <= 0;
          reg_req <= 0;
          if (sweep) begin
            longint target;
            longint stretch;
            while (hk_rises < release_rise - 3) @(negedge hk_clk);
            target = longint'(period_ns * 1000.0 * (RELEASE_CASES * (round / RELEASE_CASES) + case_index + 0.5)
                              / (RELEASE_CASES * RELEASE_PHASES));
            stretch = hk_stretch_ps(target, taking_edge + 2, phase_wanted);
            if (stretch < 0) begin
              fail($sformatf("round %0d: no stretch of hk_clk keeps its edges off those of clk", round));
            end else begin
              hk_stretch_ns = stretch / 1000.0;
            end
          end
          while (hk_rises < release_rise) @(negedge hk_clk);
          hk_rst_n <= 1;
        end
        // the edge that takes the request, and the clk phase there
        begin
          while (hk_rises < release_rise + offset) @(negedge hk_clk);
          fork
            transfer(kind == 0, (kind == 2) ? TBL_RLO : LOCK_THRESH, value, rdata, err, done, 1);
            begin
              ack_edge = 0;
              while (reg_ack !== 1'b1 && ack_edge < 16) begin
                realtime edge_time;
                realtime last_clk_rise;
                @(posedge hk_clk);
                edge_time = $realtime;
                last_clk_rise = clk_rise;
                #1;
                ack_edge = hk_rises - release_rise;
                if (ack_edge == taking_edge) begin
                  phases[case_index][round / RELEASE_CASES] = period_ns - (edge_time - last_clk_rise);
                  if (sweep && longint'(phases[case_index][round / RELEASE_CASES] * 1000.0) != phase_wanted) begin
                    fail($sformatf("round %0d: taking edge at a clk phase of %0.3f ns, set to %0.3f ns",
                                   round, phases[case_index][round / RELEASE_CASES], phase_wanted / 1000.0));
                  end
                end
              end
            end
          join
        end
      join

      // reg_ack at the third edge after the edge that takes the request, the fourth for a table read
      if (ack_edge != taking_edge + ((kind == 2) ? 4 : 3)) begin
        fail($sformatf("first %s after hk_rst_n, raised %0d cycles after the release (cut %0d, clk phase %0.3f ns): reg_ack at edge %0d, expected %0d",
                       (kind == 0) ? "write" : "read", offset, cut, phases[case_index][round / RELEASE_CASES],
                       ack_edge, taking_edge + ((kind == 2) ? 4 : 3)));
      end
      fewest = (ack_edge - taking_edge < fewest) ? ack_edge - taking_edge : fewest;
      most = (ack_edge - taking_edge > most) ? ack_edge - taking_edge : most;
      if (!done || err) begin
        fail($sformatf("first transfer after hk_rst_n, round %0d: done %b, reg_err %b", round, done, err));
      end else if (kind == 0) begin
        lock_value = value;
      end else if (kind == 1) begin
        check("LOCK_THRESH in the first read after hk_rst_n", rdata, lock_value);
      end else begin
        check("entry 5 in the first read after hk_rst_n", rdata, entry_state[31:0]);
      end
    end

    // every case must have met the whole clk period
    for (int c = 0; c < RELEASE_CASES; c++) begin
      real sorted [0:RELEASE_PHASES-1];
      real gap;
      sorted = phases[c];
      sorted.sort();
      gap = sorted[0] + period_ns - sorted[RELEASE_PHASES-1];
      for (int p = 1; p < RELEASE_PHASES; p++) begin
        if (sorted[p] - sorted[p-1] > gap) begin
          gap = sorted[p] - sorted[p-1];
        end
      end
      largest_gap = (gap > largest_gap) ? gap : largest_gap;
    end
    if (largest_gap > period_ns / 4.0) begin
      fail($sformatf("first transfers after hk_rst_n left a clk phase gap of %0.3f ns", largest_gap));
    end
    $display("note: %0d first transfers after hk_rst_n, reg_ack %0d to %0d edges after the taking edge, largest clk phase gap %0.3f ns",
             RELEASE_CASES * RELEASE_PHASES, fewest, most, largest_gap);
    expect_reg(LOCK_THRESH, lock_value, "LOCK_THRESH after the first transfers");
  endtask

  // random traffic against a scoreboard of the port
  // MBIST_CYCLES is at least this, so a run seen running sooner after its start has not ended
  localparam int MBIST_SHORTEST = 10240;

  bit traffic_on;
  logic [3:0] modes_seen;
  bit armed_step;
  logic [1:0] ctrl_shadow;
  logic [7:0] dwell_len_shadow;
  logic [31:0] track_index_shadow;
  bit entry_known [0:255];
  int refused_entries [$];
  logic [15:0] held_high;
  bit held_known;
  bit mbist_maybe;
  int unsigned mbist_start_cycle;
  int unsigned mbist_running_cycle;
  bit ingress_set_in_mbist;

  // counts for the note
  int traffic_transfers;
  int traffic_refused;
  int traffic_undecided;
  int traffic_commands;
  int commands_undecided;
  int traffic_starts;
  int traffic_mbist_runs;
  int ingress_sets_in_mbist;
  logic [15:0] blocks_seen;

  typedef struct {
    logic [31:0] blocks;
    logic [31:0] status;
    logic [31:0] block;
  } channel_view_t;

  // only a start steps from idle to armed, so the modes seen after that step are its own doing
  task automatic watch_modes();
    logic [1:0] last;
    last = rng_mode;
    while (traffic_on) begin
      @(posedge clk);
      if (last == 2'(MODE_IDLE) && rng_mode == 2'(MODE_ARMED)) begin
        armed_step = 1;
      end else if (!armed_step) begin
        modes_seen[rng_mode] = 1'b1;
      end
      last = rng_mode;
    end
  endtask

  task automatic mark_modes();
    modes_seen = 4'b0001 << rng_mode;
    armed_step = 0;
  endtask

  function automatic string modes_text(logic [3:0] modes);
    string text;
    text = "";
    for (int m = 0; m < 4; m++) begin
      if (modes[m]) begin
        text = {text, (text == "") ? "" : " and ", $sformatf("%0d", m)};
      end
    end
    return {"rng_mode ", text};
  endfunction

  function automatic bit writable(logic [7:0] address);
    case (address)
      CTRL, CMD, FLAGS, DWELL_LEN, TBL_BLOCK, TBL_ADDR, TBL_WLO, TBL_WHI, TRACK_INDEX, LOCK_THRESH, DLL_GAIN,
      TRACK_BASE:
        return 1;
      default: return 0;
    endcase
  endfunction

  // BLK_COUNT is read first before a command and last after it, so that a block completed between
  // the two reads of BLK_COUNT accounts for every change of the other registers that it causes
  task automatic view_channel(output channel_view_t view, input bit closing);
    if (!closing) begin
      read_reg(BLK_COUNT, view.blocks);
    end
    read_reg(STATUS, view.status);
    read_reg(TBL_BLOCK, view.block);
    if (closing) begin
      read_reg(BLK_COUNT, view.blocks);
    end
    blocks_seen = view.blocks[15:0];
  endtask

  // outcomes: bit 1 set where acceptance, bit 0 where refusal follows from a state that the core may have met
  task automatic judge(string what, bit err, logic [1:0] outcomes, string why);
    traffic_transfers++;
    traffic_refused += err;
    if (outcomes == 2'b11) begin
      traffic_undecided++;
    end else if (err && !outcomes[0]) begin
      fail($sformatf("%s refused where acceptance was predicted (%s)", what, why));
    end else if (!err && !outcomes[1]) begin
      fail($sformatf("%s accepted where refusal was predicted (%s)", what, why));
    end
  endtask

  // a transfer that the register map alone decides
  task automatic traffic_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata);
    bit err;
    bit done;
    bit refused;
    refused = !mapped(address) || (write ? !writable(address) : address == CMD);
    transfer(write, address, data, rdata, err, done);
    judge($sformatf("%s of 0x%0h", write ? "write" : "read", address), err, refused ? 2'b01 : 2'b10, "register map");
    if (err) begin
      return;
    end
    if (write) begin
      case (address)
        DWELL_LEN: dwell_len_shadow = data[7:0];
        TRACK_INDEX: track_index_shadow = data & named_bits(TRACK_INDEX);
        default: ;
      endcase
    end else begin
      case (address)
        CTRL: check("CTRL read in random traffic", rdata, {30'd0, ctrl_shadow});
        DWELL_LEN: check("DWELL_LEN read in random traffic", rdata, {24'd0, dwell_len_shadow});
        TRACK_INDEX: check("TRACK_INDEX read in random traffic", rdata, track_index_shadow);
        default: ;
      endcase
    end
  endtask

  function automatic bit start_accepted(logic [31:0] code, int mode, bit mbist, bit valid, logic [15:0] blocks,
                                        logic [15:0] block);
    logic signed [15:0] distance;
    bit open;
    distance = blocks - block;
    open = mode == MODE_IDLE && !mbist && distance <= 0;
    case (code)
      TBL_COMMIT: return open;
      DWELL_START: return open && valid && dwell_len_shadow != 0;
      default: return open && valid && dwell_len_shadow != 0 && int'(track_index_shadow[9:0]) < 64 * correlators;
    endcase
  endfunction

  // Each state read before the command may have changed once before the core carried it out, and
  // the value read after it is then the one met, so every pairing of the two reads is tried.
  function automatic logic [1:0] start_outcomes(logic [31:0] code, logic [3:0] modes, channel_view_t prior,
                                                 channel_view_t later);
    logic [1:0] outcomes;
    outcomes = 0;
    for (int m = 0; m < 4; m++) begin
      for (int pick = 0; pick < 16; pick++) begin
        if (modes[m]) begin
          if (start_accepted(code, m, pick[0] ? later.status[3] : prior.status[3],
                             pick[1] ? later.status[2] : prior.status[2],
                             pick[2] ? later.blocks[15:0] : prior.blocks[15:0],
                             pick[3] ? later.block[15:0] : prior.block[15:0])) begin
            outcomes[1] = 1;
          end else begin
            outcomes[0] = 1;
          end
        end
      end
    end
    return outcomes;
  endfunction

  // a run that was running before the command may have ended and restarted unless it is younger than
  // the shortest run
  function automatic logic [1:0] mbist_outcomes(logic [3:0] modes, channel_view_t prior, channel_view_t later,
                                                 bit still_running);
    logic [1:0] outcomes;
    outcomes = 0;
    for (int m = 0; m < 4; m++) begin
      for (int pick = 0; pick < 4; pick++) begin
        bit running;
        running = prior.status[3] && (pick[1] || still_running);
        if (modes[m]) begin
          if (m == MODE_IDLE && !(pick[0] ? later.status[4] : prior.status[4]) && !ctrl_shadow[0] && !running) begin
            outcomes[1] = 1;
          end else begin
            outcomes[0] = 1;
          end
        end
      end
    end
    return outcomes;
  endfunction

  function automatic string command_name(logic [31:0] code);
    case (code)
      DWELL_START: return "DWELL_START";
      TRACK_START: return "TRACK_START";
      STOP: return "STOP";
      TBL_COMMIT: return "TBL_COMMIT";
      MBIST_START: return "MBIST_START";
      default: return $sformatf("command code %0d", code);
    endcase
  endfunction

  task automatic traffic_command(logic [31:0] code);
    channel_view_t prior;
    channel_view_t later;
    logic [3:0] modes;
    logic [31:0] rdata;
    logic [31:0] flags;
    logic [1:0] outcomes;
    int unsigned requested;
    bit still_running;
    bit start;
    bit err;
    bit done;
    string what;
    what = command_name(code);
    start = code == DWELL_START || code == TRACK_START;
    mark_modes();
    view_channel(prior, 0);
    transfer(1, CMD, code, rdata, err, done);
    requested = transfer_start;
    modes = modes_seen;
    still_running = mbist_maybe && cycle - mbist_start_cycle < MBIST_SHORTEST;
    view_channel(later, 1);
    read_reg(FLAGS, flags);

    case (code)
      DWELL_START, TRACK_START, TBL_COMMIT: outcomes = start_outcomes(code, modes, prior, later);
      STOP: outcomes = 2'b10;
      MBIST_START: outcomes = mbist_outcomes(modes, prior, later, still_running);
      default: outcomes = 2'b01;
    endcase
    traffic_commands++;
    commands_undecided += (outcomes == 2'b11);
    judge(what, err, outcomes, $sformatf("%s, STATUS 0x%0h then 0x%0h, BLK_COUNT %0d then %0d, TBL_BLOCK %0d then %0d",
                                         modes_text(modes), prior.status, later.status, prior.blocks,
                                         later.blocks, prior.block, later.block));

    // flags and state that the outcome seen implies
    what = {what, err ? " refused" : " accepted"};
    check({"FLAGS.START_REFUSED after ", what}, flags[START_REFUSED], err && (start || code == TBL_COMMIT));
    check({"FLAGS.MBIST_REFUSED after ", what}, flags[MBIST_REFUSED], err && code == MBIST_START);
    if (armed_step != (start && !err)) begin
      fail($sformatf("rng_mode %s a step from idle to armed after %s", armed_step ? "took" : "did not take", what));
    end
    if (!prior.status[2] && later.status[2] && !(code == TBL_COMMIT && !err)) begin
      fail({"STATUS.TBL_VALID set after ", what});
    end
    if (code == TBL_COMMIT && !err && !later.status[2] && later.blocks == prior.blocks) begin
      fail({"STATUS.TBL_VALID clear after ", what, " with no block completed"});
    end
    if (code == STOP || (code == MBIST_START && !err)) begin
      check({"STATUS.TBL_VALID after ", what}, later.status[2], 0);
    end
    if (code == MBIST_START && !err && !later.status[3]) begin
      fail({"STATUS.MBIST_RUN clear after ", what});
    end
    if (!prior.status[3] && later.status[3] && !(code == MBIST_START && !err)) begin
      fail({"STATUS.MBIST_RUN set after ", what});
    end

    // a pass may write back entries 0 to 63, and MBIST every entry
    if (start && !err) begin
      traffic_starts++;
      for (int e = 0; e < 64; e++) begin
        entry_known[e] = 0;
      end
    end
    if (code == MBIST_START && !err) begin
      traffic_mbist_runs++;
      mbist_maybe = 1;
      mbist_start_cycle = requested;
      mbist_running_cycle = cycle;
      for (int e = 0; e < 256; e++) begin
        entry_known[e] = 0;
      end
      refused_entries.delete();
    end
    if (code == STOP && rng_mode !== 2'(MODE_IDLE)) begin
      wait_mode(MODE_IDLE, 2500, "STOP in random traffic");
    end
    if (flags[2:1] != 0) begin
      write_reg(FLAGS, flags & ((1 << START_REFUSED) | (1 << MBIST_REFUSED)));
    end
  endtask

  task automatic traffic_block_write(logic [31:0] value);
    logic [31:0] prior;
    logic [31:0] later;
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] rdata;
    logic [3:0] modes;
    bit err;
    bit done;
    read_reg(TBL_BLOCK, prior);
    mark_modes();
    transfer(1, TBL_BLOCK, value, rdata, err, done);
    modes = modes_seen;
    read_reg(TBL_BLOCK, later);
    read_reg(STATUS, status);
    read_reg(FLAGS, flags);
    judge("TBL_BLOCK write", err, {modes[MODE_IDLE], modes[3:1] != 0},
          $sformatf("0x%0h over %0d, %s", value, prior, modes_text(modes)));
    if (!err) begin
      check("TBL_BLOCK after an accepted write", later, value & 32'hFFFF);
      check("STATUS.TBL_VALID after an accepted TBL_BLOCK write", status[2], 0);
    end else if (later != prior && later != 32'((prior + 1) & 32'hFFFF)) begin
      fail($sformatf("TBL_BLOCK %0d after a refused write of 0x%0h, %0d before", later, value, prior));
    end
    check("FLAGS.START_REFUSED after a TBL_BLOCK write", flags[START_REFUSED], 0);
    if (armed_step) begin
      fail("rng_mode stepped from idle to armed around a TBL_BLOCK write");
    end
    if (flags[START_REFUSED]) begin
      write_reg(FLAGS, 1 << START_REFUSED);
    end
  endtask

  // the table port is open while MODE is idle and no MBIST runs
  function automatic logic [1:0] table_outcomes(logic [3:0] modes, logic [31:0] status_before,
                                                 logic [31:0] status_after);
    bit may_run;
    bit may_rest;
    may_run = mbist_maybe && (status_before[3] || status_after[3]);
    may_rest = !mbist_maybe || !status_before[3] || !status_after[3];
    return {modes[MODE_IDLE] && may_rest, modes[3:1] != 0 || may_run};
  endfunction

  task automatic forget_refused(int entry);
    for (int i = refused_entries.size() - 1; i >= 0; i--) begin
      if (refused_entries[i] == entry) begin
        refused_entries.delete(i);
      end
    end
  endtask

  task automatic traffic_table_write(int entry);
    logic [47:0] state;
    logic [31:0] rdata;
    logic [31:0] address;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] flags;
    logic [3:0] modes;
    bit err;
    bit done;
    state = {16'($urandom), 32'($urandom)};
    traffic_access(1, TBL_ADDR, entry, rdata);
    traffic_access(1, TBL_WLO, state[31:0], rdata);
    mark_modes();
    status_before = 0;
    if (mbist_maybe) begin
      read_reg(STATUS, status_before);
    end
    transfer(1, TBL_WHI, {16'($urandom), state[47:32]}, rdata, err, done);
    modes = modes_seen;
    read_reg(TBL_ADDR, address);
    read_reg(STATUS, status_after);
    read_reg(FLAGS, flags);
    judge("TBL_WHI write", err, table_outcomes(modes, status_before, status_after),
          $sformatf("entry %0d, %s, STATUS 0x%0h then 0x%0h", entry, modes_text(modes), status_before, status_after));
    check($sformatf("TBL_ADDR after a TBL_WHI write %s", err ? "refused" : "accepted"), address,
          err ? entry : (entry + 1) % 256);
    check("FLAGS.START_REFUSED after a TBL_WHI write", flags[START_REFUSED], 0);
    if (!err) begin
      check("STATUS.TBL_VALID after an accepted TBL_WHI write", status_after[2], 0);
      table_shadow[entry] = state;
      entry_known[entry] = 1;
      forget_refused(entry);
    end else if (entry_known[entry]) begin
      refused_entries.push_back(entry);
    end
    if (armed_step) begin
      fail("rng_mode stepped from idle to armed around a TBL_WHI write");
    end
    if (flags[START_REFUSED]) begin
      write_reg(FLAGS, 1 << START_REFUSED);
    end
  endtask

  task automatic traffic_table_read(int entry);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] rdata;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] flags;
    logic [3:0] modes;
    bit err;
    bit done;
    traffic_access(1, TBL_ADDR, entry, rdata);
    mark_modes();
    status_before = 0;
    if (mbist_maybe) begin
      read_reg(STATUS, status_before);
    end
    transfer(0, TBL_RLO, 0, low, err, done);
    modes = modes_seen;
    status_after = 0;
    if (mbist_maybe) begin
      read_reg(STATUS, status_after);
    end
    traffic_access(0, TBL_RHI, 0, high);
    read_reg(FLAGS, flags);
    judge("TBL_RLO read", err, table_outcomes(modes, status_before, status_after),
          $sformatf("entry %0d, %s, STATUS 0x%0h then 0x%0h", entry, modes_text(modes), status_before, status_after));
    check("FLAGS.START_REFUSED after a TBL_RLO read", flags[START_REFUSED], 0);
    if (!err) begin
      if (entry_known[entry]) begin
        check($sformatf("table entry %0d read in random traffic", entry), {high, low}, {16'd0, table_shadow[entry]});
      end
      table_shadow[entry] = {high[15:0], low};
      entry_known[entry] = 1;
      forget_refused(entry);
      held_high = high[15:0];
      held_known = 1;
    end else if (held_known) begin
      check("TBL_RHI after a refused TBL_RLO read", high, {16'd0, held_high});
    end
    if (armed_step) begin
      fail("rng_mode stepped from idle to armed around a TBL_RLO read");
    end
    if (flags[START_REFUSED]) begin
      write_reg(FLAGS, 1 << START_REFUSED);
    end
  endtask

  task automatic traffic_ctrl(logic [31:0] value);
    logic [31:0] rdata;
    logic [31:0] status;
    bit change;
    change = value[0] != ctrl_shadow[0];
    traffic_access(1, CTRL, value, rdata);
    ctrl_shadow = value[1:0];
    if (change) begin
      read_reg(STATUS, status);
      check("STATUS.TBL_VALID after INGRESS_EN changed", status[2], 0);
      if (value[0] && !mbist_maybe) begin
        expect_reg(BLK_COUNT, 0, "BLK_COUNT after INGRESS_EN was set");
      end else if (value[0]) begin
        // the specification starts the fresh block when MBIST is done, and leaves open whether the
        // write or the end of MBIST clears BLK_COUNT, so either count is taken here and 0 after MBIST
        read_reg(BLK_COUNT, rdata);
        if (rdata !== 32'd0 && rdata !== {16'd0, blocks_seen}) begin
          fail($sformatf("BLK_COUNT %0d after INGRESS_EN was set during MBIST, neither 0 nor %0d", rdata, blocks_seen));
        end
        ingress_set_in_mbist = 1;
        ingress_sets_in_mbist++;
      end else begin
        ingress_set_in_mbist = 0;
      end
    end
  endtask

  // MBIST leaves the table undefined, so entries 64 to 127 are written again for the checks after the resets
  task automatic traffic_mbist_done(bit wait_end);
    logic [31:0] data;
    int start;
    start = cycle;
    read_reg(MBIST_STAT, data);
    while (data[1]) begin
      mbist_running_cycle = cycle;
      if (!wait_end) begin
        return;
      end
      if (cycle - start > 30000) begin
        fail("MBIST of the random traffic not done within 30000 cycles");
        return;
      end
      wait_hk(20);
      read_reg(MBIST_STAT, data);
    end
    check("MBIST_STAT after MBIST in random traffic", data, 1);
    expect_reg(MBIST_FAIL, 0, "MBIST_FAIL after MBIST in random traffic");

    // a block takes at least BLOCK cycles, so a count above what the time since MBIST was last seen
    // running holds was not cleared when MBIST ended
    if (ingress_set_in_mbist) begin
      read_reg(BLK_COUNT, data);
      if (ctrl_shadow[0] && data > (cycle - mbist_running_cycle + 64) / BLOCK) begin
        fail($sformatf("BLK_COUNT not cleared when MBIST ended with INGRESS_EN set: %0d blocks, MBIST seen running %0d cycles before",
                       data, cycle - mbist_running_cycle));
      end
      blocks_seen = data[15:0];
      ingress_set_in_mbist = 0;
    end
    mbist_maybe = 0;
    write_reg(TBL_ADDR, 64);
    for (int e = 64; e < 128; e++) begin
      write_reg(TBL_WLO, table_shadow[e][31:0]);
      write_reg(TBL_WHI, {16'd0, table_shadow[e][47:32]});
      entry_known[e] = 1;
    end
  endtask

  task automatic known_entries(int first, int count);
    for (int e = 0; e < 256; e++) begin
      entry_known[e] = e >= first && e < first + count;
    end
    refused_entries.delete();
    mbist_maybe = 0;
    ingress_set_in_mbist = 0;
  endtask

  task automatic traffic_note();
    $display("note: random traffic: %0d transfers, %0d predicted and %0d undecided, %0d refused; %0d commands, %0d undecided, %0d starts and %0d MBIST runs accepted; INGRESS_EN set %0d times during MBIST",
             traffic_transfers, traffic_transfers - traffic_undecided, traffic_undecided, traffic_refused,
             traffic_commands, commands_undecided, traffic_starts, traffic_mbist_runs, ingress_sets_in_mbist);
  endtask

  // a read-back takes an entry whose refused write is still to be checked, else one whose value the
  // bench knows, because the SRAM models hold unknown values in words that were never written
  function automatic int entry_to_read();
    if (refused_entries.size() > 0) begin
      return refused_entries[0];
    end
    for (int tries = 0; tries < 16; tries++) begin
      int entry;
      entry = $urandom_range(64, 255);
      if (entry_known[entry]) begin
        return entry;
      end
    end
    return $urandom_range(64, 127);
  endfunction

  // requests of every kind, for a random state at the resets
  task automatic random_traffic(int count);
    logic [31:0] data;
    traffic_on = 1;
    updates_unmodelled = 1;
    fork
      watch_modes();
    join_none
    read_reg(CTRL, data);
    ctrl_shadow = data[1:0];
    read_reg(DWELL_LEN, data);
    dwell_len_shadow = data[7:0];
    read_reg(TRACK_INDEX, data);
    track_index_shadow = data;
    read_reg(BLK_COUNT, data);
    blocks_seen = data[15:0];
    held_known = 0;
    write_reg(FLAGS, (1 << START_REFUSED) | (1 << MBIST_REFUSED));

    for (int i = 0; i < count; i++) begin
      if (mbist_maybe) begin
        traffic_mbist_done(0);
      end
      case ($urandom_range(0, 19))
        0: traffic_ctrl({$urandom_range(0, 1), $urandom_range(0, 7) != 0});
        1, 2, 3: begin
          logic [31:0] code;
          code = $urandom_range(1, 4);
          if ($urandom_range(0, 9) == 0) begin
            code = MBIST_START;
          end else if ($urandom_range(0, 19) == 0) begin
            code = $urandom_range(0, 1) ? 0 : $urandom_range(6, 15);
          end
          traffic_command(code);
        end
        4, 5: begin
          traffic_command(TBL_COMMIT);
          traffic_command($urandom_range(0, 1) ? DWELL_START : TRACK_START);
        end
        6: traffic_access(1, DWELL_LEN, $urandom_range(0, 3), data);
        7, 8: traffic_block_write(16'(blocks_seen + $urandom_range(0, 3) - 1));
        9, 10: begin
          if ($urandom_range(0, 2) == 0) begin
            traffic_table_read(entry_to_read());
          end else begin
            traffic_table_write($urandom_range(0, 1) ? $urandom_range(0, 63) : $urandom_range(128, 255));
          end
        end
        11: begin
          int phase;
          phase = $urandom_range(0, 64 * correlators - 1);
          if ($urandom_range(0, 9) == 0 && 64 * correlators < 1024) begin
            phase = $urandom_range(64 * correlators, 1023);
          end
          traffic_access(1, TRACK_INDEX, {12'd0, 4'($urandom), 6'd0, 10'(phase)}, data);
        end
        12: traffic_access(1, LOCK_THRESH, $urandom, data);
        13, 14, 16: if (stream_left == 0) stream($urandom_range(0, 4 * BLOCK), $urandom_range(BLOCK, 4 * BLOCK), $urandom_range(1, 2));
        15: traffic_access(1, FLAGS, $urandom, data);
        default: begin
          // the table port only in its own steps above, so that entries 64 to 127 keep their values
          logic [7:0] address;
          bit write;
          address = $urandom;
          write = $urandom_range(0, 1);
          if ((address >= TBL_ADDR && address <= TBL_RHI) || (write && address == CMD)) begin
            address = PEAK_INDEX;
          end
          if (write && address == TBL_BLOCK) begin
            traffic_block_write($urandom);
          end else if (write && address == CTRL) begin
            traffic_ctrl($urandom);
          end else begin
            traffic_access(write, address, $urandom, data);
          end
        end
      endcase
    end

    if (mbist_maybe) begin
      traffic_mbist_done(1);
    end
    traffic_on = 0;
    repeat (2) @(posedge clk);
  endtask

  // h: stop, starts refused and not held, stale tables and a dwell after idle blocks
  task automatic test_review();
    logic [31:0] data;
    watchdog_limit = cycle + 350000;
    load_scenario("workload");
    clear_flags();

    // a start with the table invalid is refused, not held
    command_refused(DWELL_START);
    command_refused(TRACK_START);
    expect_flags(7'b0000010, "after starts with the table invalid");
    expect_status(6'b000000, 6'b001111, "after starts with the table invalid");
    clear_flags();
    write_reg(CTRL, 1);
    stream(0, BLOCK, 1);
    stream_wait();
    expect_status(6'b000000, 6'b001111, "block 0 passed, nothing armed");

    // a dwell armed for block 3 while blocks 1 and 2 pass idle
    load_entries(0, 64, 3 * 64);
    commit_table(3);
    expect_status(6'b000100, 6'b001111, "after TBL_COMMIT for block 3");
    wait_cycles(3000);
    expect_status(6'b000100, 6'b001111, "no start held from before the commit");
    write_reg(DWELL_LEN, 1);
    command(DWELL_START);
    stream(BLOCK, 2 * BLOCK, 1);
    stream_wait();
    expect_status(6'b000101, 6'b001111, "armed while blocks 1 and 2 pass");
    expect_flags(7'b0000000, "after idle blocks 1 and 2");
    stream(3 * BLOCK, BLOCK, 1);
    stream_wait();
    wait_flag(ACQ_DONE, 25000, "ACQ_DONE of block 3");
    expect_peak(3, "of block 3 after idle blocks");
    expect_reg(TBL_BLOCK, 4, "TBL_BLOCK after block 3");
    clear_flags();

    // block 4 passes unused: the table is stale
    stream(4 * BLOCK, BLOCK, 1);
    stream_wait();
    expect_flags(7'b0100000, "after block 4 passed unused");
    expect_status(6'b000000, 6'b001111, "after a stale table");
    command_refused(DWELL_START);
    clear_flags();
    write_reg(CTRL, 0);

    // STOP while armed
    write_reg(CTRL, 1);
    load_entries(0, 64, 0);
    commit_table(0);
    command(DWELL_START);
    command(STOP);
    expect_status(6'b000000, 6'b001111, "after STOP while armed");
    stream(0, BLOCK, 1);
    stream_wait();
    wait_cycles(1500);
    expect_status(6'b000000, 6'b001111, "the disarmed block passed");
    read_reg(FLAGS, data);
    check("FLAGS.ACQ_DONE after STOP while armed", data[ACQ_DONE], 0);
    clear_flags();
    write_reg(CTRL, 0);

    // STOP in a dwell: no results
    dwell_on_block_zero(1);
    stream(0, BLOCK, 1);
    stream_wait();
    wait_mode(MODE_ACQUIRE, 200, "dwell before STOP");
    wait_cycles(5000);
    command(STOP);
    wait_mode(MODE_IDLE, 1300, "STOP in a dwell");
    wait_cycles(1200);
    expect_status(6'b000000, 6'b011111, "after STOP in a dwell");
    expect_flags(7'b0000000, "after STOP in a dwell");
    expect_peak(3, "kept after STOP in a dwell");
    write_reg(CTRL, 0);

    // tracking on zero samples, from off the window centre, with LOCK_THRESH at 0
    load_scenario("quiet");
    begin
      int pass;
      pass = config_words[7][9:0] / (4 * correlators);
      write_reg(CTRL, 1);
      load_entries(4 * pass, 4, 4 * pass);
      commit_table(0);
      write_reg(LOCK_THRESH, config_words[5]);
      write_reg(TRACK_INDEX, config_words[7]);
      expect_tracking(0, config_words[9]);
      command(TRACK_START);
      for (int i = 0; i < config_words[9]; i++) begin
        stream(0, BLOCK, config_words[2] + 1);
        wait_updates(i + 1, 3 * BLOCK * (config_words[2] + 1));
        check_update(i);
      end
      clear_flags();
      command(STOP);
      wait_mode(MODE_IDLE, 2500, "STOP of tracking");
      expect_flags(7'b1000000, "after STOP of tracking on zero samples");
      write_reg(CTRL, 0);
      check_final_entries(4 * pass, 4);
    end
    load_scenario("workload");
    test_completion_race();
  endtask

  // DWELL_START, TRACK_START and TBL_COMMIT against the completion of block TBL_BLOCK, one clk
  // cycle apart, so that some land before it, some in its cycle and some after it
  task automatic test_completion_race();
    logic [31:0] codes [3] = '{DWELL_START, TRACK_START, TBL_COMMIT};
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] flags;
    bit err;
    bit done;
    int block;
    write_reg(CTRL, 0);
    write_reg(CTRL, 1);
    load_entries(0, 64, 0);
    write_reg(DWELL_LEN, 1);
    write_reg(TRACK_INDEX, {12'd0, 4'd3, 6'd0, 10'd30});
    expect_tracking(0, 0);
    clear_flags();
    block = 0;
    foreach (codes[c]) begin
      int accepted;
      int refused;
      accepted = 0;
      refused = 0;
      for (int offset = 0; offset < 10; offset++) begin
        write_reg(TBL_BLOCK, block);
        if (codes[c] != TBL_COMMIT) begin
          command(TBL_COMMIT);
        end
        stream(0, BLOCK - 1, 1);
        stream_wait();
        fork
          transfer(1, CMD, codes[c], rdata, err, done);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(posedge clk);
            stream(BLOCK - 1, 1, 1);
          end
        join
        stream_wait();
        block++;
        wait_cycles(20);
        read_status(status);
        read_reg(FLAGS, flags);
        if (err) begin
          refused++;
          check($sformatf("STATUS after command %0d refused at offset %0d", codes[c], offset), status[3:0], 4'b0000);
          check($sformatf("FLAGS after command %0d refused at offset %0d", codes[c], offset), flags,
                (codes[c] == TBL_COMMIT) ? 32'h02 : 32'h22);
        end else if (codes[c] == TBL_COMMIT) begin
          accepted++;
          check($sformatf("STATUS after TBL_COMMIT accepted at offset %0d", offset), status[3:0], 4'b0000);
          check($sformatf("FLAGS after TBL_COMMIT accepted at offset %0d", offset), flags, 32'h20);
        end else begin
          accepted++;
          if (status[1:0] == MODE_ARMED && !status[2]) begin
            fail($sformatf("MODE 1 with TBL_VALID 0 after command %0d at offset %0d", codes[c], offset));
          end
          check($sformatf("STATUS after command %0d accepted at offset %0d", codes[c], offset), status[3:0],
                {2'b01, (codes[c] == DWELL_START) ? 2'(MODE_ACQUIRE) : 2'(MODE_TRACK)});
          check($sformatf("FLAGS after command %0d accepted at offset %0d", codes[c], offset), flags, 0);
          command(STOP);
          wait_mode(MODE_IDLE, 2500, "STOP after a start at the completion of its block");
        end
        clear_flags();
        command_refused(DWELL_START);
        expect_status(6'b000000, 6'b001111, "a start after the race");
        clear_flags();
      end
      $display("note: command %0d at the completion of block TBL_BLOCK: %0d accepted, %0d refused", codes[c], accepted, refused);
      if (accepted == 0 || refused == 0) begin
        fail($sformatf("command %0d %s at every offset, so no offset was seen on both sides of the completion",
                       codes[c], (refused == 0) ? "accepted" : "refused"));
      end
    end
    write_reg(CTRL, 0);
  endtask

  // saturation and the tie order of the peak search
  task automatic test_saturation();
    watchdog_limit = 140000;
    load_scenario("strong");
    dwell_on_block_zero(config_words[3]);
    stream(0, config_words[1] * BLOCK, config_words[2]);
    wait_blocks(2, 3 * 21000);
    expect_reg(PEAK_POWER, 0, "PEAK_POWER before the last block");
    expect_reg(PEAK_INDEX, 0, "PEAK_INDEX before the last block");
    wait_flag(ACQ_DONE, 100000, "ACQ_DONE of the saturating dwell");
    expect_peak(0, "of the saturating dwell");
    check_pass_cycles("of the saturating dwell");
  endtask

  // every Doppler bin, one tracked block each
  task automatic test_doppler();
    logic [31:0] index_words [0:63];
    int blocks;
    int pass;
    int last_pass;
    logic [9:0] beyond [3] = '{10'd768, 10'd1000, 10'd1023};
    watchdog_limit = cycle + 220000;
    load_scenario("doppler");
    for (int i = 0; i < 64; i++) begin
      index_words[i] = 'x;
    end
    $readmemh({cases_dir, "doppler/index.hex"}, index_words);
    blocks = config_words[9];
    if (blocks < 1 || blocks > 32 || $isunknown(index_words[blocks - 1])) begin
      fail($sformatf("index.hex does not hold %0d TRACK_INDEX words", blocks));
      return;
    end
    write_reg(LOCK_THRESH, config_words[5]);
    write_reg(DLL_GAIN, config_words[6]);
    write_reg(CTRL, 1);

    // phases beyond the search
    pass = index_words[0][9:0] / (4 * correlators);
    load_entries(4 * pass, 4, 0);
    commit_table(0);
    foreach (beyond[i]) begin
      write_reg(TRACK_INDEX, {12'd0, 4'(i * 7), 6'd0, beyond[i]});
      command_refused(TRACK_START);
      expect_flags(7'b0000010, $sformatf("after TRACK_START at phase %0d", beyond[i]));
      expect_status(6'b000100, 6'b001111, $sformatf("after TRACK_START at phase %0d", beyond[i]));
      clear_flags();
    end

    expect_tracking(0, blocks);
    for (int b = 0; b < blocks; b++) begin
      pass = index_words[b][9:0] / (4 * correlators);

      // the block fills while the entries are read back and loaded
      if (b > 0) begin
        stream(b * BLOCK, BLOCK, config_words[2]);
        for (int e = 0; e < 4; e++) begin
          table_shadow[4 * last_pass + e] = final_words[4 * (b - 1) + e];
        end
        check_entries(4 * last_pass, 4);
        load_entries(4 * pass, 4, 4 * b);
        commit_table(b);
      end
      write_reg(TRACK_INDEX, index_words[b]);
      command(TRACK_START);
      if (b == 0) begin
        stream(0, BLOCK, config_words[2]);
      end
      wait_updates(b + 1, 3 * BLOCK + 4000);
      check_update(b);
      last_pass = pass;
      command(STOP);
      wait_mode(MODE_IDLE, 2500, "STOP of a tracked bin");
      expect_flags(7'b1000000, $sformatf("after STOP of tracking on block %0d", b));
      expect_status(6'b000000, 6'b000100, "table invalid after tracking");
      clear_flags();
    end
    for (int e = 0; e < 4; e++) begin
      table_shadow[4 * last_pass + e] = final_words[4 * (blocks - 1) + e];
    end
    check_entries(4 * last_pass, 4);
    write_reg(CTRL, 0);
  endtask

  // back-to-back transfers, each raised at the hk_clk edge where the previous reg_ack is seen low
  task automatic back_to_back_transfers();
    logic [31:0] rdata;
    bit err;
    bit done;
    int edges;
    int fewest;
    int most;
    fewest = 99;
    most = 0;
    for (int i = 0; i < 300; i++) begin
      logic [31:0] value;
      value = 32'($urandom) & 32'hFFFF;
      for (int step = 0; step < 2; step++) begin
        edges = 0;
        fork
          transfer(step == 0, LOCK_THRESH, value, rdata, err, done, 1);
          begin
            @(posedge hk_clk);
            while (reg_ack !== 1'b1 && edges < 40) begin
              edges++;
              @(posedge hk_clk);
            end
          end
        join
        fewest = (edges < fewest) ? edges : fewest;
        most = (edges > most) ? edges : most;
        if (!done || err || (step == 1 && rdata !== value)) begin
          fail($sformatf("back-to-back %s of LOCK_THRESH 0x%0h: done %b, reg_err %b, data 0x%0h",
                         (step == 0) ? "write" : "read", value, done, err, rdata));
        end
      end
      // moves the next request's phase against clk
      if (i % 7 == 0) begin
        @(negedge clk);
      end
    end
    $display("note: back-to-back transfers acknowledged %0d to %0d hk_clk edges after reg_req", fewest, most);
    write_reg(LOCK_THRESH, 32'h100);
  endtask

  // tests
  event test_begin;
  event test_end;

  initial begin
    @(test_begin);
    if (test_name == "workload") begin
      test_workload();
      ->test_end;
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "tracking") begin
      test_tracking();
      ->test_end;
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "registers") begin
      test_registers();
      // the first transfer after each housekeeping reset, in the same run
      if ($test$plusargs("first_transfer")) begin
        test_first_transfer();
      end
      ->test_end;
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "mbist") begin
      test_mbist();
      ->test_end;
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "mbist_fault") begin
      test_mbist_fault();
      ->test_end;
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "overrun") begin
      test_overrun();
      ->test_end;
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "resets_core") begin
      test_resets_core();
      ->test_end;
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "resets_hk") begin
      test_resets_hk();
      ->test_end;
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "review") begin
      test_overrun();
      test_review();
      ->test_end;
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "doppler") begin
      test_doppler();
      ->test_end;
    end
  end

  initial begin
    @(test_begin);
    if (test_name == "saturation") begin
      test_saturation();
      ->test_end;
    end
  end

  initial begin
    logic [31:0] id;
    cycle = 0;
    failures = 0;
    max_failures = 1;
    seed = 1;
    watchdog_limit = 0;
    rng_valid_count = 0;
    track_expect_count = 0;
    track_expect_next = 0;
    run_updates = 0;
    tlm_clean = 0;
    tlm_known = 0;
    tlm_latency = -1;
    pass_cycles_figure = -1;
    mbist_cycles_figure = -1;
    for (int i = 0; i < 16; i++) begin
      tlm_match[i] = 0;
    end
    stream_left = 0;
    longest_transfer = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("max_fail=%d", max_failures));
    void'($value$plusargs("seed=%d", seed));
    cases_dir = "tests/cases/";
    if ($value$plusargs("cases=%s", cases_dir) && cases_dir.len() > 0 && cases_dir[cases_dir.len() - 1] != "/") begin
      cases_dir = {cases_dir, "/"};
    end
    void'($urandom(seed));
    hold_idle = 0;
    track_unmodelled = 0;
    rst_n = 0;
    hk_rst_n = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    smp_valid = 0;
    smp_i = 0;
    smp_q = 0;
    tlm_in = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    watchdog_limit = 20000;

    // both resets from the start, then the channel's size from ID
    wait_hk(6);
    @(negedge hk_clk);
    rst_n <= 1;
    hk_rst_n <= 1;
    wait_hk(4);
    read_reg(ID, id);
    correlators = id[7:0];
    check("ID version in bits 15:8", id[15:8], ID_VERSION);
    check("ID", id, id_word());
    if (correlators != 12 && correlators != 14 && correlators != 16) begin
      fail($sformatf("ID gives %0d correlators, expected 12, 14 or 16", correlators));
    end

    case (test_name)
      "workload", "tracking", "registers", "mbist", "mbist_fault", "overrun", "resets_core", "resets_hk",
      "review", "saturation", "doppler": begin
        ->test_begin;
        @(test_end);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // telemetry latency is measured in every run
    wait_cycles(100);
    if (tlm_latency < 0) begin
      fail("telemetry latency not measured");
    end else begin
      $display("FIGURE tlm_cycles %0d", tlm_latency);
      if (tlm_latency != 6) begin
        fail($sformatf("telemetry latency %0d cycles, expected exactly 6", tlm_latency));
      end
    end
    $display("note: longest register transfer %0d clk cycles", longest_transfer);
    if (pass_cycles_figure >= 0) begin
      $display("FIGURE pass_cycles %0d", pass_cycles_figure);
    end
    if (mbist_cycles_figure >= 0) begin
      $display("FIGURE mbist_cycles %0d", mbist_cycles_figure);
    end
    if (track_expect_next != track_expect_count) begin
      fail($sformatf("%0d range updates seen, %0d expected", track_expect_next, track_expect_count));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // These processes stay after all the others, because a simulator that seeds each process's
  // random numbers in the order of declaration would otherwise give the other runs new traffic.
  always @(posedge hk_clk) begin
    hk_rises <= hk_rises + 1;
  end

  always @(posedge clk) begin
    clk_rise = $realtime;
  end


endmodule

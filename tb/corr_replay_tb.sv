`timescale 1ns/1ps

module corr_replay_tb;

  localparam string INPUTS = {"inputs rst_n:1 smp_valid:1 smp_i0:4 smp_q0:4 smp_i1:4 smp_q1:4 seed_load:1 ",
                              "seed_state:48 ctl_start:1 ctl_pass:4 ctl_first:1 ctl_last:1 ctl_slip:2 ",
                              "bist_start:1 tlm_in:72 scan_en:1 scan_mode:1 scan_in:10"};
  localparam string OUTPUTS = {"outputs seed_next:48 seed_next_valid:1 res_valid:1 res_power:16 res_pass:4 ",
                               "res_corr:4 res_bin:4 res_done:1 bist_done:1 bist_fail:3 tlm_out:72 scan_out:10"};
  localparam int RESET_SETTLE = 3;
  localparam int COMPARE_AFTER = 4;
  localparam int SHOWN = 10;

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

  // recorded ports, in the order of the recording's header
  logic [160:0] stimulus;
  logic [164:0] expected;
  wire [164:0] observed = {seed_next, seed_next_valid, res_valid, res_power, res_pass, res_corr, res_bin,
                           res_done, bist_done, bist_fail, tlm_out, scan_out};

  // The chains are stitched after placement, and the RTL ties scan_out low, so scan_out is left out.
  localparam logic [164:0] COMPARED = ~165'h3ff;

  always_comb begin
    {rst_n, smp_valid, smp_i0, smp_q0, smp_i1, smp_q1, seed_load, seed_state, ctl_start, ctl_pass,
     ctl_first, ctl_last, ctl_slip, bist_start, tlm_in, scan_en, scan_mode, scan_in} = stimulus;
  end

  // recording
  string path;
  string line;
  int file;
  real period_ns;
  real clk_high;
  real clk_low;
  longint samples;
  bit ended;

  task automatic stop(string message);
    $display("REPLAY FAIL: %s", message);
    $fatal(1, "replay stopped");
  endtask

  function automatic string chomp(string text);
    while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r")) begin
      text = text.substr(0, text.len() - 2);
    end
    return text;
  endfunction

  // the next sample, or ended once the recording's closing line is read
  task automatic next_sample();
    if ($fgets(line, file) == 0) begin
      stop($sformatf("%s ends after %0d samples without its closing line", path, samples));
    end
    line = chomp(line);
    if (line.len() >= 4 && line.substr(0, 3) == "end ") begin
      ended = 1;
      return;
    end
    if ($sscanf(line, "%h %h", stimulus, expected) != 2) begin
      stop($sformatf("%s: unread sample %0d '%s'", path, samples, line));
    end
    samples++;
  endtask

  // clock, as both benches make it, in a process of its own: driven from the process that reads the
  // header, its edges were missing from the simulator's SAIF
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

  // header and first sample
  string instance_name;
  real recorded_ns;
  real run_ns;

  initial begin
    run_ns = 8.695;
    void'($value$plusargs("period_ns=%f", run_ns));
    ended = 0;
    samples = 0;
    if (!$value$plusargs("recording=%s", path)) begin
      stop("no +recording=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("cannot read %s", path));
    end
    void'($fgets(line, file));
    if ($sscanf(line, "potoo_corr port recording of %s clk %f ns", instance_name, recorded_ns) != 2) begin
      stop($sformatf("%s does not begin as a port recording", path));
    end
    instance_name = instance_name.substr(0, instance_name.len() - 2);
    if (recorded_ns > run_ns + 0.0005 || recorded_ns < run_ns - 0.0005) begin
      stop($sformatf("%s ran clk at %0.3f ns, and this run at %0.3f ns", path, recorded_ns, run_ns));
    end
    void'($fgets(line, file));
    if (chomp(line) != INPUTS) begin
      stop($sformatf("%s records other inputs than this bench drives: '%s'", path, chomp(line)));
    end
    void'($fgets(line, file));
    if (chomp(line) != OUTPUTS) begin
      stop($sformatf("%s records other outputs than this bench compares: '%s'", path, chomp(line)));
    end
    next_sample();
    if (ended) begin
      stop($sformatf("%s holds no sample", path));
    end
  end

  // Sample n holds from just after rising edge n + 1 to rising edge n + 2, as at the top; the first also
  // stands before the first edge. Inputs change 1 ps after the edge, because the gated clocks of the
  // netlist reach their registers in later steps of the same instant.
  longint cycle;

  initial begin
    cycle = 0;
    @(posedge clk);
    forever begin
      @(posedge clk);
      cycle++;
      #0.001;
      next_sample();
      if (ended) begin
        finish_run();
      end
    end
  end

  // outputs against the recording, from the fourth edge of the first reset on
  int reset_edges;
  bit comparing;
  longint compared;
  longint mismatches;

  initial begin
    reset_edges = 0;
    comparing = 0;
    compared = 0;
    mismatches = 0;
  end

  always @(posedge clk) begin
    reset_edges <= (rst_n === 1'b1) ? 0 : reset_edges + 1;
    if (reset_edges >= COMPARE_AFTER) begin
      comparing <= 1;
    end
    sram_model_pkg::reset_settled <= (rst_n !== 1'b1) && reset_edges >= RESET_SETTLE;
  end

  initial begin
    wait (sram_model_pkg::reset_settled === 1'b1);
    sram_model_pkg::reset_seen = 1;
  end

  always @(negedge clk) begin
    if (comparing && !ended) begin
      compared++;
      if (((observed ^ expected) & COMPARED) != 0) begin
        mismatches++;
        if (mismatches <= SHOWN) begin
          $display("REPLAY MISMATCH: sample %0d at %0.3f ns: outputs %h, recorded %h", cycle, $realtime,
                   observed & COMPARED, expected & COMPARED);
        end
      end
    end
  end

  task automatic finish_run();
    if (sram_model_pkg::failures != 0) begin
      stop($sformatf("the SRAM models found %0d faults", sram_model_pkg::failures));
    end
    if (compared == 0) begin
      stop($sformatf("no sample of %s was compared, because its rst_n never stays low for %0d edges", path,
                     COMPARE_AFTER));
    end
    if (mismatches != 0) begin
      stop($sformatf("%0d of %0d compared samples differ from the recording", mismatches, compared));
    end
    $display("REPLAY PASS: %0d samples of %s replayed, %0d compared, clk %0.3f ns", samples, instance_name,
             compared, period_ns);
    $finish;
  endtask

endmodule

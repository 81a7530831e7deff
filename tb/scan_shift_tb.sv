`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 48;
`else
  localparam int CHAINS = 10;
`endif
  localparam int MAX_LENGTH = 400;
  localparam int OVERLAP = 64;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic hk_clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  potoo_rng dut (
    .clk(clk), .hk_clk(hk_clk), .rst_n(1'b1), .hk_rst_n(1'b1),
    .smp_valid(1'b0), .smp_i(4'd0), .smp_q(4'd0),
    .rng_valid(), .rng_epoch(), .rng_chip(), .rng_frac(), .rng_lock(), .rng_mode(), .rng_overrun(),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0),
    .reg_ack(), .reg_err(), .reg_rdata(),
    .tlm_in(72'd0), .tlm_out(),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out));
`else
  potoo_corr dut (
    .clk(clk), .rst_n(1'b1),
    .smp_valid(1'b0), .smp_i0(4'd0), .smp_q0(4'd0), .smp_i1(4'd0), .smp_q1(4'd0),
    .seed_load(1'b0), .seed_state(48'd0), .seed_next(), .seed_next_valid(),
    .ctl_start(1'b0), .ctl_pass(4'd0), .ctl_first(1'b0), .ctl_last(1'b0), .ctl_slip(2'd0),
    .res_valid(), .res_power(), .res_pass(), .res_corr(), .res_bin(), .res_done(),
    .bist_start(1'b0), .bist_done(), .bist_fail(),
    .tlm_in(72'd0), .tlm_out(),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out));
`endif

  // both clocks in shift
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hk_clk = ~hk_clk;

  logic [31:0] length [CHAINS];
  logic [MAX_LENGTH+OVERLAP-1:0] sent [CHAINS];
  logic [MAX_LENGTH+OVERLAP-1:0] seen [CHAINS];

  function automatic bit arrives_after(int chain, int delay, int cycles);
    for (int cycle = delay; cycle < cycles; cycle++)
      if (seen[chain][cycle] !== sent[chain][cycle-delay]) return 0;
    return 1;
  endfunction

  initial begin
    string lengths_file;
    int seed;
    automatic int longest = 0;
    int cycles;
    automatic int failed = 0;

    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "SCAN SHIFT FAIL: no +lengths=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 'x;
    $readmemh(lengths_file, length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length[chain]) || length[chain] == 0 || length[chain] > MAX_LENGTH)
        $fatal(1, "SCAN SHIFT FAIL: no usable length for chain %0d in %s", chain, lengths_file);
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + OVERLAP;

    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < MAX_LENGTH + OVERLAP; cycle++)
        sent[chain][cycle] = $urandom_range(1);

    // inputs change and outputs are read at the falling edge, away from the shift edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // a chain of n flops shows the bit sent at falling edge t at falling edge t + n
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int found = -1;
      automatic int others = 0;
      for (int delay = 1; delay <= cycles - OVERLAP / 2; delay++)
        if (arrives_after(chain, delay, cycles)) begin
          if (found < 0) found = delay;
          else others++;
        end
      if (found == length[chain] && others == 0)
        $display("chain %0d: %0d flops, pattern out after %0d cycles", chain, length[chain], found);
      else begin
        failed++;
        if (found < 0)
          $error("chain %0d: %0d flops, the pattern never comes out", chain, length[chain]);
        else
          $error("chain %0d: %0d flops, the pattern comes out after %0d cycles", chain, length[chain], found);
      end
    end

    if (failed == 0) $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule

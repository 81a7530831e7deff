`timescale 1ns/10ps

module scan_capture_tb;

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

  // the housekeeping clears follow hk_rst_n directly in scan mode, so both resets stay released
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

  // force and read access to the netlist's clock gates, written by scripts/scan_capture
  scan_capture_gates gates ();

  logic [31:0] length [CHAINS];
  logic [MAX_LENGTH+OVERLAP-1:0] load [CHAINS];
  logic [MAX_LENGTH+OVERLAP-1:0] tail [CHAINS];
  logic [MAX_LENGTH+OVERLAP-1:0] seen [CHAINS];

  // one cycle from the low phase: rising edge at half a period, falling edge at the end
  task automatic cycle(input bit with_hk);
    #(PERIOD / 2);
    clk = 1'b1;
    hk_clk = with_hk;
    #(PERIOD / 2);
    clk = 1'b0;
    hk_clk = 1'b0;
  endtask

  initial begin
    string lengths_file;
    string unload_file;
    string gate;
    int seed;
    int file;
    automatic int longest = 0;
    automatic int broken = 0;
    int cycles;

    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "SCAN CAPTURE FAIL: no +lengths=FILE");
    if (!$value$plusargs("unload=%s", unload_file)) $fatal(1, "SCAN CAPTURE FAIL: no +unload=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gate=%s", gate)) gate = "";
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 'x;
    $readmemh(lengths_file, length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length[chain]) || length[chain] == 0 || length[chain] > MAX_LENGTH)
        $fatal(1, "SCAN CAPTURE FAIL: no usable length for chain %0d in %s", chain, lengths_file);
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + OVERLAP;

    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < MAX_LENGTH + OVERLAP; bit_index++) begin
        load[chain][bit_index] = $urandom_range(1);
        tail[chain][bit_index] = $urandom_range(1);
      end

    // the stuck enable lasts the whole run, because the shift opens the gate through SCE
    if (gate != "") gates.stick(gate);

    // load
    for (int shift = 0; shift < longest; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = load[chain][shift];
      cycle(1'b1);
    end

    // capture on clk alone, the clock of every gate, and chain 7 of the top keeps its load
    scan_en = 1'b0;
    #(PERIOD / 4);
    gates.show_enables();
    cycle(1'b0);
    scan_en = 1'b1;

    // unload, with a second pattern behind the captured bits
    for (int shift = 0; shift < cycles; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        scan_in[chain] = tail[chain][shift];
      end
      cycle(1'b1);
    end

    // the second pattern must follow the captured bits after exactly the mapped length
    for (int chain = 0; chain < CHAINS; chain++)
      for (int shift = length[chain]; shift < cycles; shift++)
        if (seen[chain][shift] !== tail[chain][shift - length[chain]]) begin
          $error("chain %0d: the unload pattern does not follow %0d captured bits", chain, length[chain]);
          broken++;
          break;
        end
    if (broken != 0) $fatal(1, "SCAN CAPTURE FAIL: %0d of %0d chains not of their mapped length", broken, CHAINS);

    file = $fopen(unload_file, "w");
    if (file == 0) $fatal(1, "SCAN CAPTURE FAIL: cannot write %s", unload_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(file, "%0d ", chain);
      for (int shift = 0; shift < length[chain]; shift++) $fwrite(file, "%b", seen[chain][shift]);
      $fwrite(file, "\n");
    end
    $fclose(file);

    $display("SCAN CAPTURE DONE: %0d chains, seed %0d, gate %s", CHAINS, seed, gate == "" ? "none" : gate);
    $finish;
  end

endmodule

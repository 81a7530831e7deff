`timescale 1ns/1ps

module xprop_tb;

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

  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 40;
  localparam logic [7:0] ID = 8'h00;

  // clocks
  initial begin
    clk = 0;
    forever begin
      #4.347;
      clk = 1;
      #4.348;
      clk = 0;
    end
  end

  // hk_clk edges sit off the clk grid, as in the main bench
  initial begin
    hk_clk = 0;
    #3.001;
    forever begin
      hk_clk = 1;
      #20;
      hk_clk = 0;
      #20;
    end
  end

  // telemetry keeps moving, so the stations are seen to carry known words
  always @(posedge clk) begin
    tlm_in <= {$urandom, $urandom, $urandom};
    smp_i <= 4'($urandom);
    smp_q <= 4'($urandom);
  end

  // control outputs, once a clk cycle from the release of both resets
  bit released;
  int unsigned cycle;

  always @(posedge clk) begin
    if (released) begin
      cycle <= cycle + 1;
    end
  end

  always @(negedge clk) begin
    if (released && cycle > 0) begin
      $display("XPROP cycle %0d rng_valid %b rng_lock %b rng_mode %b rng_overrun %b reg_ack %b reg_err %b tlm_out %b scan_out %b",
               cycle, rng_valid, rng_lock, rng_mode, rng_overrun, reg_ack, reg_err, tlm_out, scan_out);
    end
  end

  task automatic read_register(input logic [7:0] address);
    int waited;
    @(posedge hk_clk);
    reg_addr <= address;
    reg_we <= 0;
    reg_req <= 1;
    waited = 0;
    do begin
      @(posedge hk_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 80);
    if (reg_ack !== 1'b1) begin
      $display("XPROP FAIL no reg_ack for a read of 0x%0h", address);
    end else begin
      $display("XPROP read address 0x%h data 0x%h err %b", address, reg_rdata, reg_err);
    end
    reg_req <= 0;
    waited = 0;
    do begin
      @(posedge hk_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 80);
    if (reg_ack !== 1'b0) begin
      $display("XPROP FAIL reg_ack stays high after the read of 0x%0h", address);
    end
  endtask

  initial begin
    released = 0;
    cycle = 0;
    rst_n = 0;
    hk_rst_n = 0;
    smp_valid = 0;
    smp_i = 0;
    smp_q = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    tlm_in = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;

    // both resets low for four whole hk_clk cycles, the shortest allowed
    @(posedge hk_clk);
    repeat (4) @(posedge hk_clk);
    rst_n <= 1;
    hk_rst_n <= 1;
    released = 1;

    repeat (IDLE_CYCLES) @(posedge clk);
    read_register(ID);
    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("XPROP end cycles %0d", cycle);
    $finish;
  end

endmodule

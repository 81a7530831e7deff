`timescale 1ns/1ps

// Bound into every potoo_corr, but only the instance that +port_record_scope names (u_corr0 when it is
// not given) writes. Ports are sampled at each falling edge of clk, where every input of the partition
// has settled since the rising edge, and the clock is checked against +period_ns at each rising edge.
module corr_port_recorder (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic [3:0]  smp_i0,
  input logic [3:0]  smp_q0,
  input logic [3:0]  smp_i1,
  input logic [3:0]  smp_q1,
  input logic        seed_load,
  input logic [47:0] seed_state,
  input logic [47:0] seed_next,
  input logic        seed_next_valid,
  input logic        ctl_start,
  input logic [3:0]  ctl_pass,
  input logic        ctl_first,
  input logic        ctl_last,
  input logic [1:0]  ctl_slip,
  input logic        res_valid,
  input logic [15:0] res_power,
  input logic [3:0]  res_pass,
  input logic [3:0]  res_corr,
  input logic [3:0]  res_bin,
  input logic        res_done,
  input logic        bist_start,
  input logic        bist_done,
  input logic [2:0]  bist_fail,
  input logic [71:0] tlm_in,
  input logic [71:0] tlm_out,
  input logic        scan_en,
  input logic        scan_mode,
  input logic [9:0]  scan_in,
  input logic [9:0]  scan_out
);

  localparam string INPUTS = {"inputs rst_n:1 smp_valid:1 smp_i0:4 smp_q0:4 smp_i1:4 smp_q1:4 seed_load:1 ",
                              "seed_state:48 ctl_start:1 ctl_pass:4 ctl_first:1 ctl_last:1 ctl_slip:2 ",
                              "bist_start:1 tlm_in:72 scan_en:1 scan_mode:1 scan_in:10"};
  localparam string OUTPUTS = {"outputs seed_next:48 seed_next_valid:1 res_valid:1 res_power:16 res_pass:4 ",
                               "res_corr:4 res_bin:4 res_done:1 bist_done:1 bist_fail:3 tlm_out:72 scan_out:10"};

  string path;
  string scope;
  string hierarchy;
  real period_ns;
  real last_rise;
  int file;
  longint samples;
  longint irregular;

  function automatic bit is_scope(string name, string wanted);
    string tail;
    tail = {".", wanted, ".u_port_recorder"};
    if (name.len() < tail.len()) begin
      return 0;
    end
    return name.substr(name.len() - tail.len(), name.len() - 1) == tail;
  endfunction

  initial begin
    file = 0;
    samples = 0;
    irregular = 0;
    last_rise = -1.0;
    scope = "u_corr0";
    period_ns = 8.695;
    void'($value$plusargs("port_record_scope=%s", scope));
    void'($value$plusargs("period_ns=%f", period_ns));
    hierarchy = $sformatf("%m");
    if ($value$plusargs("port_record=%s", path) && is_scope(hierarchy, scope)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("BENCH FAIL: cannot write the port recording %s", path);
        $finish;
      end
      $fdisplay(file, "potoo_corr port recording of %s, clk %0.3f ns", hierarchy.substr(0, hierarchy.len() - 17),
                period_ns);
      $fdisplay(file, "%s", INPUTS);
      $fdisplay(file, "%s", OUTPUTS);
    end
  end

  always @(posedge clk) begin
    if (file != 0) begin
      if (last_rise >= 0.0 && ($realtime - last_rise > period_ns + 0.001 || $realtime - last_rise < period_ns - 0.001)) begin
        irregular++;
      end
      last_rise = $realtime;
    end
  end

  always @(negedge clk) begin
    if (file != 0) begin
      $fdisplay(file, "%h %h",
                {rst_n, smp_valid, smp_i0, smp_q0, smp_i1, smp_q1, seed_load, seed_state, ctl_start, ctl_pass,
                 ctl_first, ctl_last, ctl_slip, bist_start, tlm_in, scan_en, scan_mode, scan_in},
                {seed_next, seed_next_valid, res_valid, res_power, res_pass, res_corr, res_bin, res_done,
                 bist_done, bist_fail, tlm_out, scan_out});
      samples++;
    end
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "end samples %0d irregular_periods %0d at %0.3f ns", samples, irregular, $realtime);
      $fclose(file);
    end
  end

endmodule

bind potoo_corr corr_port_recorder u_port_recorder (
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

module mbist_ctrl
  import potoo_regs_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            cmd_mbist,
  output logic            cmd_accept,
  input  logic [1:0]      mode,
  input  logic            drain,
  input  logic            ingress_en,
  output logic            bist_start,
  input  logic [4:0]      engine_done,
  input  logic [2:0]      top_fail,
  input  logic [3:0][2:0] corr_fail,
  output logic            running,
  output logic            done,
  output logic [14:0]     fail,
  output logic [19:0]     cycles
);

  logic [4:0] seen_low;
  logic [4:0] finished;
  logic       launch;
  logic       run_clk;

  // a start during a run is refused, because a restart could move a BIST enable next to an access
  assign cmd_accept = (mode == MODE_IDLE) && !drain && !ingress_en && !running;

  assign launch = cmd_mbist && cmd_accept;

  // a done still held from the last run must fall before it counts
  assign finished = seen_low & engine_done;

  // run state, stopped outside a run
  // bist_start still clears after its one cycle, because running holds the gate open on that edge.
  clk_gate u_run_gate (
    .clk     (clk),
    .en      (launch || running || !rst_n),
    .test_en (scan_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      fail <= 15'd0;
      cycles <= 20'd0;
      seen_low <= 5'd0;
    end else begin
      bist_start <= launch;
      if (launch) begin
        running <= 1'b1;
        done <= 1'b0;
        fail <= 15'd0;
        cycles <= 20'd0;
        seen_low <= 5'd0;
      end else if (running) begin
        seen_low <= seen_low | ~engine_done;
        if (cycles != 20'hFFFFF) begin
          cycles <= cycles + 20'd1;
        end
        if (&finished) begin
          running <= 1'b0;
          done <= 1'b1;
          fail <= {corr_fail, top_fail};
        end
      end
    end
  end

endmodule
